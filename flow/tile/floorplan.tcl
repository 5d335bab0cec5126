# ======================================================================
# floorplan.tcl: tile outline, rows, pins and taps
# ======================================================================

source flow/common/setup.tcl

read_kit
read_verilog $::env(FLOW_NETLIST)
link_design $design_name
setup_timing

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Count each flop at the area of the scan flop that will replace it.
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  foreach {plain scan} $scan_flop_map {
    if {[string match ${plain}_* $name]} {
      set master [[$master getLib] findMaster [string map [list $plain $scan] $name]]
      incr flop_count
      break
    }
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set target_area [expr {($cell_area + $area_allowance) / $utilization}]

foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $site_name]] != "NULL"} { break }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

set rows  [expr {int(ceil(sqrt($target_area / ($aspect_ratio * $row_height * $row_height))))}]
set sites [expr {int(round($aspect_ratio * $rows * $row_height / $site_width))}]
set margin_y [expr {$margin_rows * $row_height}]
set margin_x [expr {$aspect_ratio * $margin_y}]

initialize_floorplan -site $site_name -rows $rows -sites $sites \
  -core_space [list $margin_y $margin_y $margin_x $margin_x]
source $platform_dir/openRoad/make_tracks.tcl
setup_routing

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set die_ly  [expr {[$die yMin] / double($dbu)}]
set die_uy  [expr {[$die yMax] / double($dbu)}]
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

set report [open $report_dir/2_1_floorplan.rpt w]
puts $report [format "%-22s %d" flops $flop_count]
puts $report [format "%-22s %.1f" cell_area_um2 $cell_area]
puts $report [format "%-22s %.1f" allowance_um2 $area_allowance]
puts $report [format "%-22s %d x %d" rows_by_sites "$rows" "$sites"]
puts $report [format "%-22s %.3f x %.3f" core_um $core_width $core_height]
puts $report [format "%-22s %.3f x %.3f" die_um [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $report [format "%-22s %.1f" core_area_um2 [expr {$core_width * $core_height}]]
puts $report [format "%-22s %.2f" planned_utilization_pct \
  [expr {100.0 * ($cell_area + $area_allowance) / ($core_width * $core_height)}]]
close $report

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Stretches of the edge under the M5 strap pairs that pdn.tcl will draw.
# The grid's offset gives the centre of a pair's first strap.
set blocked {}
set pair_width [expr {2 * $m5_width + $m5_spacing}]
for {set x [expr {$core_lx + $m5_offset - $m5_width / 2.0}]} {$x < $core_ux} {set x [expr {$x + $m5_pitch}]} {
  lappend blocked [list [expr {$x - $pin_clearance}] [expr {$x + $pair_width + $pin_clearance}]]
}

proc track_positions {layer_name} {
  global block tech dbu
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  set positions {}
  foreach x [$grid getGridX] { lappend positions [expr {$x / double($dbu)}] }
  return $positions
}
foreach layer_name {M3 M5} { set tracks($layer_name) [track_positions $layer_name] }

proc next_track {layer_name x} {
  global tracks
  set index [lsearch -bisect -real $tracks($layer_name) $x]
  if {$index < 0 || [lindex $tracks($layer_name) $index] < $x} { incr index }
  return [lindex $tracks($layer_name) $index]
}

proc blocked_until {x half_width} {
  global blocked
  foreach range $blocked {
    if {$x + $half_width > [lindex $range 0] && $x - $half_width < [lindex $range 1]} {
      return [expr {[lindex $range 1] + $half_width}]
    }
  }
  return {}
}

# Pin places along one edge from start; each in_/out_ pair stays on one
# side of a strap pair. Packed pins follow each other at step, spread pins
# keep their own place at index times step. Returns {port layer x} for each
# pin and the end.
proc lay_out_edge {entries start step spread} {
  global tech dbu
  set placed {}
  set cursor $start
  for {set index 0} {$index < [llength $entries]} {incr index} {
    if {$spread} { set cursor [expr {$start + $index * $step}] }
    lassign [lindex $entries $index] layer port
    if {$port == "gap"} {
      set cursor [expr {$cursor + $step}]
      continue
    }
    set group [list [list $layer $port]]
    if {[string match in_* $port]} {
      lappend group [lindex $entries [incr index]]
    }
    while 1 {
      set trial {}
      set position $cursor
      set clash {}
      foreach member $group {
        lassign $member member_layer member_port
        set x [next_track $member_layer $position]
        if {$x == {}} { error "no $member_layer track left for $member_port" }
        set half_width [expr {[[$tech findLayer $member_layer] getWidth] / (2.0 * $dbu)}]
        if {[set clash [blocked_until $x $half_width]] != {}} { break }
        lappend trial [list $member_port $member_layer $x]
        set position [expr {$position + $step}]
      }
      if {$clash == {}} { break }
      set cursor [expr {$clash + 0.001}]
    }
    set placed [concat $placed $trial]
    set cursor $position
  }
  return [list $placed $cursor]
}

set north {}
set south {}
set file [open $pin_order_file]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} { continue }
  lassign $line edge layer port
  lappend $edge [list $layer $port]
}
close $file

