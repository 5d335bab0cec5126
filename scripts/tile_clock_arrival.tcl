# ======================================================================
# tile_clock_arrival.tcl: clock arrival at each tile's clock pin
# ======================================================================

source flow/common/setup.tcl
read_liberty $::env(FLOW_TILE_LIB)

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
open_stage 6_final
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

set arrivals {}
foreach cell [get_cells -filter "ref_name == $tile_master" *] {
  set pin [get_pins [get_full_name $cell]/clk]
  lappend arrivals [get_full_name $cell] [get_property $pin arrival_max_rise]
}
if {[llength $arrivals] != 16} {
  error "[expr {[llength $arrivals] / 2}] tile clock pins found, 8 expected"
}

set values [lmap {name value} $arrivals {set value}]
set out [open $report_dir/tile_clock_arrival.txt w]
puts $out "clk arrival at each tile's clock pin, SS, extracted wires (ps)"
foreach {name value} $arrivals {
  puts $out [format "%-24s %7.1f" $name $value]
}
puts $out [format "%-24s %7.1f" spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
close $out
