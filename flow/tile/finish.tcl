# ======================================================================
# finish.tcl: final checks, database, netlist and timing
# ======================================================================

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/path_report.tcl
source flow/common/parasitics.tcl
source flow/tile/backend.tcl
open_stage_corners 5_2_eco {slow typical fast} 1

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

global_connect
check_placement -verbose
drt::check_drc -output_file $report_dir/6_final_drc.rpt

# The router drops its patches at extraction, so the database and DEF
# are written first.
save_stage 6_final
write_verilog $build_dir/6_final.v

# ----------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------

extract_for_timing $build_dir/6_final.spef

set report $report_dir/6_final.rpt
report_design_area > $report
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach corner {slow typical fast} {
  report_clock_latency -scenes $corner >> $report
}
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1 >> $report
report_paths_by_bank $report_dir/6_final.paths 200
