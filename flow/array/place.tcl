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

# A hop from one tile to the next is about 190 um, and its global route
# zig-zags between layers through the crowded edge of the spine to about
# twice that, which gave slews of up to 998 ps at the next tile's input
# (limit 320 ps). Each hop therefore gets one strong repeater at its
# middle, and both pieces are kept from the repairs, which would string
# up to nine small buffers along it. A stand-in view of the tile gives its
# outputs no driver at all, and all their nets are then kept as they are.
# Nets into the top's own logic are repaired as usual.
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
set die   [$block getDieArea]
set spine_middle [expr {([$die yMin] + [$die yMax]) / 2}]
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
    set loads [lmap load [$net getITerms] {
      if {$load eq $iterm} { continue }
      set load
    }]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] getMaster] ne [$inst getMaster]} { continue }
    set from [$iterm getBBox]
    set to   [[lindex $loads 0] getBBox]
    set x [expr {([$from xCenter] + [$to xCenter]) / 2.0 / $dbu}]
    set y [expr {[$from yCenter] / double($dbu)}]
    set y [expr {[$from yCenter] < $spine_middle ? $y + $hop_repeat_depth : $y - $hop_repeat_depth}]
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
# is put back at the middle of its hop, into the spine from the tile's
# edge, and legalized from there.
set depth [expr {round($hop_repeat_depth * $dbu)}]
set repeaters {}
foreach inst [$block getInsts] {
  if {![string match hop_repeater* [$inst getName]]} { continue }
  set ends {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net == "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} { lappend ends [$other getBBox] }
    }
  }
  if {[llength $ends] != 2} { continue }
  set x [expr {([[lindex $ends 0] xCenter] + [[lindex $ends 1] xCenter]) / 2}]
  set edge [[lindex $ends 0] yCenter]
  set y [expr {$edge < $spine_middle ? $edge + $depth : $edge - $depth}]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  lappend repeaters $inst
}

# Legalized there, the repeaters are held, because improve_placement drew
# them back to the tile's edge, where the hops' wires crowd onto M2.
detailed_placement
foreach inst $repeaters {
  $inst setPlacementStatus FIRM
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

# Chains by region, from the pins of each chain. A chain that would end on
# a synchronizer's first stage takes its last other flop to the end
# instead.
set chains {}
dict for {clock ports} $scan_chain_ports {
  set flops [dict get $flops_by_clock $clock]
  set length [expr {int(ceil([llength $flops] / double([llength $ports])))}]
  if {$length > $chain_max} {
    error "clock $clock needs chains of $length flops, over $chain_max"
  }
  set starts {}
  set ends {}
  foreach port $ports {
    set in_box  [[lindex [[$block findBTerm "scan_in\[$port\]"] getBPins] 0] getBBox]
    set out_box [[lindex [[$block findBTerm "scan_out\[$port\]"] getBPins] 0] getBBox]
    lappend starts [list $core_lx [expr {[$in_box yCenter] / double($dbu)}]]
    lappend ends   [list $core_lx [expr {[$out_box yCenter] / double($dbu)}]]
  }
  set orders [scan_region_chains $flops $starts $ends $scan_stone_step $scan_strip]
  foreach port $ports order $orders {
    if {[llength $order] > $chain_max} {
      error "chain $port holds [llength $order] flops, over $chain_max"
    }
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
puts $report [format "%-6s %-8s %7s %10s %10s  %s" chain clock flops wire_um longest_um last_flop]
foreach {port clock flops} $chains {
  set pin_box [[lindex [[$block findBTerm "scan_out\[$port\]"] getBPins] 0] getBBox]
  set in_box  [[lindex [[$block findBTerm "scan_in\[$port\]"] getBPins] 0] getBBox]
  set start [list $core_lx [expr {[$in_box yCenter] / double($dbu)}]]
  lassign [scan_stitch $block $port $flops $buffer_master [list [$core xMin] [$pin_box yCenter]] $start] wire longest
  puts $report [format "%-6d %-8s %7d %10.1f %10.1f  %s" $port $clock [llength $flops] $wire $longest \
    [[lindex $flops end 0] getName]]
}
close $report
scan_write_chains $build_dir/scan_chains.txt $design_name $chains

set tree_buffers [scan_enable_build $block $scan_en_levels]
puts "scan_en tree buffers: $tree_buffers"

# The lowest level's nets are left to the repairs, because a group of
# scattered flops (the configuration ranks along the spine) gave slews of
# up to 750 ps on a kept net.
foreach net [$block getNets] {
  if {[string match scan_en_net_1_* [$net getName]]} { $net setDoNotTouch 0 }
}

# A scan input that runs straight into a tile missed hold at FF by up to
# 62 ps, and the repair never buffers a net from a port to a block pin. A
# buffer beside each such port gives the repair a driver to work on. A
# tile's scan output gets one too, because sign-off wants a buffer between
# every port and the logic behind it.
set buffered 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} { continue }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] getName] ne $tile_master} { continue }
  set from [[lindex [$bterm getBPins] 0] getBBox]
  set to   [[lindex $loads 0] getBBox]
  set dx [expr {[$to xCenter] - [$from xCenter]}]
  set dy [expr {[$to yCenter] - [$from yCenter]}]
  set reach [expr {max(1.0, hypot($dx, $dy))}]
  set x [expr {([$from xCenter] + $scan_port_offset * $dbu * $dx / $reach) / $dbu}]
  set y [expr {([$from yCenter] + $scan_port_offset * $dbu * $dy / $reach) / $dbu}]
  insert_buffer -net [$net getName] -buffer_cell $scan_port_buffer -location [list $x $y] \
    -buffer_name scan_port_buffer -net_name scan_port_net
  incr buffered
}
puts "scan ports of tiles buffered: $buffered"

# Ingress buffers
# The buffer and the pin's own net are kept from the repairs, so that no
# hold cell comes between the pin and the buffer or drives the wire.
set buffered 0
foreach bterm [$block getBTerms] {
  if {![string match in_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} { continue }
  set from [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {[$from xCenter] / double($dbu) + $scan_port_offset}]
  set y [expr {[$from yCenter] / double($dbu)}]
  set buffer [insert_buffer -net [[$bterm getNet] getName] -buffer_cell $ingress_buffer_cell -location [list $x $y] \
    -buffer_name ingress_buffer -net_name ingress_net]
  set_dont_touch $buffer
  [$bterm getNet] setDoNotTouch 1
  incr buffered
}
puts "ingress inputs buffered: $buffered"

global_connect
save_stage 3_2_scan_stitch

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------

repair_design_without_slvt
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
