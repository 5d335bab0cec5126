# ======================================================================
# cts.tcl: clock tree, timing repair and legalization
# ======================================================================

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/path_report.tcl
source flow/tile/backend.tcl
open_stage_corners 3_place {slow typical fast}

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# Sign-off wants a buffer between each switching port and its logic, but
# takes a port straight on flops as it is. Synthesis left some inputs on
# gates (the low cfg_wdata bits) and on clock gate enables (cfg_we). The
# buffers are kept from repair, which otherwise takes them out of the
# cfg_we paths again.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk"} { continue }
  set net [$bterm getNet]
  if {$net eq "NULL"} { continue }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set flop [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]
    if {![string match BUF* [$master getName]] && !$flop} { set bare 1 }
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

# Limits on slew and skew are options of the tree builder in use, which
# the tool recipe passes in PNR_CTS_OPTIONS.
set tree_options {}
if {[info exists ::env(PNR_CTS_OPTIONS)]} {
  set tree_options $::env(PNR_CTS_OPTIONS)
}
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -apply_ndr full {*}$tree_options
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew -setup > $report_dir/4_1_cts_tree.rpt
report_clock_skew -hold >> $report_dir/4_1_cts_tree.rpt
save_stage 4_1_cts_tree

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Hold is repaired at every corner with scan_en free, so the same pass
# pads the shift paths from one chain flop to the next. The margin keeps
# hold for flat timing at the top, which reads a few ps worse.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

detailed_placement
improve_placement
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
foreach corner {slow typical fast} {
  report_clock_latency -scenes $corner >> $report
}
report_clock_skew -setup -scenes slow >> $report
report_clock_skew -hold -scenes fast >> $report
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1 >> $report
report_paths_by_bank $report_dir/4_cts.paths 200
