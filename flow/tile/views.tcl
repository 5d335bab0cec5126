# ======================================================================
# views.tcl: timing view, SPEF and clock report of one corner
# ======================================================================

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/parasitics.tcl
source flow/tile/backend.tcl

# One corner a session, because with several loaded every view gets the
# slow clock-to-output. The SDC leaves out set_driving_cell under
# TIMING_VIEW, which would add the clock driver to every arc.
set corner $::env(FLOW_CORNER)
if {![info exists ::env(TIMING_VIEW)]} {
  error "views.tcl: TIMING_VIEW must be set"
}
open_stage_corners 6_final [list $corner] 1

set view_dir $build_dir/views
file mkdir $view_dir
set tag [string tolower [dict get $corner_libs $corner]]

# ----------------------------------------------------------------------
# Parasitics and timing model
# ----------------------------------------------------------------------

extract_for_timing $view_dir/bpf_tile_$tag.spef
write_timing_model -library_name bpf_tile_$tag -cell_name bpf_tile $view_dir/bpf_tile_$tag.lib

# ----------------------------------------------------------------------
# Clock tree at this corner
# ----------------------------------------------------------------------

# Latency over the registers, slew over the registers and clock gates
set latencies {}
foreach pin [all_registers -clock_pins] {
  lappend latencies [get_property $pin arrival_max_rise]
}
set latencies [lsort -real $latencies]
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

set sinks [all_registers -clock_pins]
foreach gate [get_cells -hier -filter "ref_name =~ ICG*"] {
  lappend sinks [get_pins [get_full_name $gate]/CLK]
}
set worst_slew 0.0
set worst_pin {}
foreach pin $sinks {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}

set out [open $report_dir/views_clock_$tag.rpt w]
puts $out [format "%-24s %s" corner $corner]
puts $out [format "%-24s %d" registers [llength $latencies]]
puts $out [format "%-24s %.1f" latency_min_ps [lindex $latencies 0]]
puts $out [format "%-24s %.1f" latency_mean_ps $mean]
puts $out [format "%-24s %.1f" latency_max_ps [lindex $latencies end]]
puts $out [format "%-24s %.1f" latency_spread_ps [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
puts $out [format "%-24s %.1f %s" clock_slew_max_ps $worst_slew $worst_pin]
close $out
report_clock_skew -setup >> $report_dir/views_clock_$tag.rpt
report_clock_skew -hold >> $report_dir/views_clock_$tag.rpt
report_worst_slack -max >> $report_dir/views_clock_$tag.rpt
report_worst_slack -min >> $report_dir/views_clock_$tag.rpt

# ----------------------------------------------------------------------
# Abstract and netlist, once
# ----------------------------------------------------------------------

# The pin bands' routing obstructions are the tile's own rule and stay out
# of the abstract, which would otherwise close the bands to the top.
if {$corner eq "typical"} {
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] in $pin_band_layers} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $view_dir/bpf_tile.lef
  write_verilog $view_dir/bpf_tile.v
}
