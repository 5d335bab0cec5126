# ======================================================================
# final.tcl: final views and routed timing of the top
# ======================================================================

source flow/common/setup.tcl
read_liberty $::env(FLOW_TILE_LIB)

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
open_stage 5_3_eco
set_propagated_clock [all_clocks]

save_stage 6_final
write_verilog $build_dir/6_final.v

# ----------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $build_dir/6_final.spef
set report $report_dir/6_final.rpt
report_design_area > $report
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $report

# ----------------------------------------------------------------------
# Clock figures
# ----------------------------------------------------------------------

# Insertion and skew of clk over every sink, the tiles' registers counted
# through the insertion delay that their view states
set latency_report $report_dir/6_final_clock_latency.rpt
report_clock_latency -clock clk -include_internal_latency -digits 1 > $latency_report
set in [open $latency_report]
set text [read $in]
close $in
if {![regexp {rise -> rise\s.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\s*\n\s*([-0-9.]+) skew} $text match earliest latest skew]} {
  error "no rise latency and skew for clk in $latency_report"
}
set out [open $report_dir/clock_figures.txt w]
puts $out "clock_insertion_ps $latest"
puts $out "clock_skew_ps $skew"
close $out
