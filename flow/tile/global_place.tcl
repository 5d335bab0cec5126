# ======================================================================
# global_place.tcl: first timing-driven global placement
# ======================================================================

source flow/common/setup.tcl
open_stage 2_floorplan

global_placement -timing_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max > $report_dir/3_1_global_place.rpt
report_tns >> $report_dir/3_1_global_place.rpt

save_stage 3_1_global_place
