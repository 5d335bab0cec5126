# ======================================================================
# eco.tcl: timing repair on extracted wires of the routed tile
# ======================================================================

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/parasitics.tcl
source flow/tile/backend.tcl
source flow/common/glitch_nets.tcl
open_stage_corners 5_route {slow typical fast} 1

set report $report_dir/5_2_eco.rpt

proc report_slack {title} {
  global report
  set out [open $report a]
  puts $out $title
  close $out
  report_worst_slack -max >> $report
  report_tns -max >> $report
  report_worst_slack -min >> $report
  report_tns -min >> $report
}

read_spef $build_dir/5_route.spef
file delete $report
report_slack "before repair"

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Extraction takes a few ps of hold from chain links that the estimates
# left just inside the margin. The fillers come out to give the new
# buffers room, and go back once the changed nets are routed.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
repair_timing -setup -setup_margin $setup_margin
detailed_placement
space_glitch_nets glitch_spacing $glitch_spacing
global_route -end_incremental
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Decap cells carry M1 inside, so the router runs once more to clear any
# wire that a new decap came too close to.
filler_placement $fill_cells
global_connect
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
check_placement -verbose
save_stage 5_2_eco

extract_for_timing $build_dir/5_2_eco.spef
report_slack "\nafter repair"
report_design_area >> $report
