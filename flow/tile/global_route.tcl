# ======================================================================
# global_route.tcl: global route, repair on routed estimates and fill
# ======================================================================

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/tile/backend.tcl
source flow/common/glitch_nets.tcl
open_stage_corners 4_cts {slow typical fast} 1

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# Clock nets, resets, scan_en, clock gate enables and configuration
# strobes at twice the spacing, new repair buffers' nets included
space_glitch_nets glitch_spacing $glitch_spacing
global_route -congestion_report_file $report_dir/5_1_global_route.congestion -verbose
estimate_parasitics -global_routing

set report $report_dir/5_1_global_route.rpt
set out [open $report w]
puts $out "before repair"
close $out
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report

# ----------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
space_glitch_nets glitch_spacing $glitch_spacing
global_route -end_incremental -congestion_report_file $report_dir/5_1_global_route.congestion

# ASAP7's LEF has no antenna rules and the kit has no diode cell, so this
# count stays at zero and no repair is run.
check_antennas -report_file $report_dir/5_1_antenna.rpt

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Fillers and decaps go in before detailed routing, so that the router
# keeps its wires clear of their metal.
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 5_1_global_route

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
set out [open $report a]
puts $out "\nafter repair"
close $out
report_design_area >> $report
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
