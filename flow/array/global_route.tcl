# ======================================================================
# global_route.tcl: first global route and spine congestion
# ======================================================================

source flow/common/setup.tcl
source flow/array/corners.tcl
source flow/common/glitch_nets.tcl
source flow/array/glitch_mends.tcl
source flow/array/wdata_mends.tcl

# Port budgets count from the mean arrival of the built tree
open_array_stage 4_cts 1

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Route and repair
# ----------------------------------------------------------------------

# Resets, scan_en, clock gate enables and configuration strobes at twice
# the spacing, new repair buffers' nets included, the trunks of the clock
# and scan_en trees wider still, and the cfg_wdata nets of
# wdata_spaced_tiles
puts "trunks at $trunk_spacing times the spacing: [space_trunks trunk $trunk_spacing]"
space_glitch_nets glitch_spacing $glitch_spacing
puts "cfg_wdata nets of tiles $wdata_spaced_tiles spaced: [space_wdata_nets]"
global_route -allow_congestion -verbose -congestion_report_file $report_dir/5_1_grt.congestion

estimate_parasitics -global_routing
repair_design_without_slvt
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

global_route -start_incremental
puts "glitch drivers raised to x$glitch_driver_strength: [size_glitch_drivers $glitch_driver_classes $glitch_driver_strength]"
puts "cfg_wdata drivers raised to x$wdata_driver_strength: [size_wdata_drivers]"
ingress_pads_to_registers
detailed_placement
global_connect
space_glitch_nets glitch_spacing $glitch_spacing
puts "cfg_wdata nets of tiles $wdata_spaced_tiles spaced: [space_wdata_nets]"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_1_grt.congestion
check_placement -verbose
save_stage 5_1_grt

# ----------------------------------------------------------------------
# Spine use
# ----------------------------------------------------------------------

# Share of each layer's tracks that the routes take between the two tile
# rows, read from the guides, which stand one gcell wide across their
# direction.
set spine_low  {}
set spine_high {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} { continue }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_low [$box yMax]
  } else {
    set spine_high [$box yMin]
  }
}
set core [$block getCoreArea]
set spine_left  [$core xMin]
set spine_right [$core xMax]

set used {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [$guide getLayer]
    set lx [expr {max([$box xMin], $spine_left)}]
    set ux [expr {min([$box xMax], $spine_right)}]
    set ly [expr {max([$box yMin], $spine_low)}]
    set uy [expr {min([$box yMax], $spine_high)}]
    if {$lx >= $ux || $ly >= $uy} { continue }
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set length [expr {$ux - $lx}]
    } else {
      set length [expr {$uy - $ly}]
    }
    dict incr used [$layer getName] $length
  }
}

set report $report_dir/5_1_grt.rpt
set out [open $report w]
puts $out [format "spine %.3f um tall, %.3f um long" [expr {($spine_high - $spine_low) / double($dbu)}] \
  [expr {($spine_right - $spine_left) / double($dbu)}]]
puts $out [format "%-6s %-10s %12s %12s %8s" layer direction wire_um track_um use_pct]
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set pitch [$layer getPitch]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set capacity [expr {double($spine_high - $spine_low) / $pitch * ($spine_right - $spine_left)}]
  } else {
    set capacity [expr {double($spine_right - $spine_left) / $pitch * ($spine_high - $spine_low)}]
  }
  set wire 0
  if {[dict exists $used $layer_name]} { set wire [dict get $used $layer_name] }
  puts $out [format "%-6s %-10s %12.0f %12.0f %8.1f" $layer_name [string tolower [$layer getDirection]] \
    [expr {$wire / double($dbu)}] [expr {$capacity / double($dbu)}] [expr {100.0 * $wire / $capacity}]]
}
close $out

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
