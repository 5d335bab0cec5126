# ======================================================================
# eco.tcl: hold and setup repair on extracted wires of the routed top
# ======================================================================

source flow/common/setup.tcl
source flow/array/corners.tcl
source flow/common/parasitics.tcl
source flow/common/glitch_nets.tcl
source flow/array/glitch_mends.tcl
source flow/array/wdata_mends.tcl

# Port budgets count from the mean arrival of the built tree
open_array_stage 5_2_route 1

set report $report_dir/5_3_eco.rpt

proc report_slack {title} {
  global report
  set out [open $report a]
  puts $out $title
  close $out
  report_worst_slack -max >> $report
  report_tns -max >> $report
  report_worst_slack -min >> $report
  report_tns -min >> $report
  report_checks -path_delay min -format end -group_path_count 5 >> $report
}

file delete $report
extract_for_timing $build_dir/5_2_route.spef
report_slack "before repair"

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# The global route's estimates left a few port paths just inside the hold
# margin, and extraction took more than that from them. The fillers come
# out to give new buffers room, and go back once the changed nets are
# routed.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
repair_timing -setup -setup_margin $setup_margin
puts "glitch drivers raised to x$glitch_driver_strength: [size_glitch_drivers $glitch_driver_classes $glitch_driver_strength]"
puts "cfg_wdata drivers raised to x$wdata_driver_strength: [size_wdata_drivers]"
ingress_pads_to_registers
detailed_placement
space_glitch_nets glitch_spacing $glitch_spacing
puts "cfg_wdata nets of tiles $wdata_spaced_tiles spaced: [space_wdata_nets]"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Decap cells carry M1 inside, so the router runs once more to clear any
# wire that a new decap came too close to.
filler_placement $fill_cells
global_connect
detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1
check_placement -verbose
save_stage 5_3_eco

extract_for_timing $build_dir/5_3_eco.spef
report_slack "\nafter repair"
report_design_area >> $report