# North pins centred at the set density, scan pins spread along the south edge
set step [expr {1.0 / $pins_per_um}]
set centre [expr {($core_lx + $core_ux) / 2.0}]
lassign [lay_out_edge $north $core_lx $step 0] trial end
set start [expr {$centre - ($end - $core_lx) / 2.0}]
lassign [lay_out_edge $north $start $step 0] north_pins end
if {[lindex $north_pins 0 2] < $core_lx || $end > $core_ux} {
  error "north pins do not fit the edge: $start to $end um"
}

set south_step [expr {($core_ux - $core_lx) / [llength $south]}]
lassign [lay_out_edge $south [expr {$core_lx + $south_step / 2.0}] $south_step 1] south_pins end

proc place_edge_pins {pins y} {
  global pin_length tech dbu
  foreach pin $pins {
    lassign $pin port layer x
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $pin_length]
  }
}
place_edge_pins $north_pins [expr {$die_uy - $pin_length / 2.0}]
place_edge_pins $south_pins [expr {$die_ly + $pin_length / 2.0}]

# Pin band
# The outer part of each pin edge is kept clear of the tile's own M4 and M6
# wires. The top then reaches the M3 and M5 pins from free M4 and M6 tracks
# over them, where with the tile's wires up to the edge only the last track
# was left and it broke spacing to them.
set band_lx [$die xMin]
set band_ux [$die xMax]
set band    [expr {round($pin_band * $dbu)}]
foreach layer_name $pin_band_layers {
  set layer [$tech findLayer $layer_name]
  odb::dbObstruction_create $block $layer $band_lx [expr {[$die yMax] - $band}] $band_ux [$die yMax]
  odb::dbObstruction_create $block $layer $band_lx [$die yMin] $band_ux [expr {[$die yMin] + $band}]
}

set report [open $report_dir/2_1_floorplan.rpt a]
puts $report [format "%-22s %.3f to %.3f" north_pins_um [lindex $north_pins 0 2] [lindex $north_pins end 2]]
puts $report [format "%-22s %.2f" north_pins_per_um \
  [expr {[llength $north_pins] / ([lindex $north_pins end 2] - [lindex $north_pins 0 2])}]]
close $report

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# ----------------------------------------------------------------------
# Hop port buffers
# ----------------------------------------------------------------------

# Every in_ and out_ pin gets a buffer of its own near it, packed into
# the rows under the north edge and held FIRM, so that placement and
# repair leave each pin with one strong driver or one light load. The
# port net is kept from repair, which would otherwise buffer it again.
set top_rows [lrange [lsort -command {apply {{a b} {
  expr {[lindex [$b getOrigin] 1] - [lindex [$a getOrigin] 1]}
}}} [$block getRows]] 0 [expr {$hop_output_first_row + $hop_buffer_rows - 1}]]
set row_count [llength $top_rows]

