# ======================================================================
# eco_bound.tcl: repair of the routed top against the crosstalk bound
# ======================================================================

# The top is repaired with its couplings counted twice for setup (the slow
# corner) and not at all for hold (the fast corner), the bound of
# specification section 7.7, on its own extraction with the couplings kept
# by pairs. Only endpoints that miss the bound, or come within its margin,
# take new or larger cells.

source flow/common/setup.tcl
source flow/array/corners.tcl
source flow/common/glitch_nets.tcl
source $::env(FLOW_XTALK_PROCS)

# Port budgets count from the mean arrival of the built tree
open_array_stage 5_3_eco 1

set report $report_dir/5_4_bound.rpt
file delete $report

proc report_bound {title} {
  global report
  set out [open $report a]
  puts $out $title
  close $out
  foreach side {max min} {
    report_worst_slack -$side >> $report
    report_tns -$side >> $report
  }
  report_checks -path_delay max -corner slow -format end -group_path_count 10 >> $report
  report_checks -path_delay min -corner fast -format end -group_path_count 10 >> $report
}

# Each corner gets its own copy of the coupled extraction, scaled by the
# project's SPEF tool.
proc read_bound {tag} {
  global platform_dir build_dir
  set pairs $build_dir/5_4_${tag}_pairs.spef
  extract_coupled $platform_dir/rcx_patterns.rules $pairs
  exec python3 scripts/spef_coupling.py --double $pairs $build_dir/5_4_${tag}_x2.spef
  exec python3 scripts/spef_coupling.py --remove $pairs $build_dir/5_4_${tag}_x0.spef
  read_spef -corner slow $build_dir/5_4_${tag}_x2.spef
  read_spef -corner fast $build_dir/5_4_${tag}_x0.spef
  file delete $pairs
}

read_bound before
report_bound "before repair, couplings x2 at slow and x0 at fast"

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Setup first, by larger and new cells on the paths that miss; then hold,
# which may not take setup slack.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $bound_setup_margin
repair_timing -hold -hold_margin $bound_hold_margin
detailed_placement
space_glitch_nets glitch_spacing $glitch_spacing
global_route -end_incremental -allow_congestion
detailed_route -output_drc $report_dir/5_4_bound_drc.rpt -droute_time_limit $route_time_limit -verbose 1

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

filler_placement $fill_cells
global_connect
detailed_route -output_drc $report_dir/5_4_bound_drc.rpt -droute_time_limit $route_time_limit -verbose 1
check_placement -verbose
save_stage 5_4_bound

read_bound after
report_bound "\nafter repair, couplings x2 at slow and x0 at fast"
report_design_area >> $report
foreach tag {before after} {
  foreach scale {x2 x0} { file delete $build_dir/5_4_${tag}_${scale}.spef }
}
