# ======================================================================
# xtalk_extract.tcl: routed level extracted with its couplings
# ======================================================================

set platform_dir $::env(FLOW_PLATFORM)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
if {[info exists ::env(XTALK_TILE_LEF)]} {
  read_lef $::env(XTALK_TILE_LEF)
}
read_db $::env(XTALK_DB)

source $::env(FLOW_XTALK_PROCS)
extract_coupled $platform_dir/rcx_patterns.rules $::env(XTALK_SPEF)
