# ======================================================================
# route.tcl: fill and detailed routing of the top
# ======================================================================

source flow/common/setup.tcl
read_liberty $::env(FLOW_TILE_LIB)

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
open_stage 5_1_grt
set_propagated_clock [all_clocks]

# The rows are filled before the route, because decap cells put in after
# it can break the spacing to wires that are already there.
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $report_dir/5_2_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
save_stage 5_2_route
