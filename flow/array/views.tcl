# ======================================================================
# views.tcl: top timing view and SPEF of one corner
# ======================================================================

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/parasitics.tcl

# One corner a session, because with several loaded every view gets the
# slow clock-to-output. The views are written in the functional mode from
# an SDC without set_driving_cell, which would add the input driver to
# every arc.
set corner $::env(FLOW_CORNER)
set tag [string tolower [dict get $corner_libs $corner]]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_corner_libs [list $corner]
read_liberty -corner $corner $::env(FLOW_TILE_VIEWS)/bpf_tile_$tag.lib
read_db $build_dir/6_final.odb
read_sdc $::env(FLOW_VIEW_SDC)
set_propagated_clock [all_clocks]

set view_dir $build_dir/views
file mkdir $view_dir

# ----------------------------------------------------------------------
# Parasitics and timing model
# ----------------------------------------------------------------------

extract_for_timing $view_dir/bpf_array_$tag.spef
write_timing_model -library_name bpf_array_$tag -cell_name bpf_array $view_dir/bpf_array_$tag.lib

set report $report_dir/views_$tag.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report

# ----------------------------------------------------------------------
# Abstract and netlist, once
# ----------------------------------------------------------------------

if {$corner eq "typical"} {
  write_abstract_lef $view_dir/bpf_array.lef
  write_verilog $view_dir/bpf_array.v
}
