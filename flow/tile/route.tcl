# ======================================================================
# route.tcl: detailed route on M2 to M6
# ======================================================================

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/parasitics.tcl
source flow/tile/backend.tcl
open_stage_corners 5_1_global_route {slow typical fast} 1

detailed_route -output_drc $report_dir/5_route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
save_stage 5_route

# Extracted timing, which the repair on the routed tile starts from
extract_for_timing $build_dir/5_route.spef
set report $report_dir/5_route.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
