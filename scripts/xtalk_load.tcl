# ======================================================================
# xtalk_load.tcl: a level's layout, libraries, constraints and coupled
# parasitics, read for the crosstalk readings
# ======================================================================

set level        $::env(XTALK_LEVEL)
set mode         $::env(XTALK_MODE)
set corner       $::env(XTALK_CORNER)
set database     $::env(XTALK_DB)
set spef         $::env(XTALK_SPEF)
set report_base  $::env(XTALK_REPORT)
set platform_dir $::env(FLOW_PLATFORM)
set vt_flavors   {R L SL}

if {$level ni {tile array}} { error "xtalk_load.tcl: unknown level $level" }
if {$corner ni {ss ff}} { error "xtalk_load.tcl: unknown corner $corner" }
foreach file [list $database $spef] {
  if {![file readable $file]} { error "xtalk_load.tcl: missing $file" }
}
file mkdir [file dirname $report_base]

source flow/common/corners.tcl
source $::env(FLOW_XTALK_PROCS)

proc timing_terms {on} {
  set ::flow_crosstalk_terms $on
  source $::env(FLOW_TIMING_TERMS)
}

# ----------------------------------------------------------------------
# Layout, libraries and constraints
# ----------------------------------------------------------------------

# One corner a session: setup is read at SS on late edges, hold at FF on
# early edges. The database gives the timer each net's neighbours.
set lib_corner [dict get {ss slow ff fast} $corner]
set check      [dict get {ss setup ff hold} $corner]
set side       [dict get {ss max ff min} $corner]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_corner_libs [list $lib_corner]
if {$level eq "array"} {
  read_lef $::env(XTALK_TILE_LEF)
  read_liberty -corner $lib_corner $::env(XTALK_TILE_LIB)
}
read_db $database

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set sdc constraints/bpf_$level.sdc
read_sdc $sdc
set_propagated_clock [all_clocks]
read_coupled $spef

# Port budgets count from the mean clock arrival with the wires loaded
read_sdc $sdc
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]

lassign [coupling_sums] wire_ff coupled_ff unnamed_ff
if {$coupled_ff <= 0.0} {
  error "xtalk_load.tcl: $spef holds no coupling capacitance"
}
