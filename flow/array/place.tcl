# ======================================================================
# place.tcl: placement of the top's own cells
# ======================================================================

source flow/common/setup.tcl
source flow/common/path_report.tcl
source flow/common/scan.tcl
read_liberty $::env(FLOW_TILE_LIB)
open_stage 2_floorplan

# ----------------------------------------------------------------------
# Nets from the tiles
# ----------------------------------------------------------------------

# A tile output is weak and a tile input heavy, so each long net from a
# tile output gets one strong repeater about a third of the way along, and
# both pieces are kept from the repairs, which cut a hop into four pieces of
# the smallest buffer and slowed it past its budget. A stand-in view of the
# tile gives its outputs no driver at all, and their nets are then kept
# from the repairs as they are.
set tile_cell [get_lib_cells */$tile_master]
set outputs {}
foreach pin [get_lib_pins -of_objects $tile_cell -filter "direction == output"] {
  dict set outputs [get_property $pin name] 1
}
set driven 0
foreach arc [get_timing_edges -of_objects $tile_cell] {
  if {[regexp -- {-> (\S+)$} [get_property $arc name] match to] && [dict exists $outputs $to]} {
    set driven 1
    break
  }
}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set held 0
set repeated 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} { continue }
    if {!$driven} {
      $net setDoNotTouch 1
      incr held
      continue
    }
    set from [$iterm getBBox]
    set far {}
    set reach 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} { continue }
      set box [$load getBBox]
      set distance [expr {abs([$box xCenter] - [$from xCenter]) + abs([$box yCenter] - [$from yCenter])}]
      if {$distance > $reach} {
        set reach $distance
        set far $box
      }
    }
    if {$far == {} || $reach < $hop_repeat_um * $dbu} { continue }
    set x [expr {([$from xCenter] + $hop_repeat_share * ([$far xCenter] - [$from xCenter])) / $dbu}]
    set y [expr {([$from yCenter] + $hop_repeat_share * ([$far yCenter] - [$from yCenter])) / $dbu}]
    set repeater [insert_buffer -net [$net getName] -buffer_cell $hop_repeater -location [list $x $y] \
      -buffer_name hop_repeater -net_name hop_net]
    foreach pin [$repeater getITerms] {
      if {[$pin getNet] != "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} { [$pin getNet] setDoNotTouch 1 }
    }
    incr repeated
  }
}
puts "nets from tile outputs held: $held, repeated: $repeated"

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

# Nets are weighted by timing, but the placer adds no cells itself, because
# its own passes strung up to nine small buffers on each hop.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -random_seed $place_seed

# The placer may slide a repeater anywhere along its straight hop, so each
# is put back at its share of the way from the tile output, a few rows into
# the spine from the tile's edge, and legalized from there.
set die [$block getDieArea]
set spine_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set depth [expr {round($hop_repeat_depth * $dbu)}]
foreach inst [$block getInsts] {
  if {![string match hop_repeater* [$inst getName]]} { continue }
  set driver {}
  set loads {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net == "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} { continue }
      if {[$other isOutputSignal]} {
        set driver [[$other getBBox] xCenter]
        set driver_y [[$other getBBox] yCenter]
      } else {
        lappend loads [[$other getBBox] xCenter]
      }
    }
  }
  if {$driver == {} || $loads == {}} { continue }
  set far [lindex $loads 0]
  foreach x $loads {
    if {abs($x - $driver) > abs($far - $driver)} { set far $x }
  }
  set x [expr {round($driver + $hop_repeat_share * ($far - $driver))}]
  set y [expr {$driver_y < $spine_middle ? $driver_y + $depth : $driver_y - $depth}]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {round($y)}]
}
estimate_parasitics -placement
report_worst_slack -max > $report_dir/3_1_global_place.rpt
report_tns >> $report_dir/3_1_global_place.rpt
save_stage 3_1_global_place

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set flops_by_clock [scan_flops_by_clock $block]

set unplanned [lmap clock [dict keys $flops_by_clock] {
  if {[dict exists $scan_chain_ports $clock]} continue
  set clock
}]
if {[llength $unplanned] > 0} {
  error "scan flops on clocks without chains: $unplanned"
}

# A chain that would end on a synchronizer's first stage takes its last
# other flop to the end instead.
set chains {}
dict for {clock ports} $scan_chain_ports {
  set flops [dict get $flops_by_clock $clock]
  set length [expr {int(ceil([llength $flops] / double([llength $ports])))}]
  if {$length > $chain_max} {
    error "clock $clock needs chains of $length flops, over $chain_max"
  }
  foreach port $ports order [scan_bands $flops [llength $ports]] {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![string match $sync_first_stage [[lindex $order $index 0] getName]]} { break }
    }
    if {$index < 0} {
      error "chain $port holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    lappend chains $port $clock $order
  }
}

foreach {port clock flops} $chains {
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  if {$net != "NULL" && [llength [$net getITerms]] > 0} {
    error "scan_in\[$port\] already drives [llength [$net getITerms]] pins"
  }
}

set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
set report [open $report_dir/3_2_scan_stitch.rpt w]
puts $report [format "%-6s %-8s %7s %10s  %s" chain clock flops wire_um last_flop]
foreach {port clock flops} $chains {
  set pin_box [[lindex [[$block findBTerm "scan_out\[$port\]"] getBPins] 0] getBBox]
  set in_box  [[lindex [[$block findBTerm "scan_in\[$port\]"] getBPins] 0] getBBox]
  set start [list $core_lx [expr {[$in_box yCenter] / double($dbu)}]]
  set wire [scan_stitch $block $port $flops $buffer_master [list [$core xMin] [$pin_box yCenter]] $start]
  puts $report [format "%-6d %-8s %7d %10.1f  %s" $port $clock [llength $flops] $wire \
    [[lindex $flops end 0] getName]]
}
close $report
scan_write_chains $build_dir/scan_chains.txt $design_name $chains

set tree_buffers [scan_enable_build $block $scan_en_levels]
puts "scan_en tree buffers: $tree_buffers"

global_connect
save_stage 3_2_scan_stitch

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------

repair_design
detailed_placement
improve_placement
global_connect
check_placement -verbose
save_stage 3_place
write_verilog $build_dir/3_place.v

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
set report $report_dir/3_place.rpt
report_design_area > $report
report_worst_slack -max >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_paths_by_bank $report_dir/3_place.paths 200

set out [open $report a]
puts $out [scan_enable_tree $block]
close $out

# Cells by region: left end, spine, right end of the spine
set tile_left  {}
set tile_right {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} { continue }
  set box [$inst getBBox]
  if {$tile_left == {} || [$box xMin] < $tile_left} { set tile_left [$box xMin] }
  if {$tile_right == {} || [$box xMin] > $tile_right} { set tile_right [$box xMin] }
}
set counts {left 0 spine 0 right 0}
set areas  {left 0.0 spine 0.0 right 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in [list $tile_master $tap_cell]} { continue }
  set x [[$inst getBBox] xCenter]
  if {$x < $tile_left} {
    set region left
  } elseif {$x < $tile_right} {
    set region spine
  } else {
    set region right
  }
  dict incr counts $region
  dict set areas $region [expr {[dict get $areas $region] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set out [open $report a]
puts $out "\nCells by region (left end, spine, spine's right end tile column):"
foreach region {left spine right} {
  puts $out [format "%-8s %6d cells %9.1f um2" $region [dict get $counts $region] [dict get $areas $region]]
}
close $out
