# ======================================================================
# scan_swap.tcl: top flops replaced by scan flops
# ======================================================================

source flow/common/setup.tcl
source flow/common/scan.tcl
read_liberty $::env(FLOW_TILE_LIB)
open_stage 2_1_floorplan

set block [ord::get_db_block]
set swapped [scan_swap_flops $block $scan_flop_map [[$block findBTerm scan_en] getNet]]

set report [open $report_dir/2_2_scan_swap.rpt w]
dict for {master count} $swapped {
  puts $report [format "%-24s %6d" $master $count]
}
close $report

save_stage 2_2_scan_swap