set row_index 0
foreach row $top_rows {
  set row_y($row_index)      [expr {[lindex [$row getOrigin] 1] / double($dbu)}]
  set row_orient($row_index) [$row getOrient]
  set row_cursor($row_index) $core_lx
  set row_taken($row_index)  {}
  incr row_index
}

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { continue }
  set box [$inst getBBox]
  set inst_y [expr {[$box yMin] / double($dbu)}]
  for {set index 0} {$index < $row_count} {incr index} {
    if {abs($inst_y - $row_y($index)) < 0.001} {
      lappend row_taken($index) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
  }
}
for {set index 0} {$index < $row_count} {incr index} {
  set row_taken($index) [lsort -real -index 0 $row_taken($index)]
}

set hop_ports {}
foreach bterm [$block getBTerms] {
  if {![string match in_* [$bterm getName]] && ![string match out_* [$bterm getName]]} { continue }
  set box [$bterm getBBox]
  lappend hop_ports [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] $bterm]
}
set hop_ports [lsort -real -index 0 $hop_ports]

# First free site at or after x in a row, past the taps and end caps
proc free_site {index x width} {
  global row_taken row_cursor core_lx core_ux site_width
  set x [expr {max($x, $row_cursor($index))}]
  set x [expr {$core_lx + ceil(($x - $core_lx) / $site_width - 1e-6) * $site_width}]
  foreach range $row_taken($index) {
    lassign $range start end
    if {$x < $end - 1e-6 && $x + $width > $start + 1e-6} {
      set x [expr {$core_lx + ceil(($end - $core_lx) / $site_width - 1e-6) * $site_width}]
    }
  }
  if {$x + $width > $core_ux + 1e-6} { return {} }
  return $x
}

set hop_buffers 0
set buffer_reach 0.0
foreach entry $hop_ports {
  lassign $entry pin_x bterm
  set port [$bterm getName]
  if {[string match in_* $port]} {
    set cell $hop_input_buffer
    set prefix hop_in
    set first_row 0
  } else {
    set cell $hop_output_buffer
    set prefix hop_out
    set first_row $hop_output_first_row
  }
  set master [[ord::get_db] findMaster $cell]
  set width [expr {[$master getWidth] / double($dbu)}]

  set best {}
  for {set index $first_row} {$index < $first_row + $hop_buffer_rows} {incr index} {
    set x [free_site $index [expr {$pin_x - $width / 2.0}] $width]
    if {$x eq {}} { continue }
    set cost [expr {abs($x + $width / 2.0 - $pin_x) + ($index - $first_row) * $row_height}]
    if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $index $x] }
  }
  if {$best eq {}} { error "no room for the buffer of $port" }
  lassign $best cost index x

  set buffer [insert_buffer -net [[$bterm getNet] getName] -buffer_cell $cell \
    -buffer_name ${prefix} -net_name ${prefix}_net]
  set name [get_full_name $buffer]
  place_inst -name $name -location [list $x $row_y($index)] -orientation $row_orient($index) -status FIRM
  [$block findInst $name] setDoNotTouch 1
  [$bterm getNet] setDoNotTouch 1
  set row_cursor($index) [expr {$x + $width}]
  set buffer_reach [expr {max($buffer_reach, abs($x + $width / 2.0 - $pin_x) + ($index + 1) * $row_height)}]
  incr hop_buffers
}

set report [open $report_dir/2_1_floorplan.rpt a]
puts $report [format "%-22s %d" hop_port_buffers $hop_buffers]
puts $report [format "%-22s %.3f" hop_buffer_reach_um $buffer_reach]
close $report

save_stage 2_1_floorplan
