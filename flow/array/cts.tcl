# ======================================================================
# cts.tcl: top clock trees balanced against the tiles' insertion
# ======================================================================

source flow/common/setup.tcl
source flow/common/path_report.tcl
source flow/array/corners.tcl
open_array_stage 3_place

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# Sign-off wants a buffer between each switching input and its logic,
# flops included; an input that reaches only buffers or tiles has one. The
# repairs buffered every input that runs straight onto flops but the two
# resets, whose paths into their synchronizers carry no hold check, so no
# hold buffer lands there; in release 1.1 the longer left end gave them a
# wire-length buffer (run top-area-1). The buffers are kept from the
# repairs, which otherwise take them out again.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk pclk}} { continue }
  set net [$bterm getNet]
  if {$net eq "NULL"} { continue }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $tile_master} { continue }
    if {![string match BUF* [$master getName]]} { set bare 1 }
  }
  if {!$bare} { continue }
  set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell \
    -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
  incr port_buffers
}
puts "port buffers inserted: $port_buffers"

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The tile's view states its own insertion delay on its clk pin, and the
# tree builder delays the top's registers to match it. It ignores that of
# the stand-in view, and then balances the tile pins with the registers.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew -apply_ndr full
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup > $report_dir/4_1_cts_tree.rpt
report_clock_skew -hold >> $report_dir/4_1_cts_tree.rpt
report_clock_latency -include_internal_latency >> $report_dir/4_1_cts_tree.rpt

# Arrival at each tile's clk pin, and the latest and earliest at the
# top's own registers on clk
set out [open $report_dir/4_1_cts_tree.rpt a]
puts $out "\nclk arrival at the tile pins, ps:"
foreach pin [get_pins -of_objects [get_cells * -filter "ref_name == $tile_master"] -filter "name == clk"] {
  puts $out [format "  %-28s %7.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
set latest 0.0
set earliest 1e9
foreach cell [all_registers -clock clk -edge_triggered] {
  if {[get_property $cell ref_name] eq $tile_master} { continue }
  set pin [get_pins -of_objects $cell -filter "is_clock == 1"]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} { continue }
  set latest [expr {max($latest, $arrival)}]
  set earliest [expr {min($earliest, $arrival)}]
}
puts $out [format "top registers on clk: earliest %.1f ps, latest %.1f ps" $earliest $latest]
close $out
save_stage 4_1_cts_tree

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

repair_design_without_slvt
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
ingress_pads_to_registers
repair_timing -hold -hold_margin $hold_margin
ingress_pads_to_registers

detailed_placement
improve_placement
global_connect
check_placement -verbose
save_stage 4_cts
write_verilog $build_dir/4_cts.v

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
set report $report_dir/4_cts.rpt
report_design_area > $report
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $report
report_paths_by_bank $report_dir/4_cts.paths 200
