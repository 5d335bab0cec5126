# ======================================================================
# final.tcl: final views and routed timing of the top
# ======================================================================

source flow/common/setup.tcl
read_liberty $::env(FLOW_TILE_LIB)

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
open_stage 5_2_route
set_propagated_clock [all_clocks]

save_stage 6_final
write_verilog $build_dir/6_final.v

# ----------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
set report $report_dir/6_final.rpt
report_design_area > $report
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $report
