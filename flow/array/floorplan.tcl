# ======================================================================
# floorplan.tcl: array outline, tile placement, pins and rows
# ======================================================================

source flow/common/setup.tcl

read_kit
read_lef $::env(FLOW_TILE_LEF)
read_liberty $::env(FLOW_TILE_LIB)
read_verilog $::env(FLOW_NETLIST)
link_design $design_name
setup_timing

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc um {value} { return [expr {$value / double($::dbu)}] }

# ----------------------------------------------------------------------
# Tile and grids
# ----------------------------------------------------------------------

set tile [$db findMaster $tile_master]
set tile_width  [um [$tile getWidth]]
set tile_height [um [$tile getHeight]]

# Spine pins are those on the tile's long edge facing the spine.
set spine_pins 0
foreach mterm [$tile getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} { continue }
  foreach mpin [$mterm getMPins] {
    if {[[$mpin getBBox] yMax] == [$tile getHeight]} { incr spine_pins; break }
  }
}

foreach lib [$db getLibs] {
  if {[set site [$lib findSite $site_name]] != "NULL"} { break }
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]

# A tile moved by a whole number of this step keeps its M3 and M5 pins on
# the top's tracks and its outline on the sites.
set step [$site getWidth]
foreach layer_name {M3 M5} {
  set pitch [[$tech findLayer $layer_name] getPitchX]
  set a $step
  set b $pitch
  while {$b != 0} {
    set remainder [expr {$a % $b}]
    set a $b
    set b $remainder
  }
  set step [expr {$step / $a * $pitch}]
}
set tile_step [um $step]

# ----------------------------------------------------------------------
# Spine height
# ----------------------------------------------------------------------

set tracks_per_um [::tcl::mathop::+ {*}$spine_free_tracks]
set spine_need [expr {$spine_worst_cut / ($spine_track_use * $tracks_per_um) + 2 * $spine_strip}]
set pair [expr {2 * $row_height}]
set spine_height [expr {ceil($spine_need / $pair - 1e-9) * $pair}]

# The M8 straps of the mesh stand a quarter pitch off the bump centres, and
# the bumps are centred on the die, so the die's height sets where the
# straps fall against the core's edges. Where the first strap leaves more
# than a strap gap to the core's edge, pdngen fills the rest with narrow
# pieces of both rails that break the spacing of wide metal (run
# spine-trial-3). The pattern is symmetric about the die's centre, so the
# top edge follows the bottom. The spine takes the height nearest to the
# need, in pairs of rows either way, at which the straps start within a gap
# of the edge, as long as the worst cut stays within spine_track_max of the
# free tracks.
proc mesh_whole {die_height} {
  global bump_pitch bump_size mesh_pitch mesh_width edge_margin
  set rows [expr {int(($die_height - $bump_size) / $bump_pitch) + 1}]
  set bump_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]
  set offset [expr {fmod($bump_y + $mesh_pitch / 4.0 - $edge_margin, $mesh_pitch)}]
  set gap [expr {$mesh_pitch / 2.0 - $mesh_width}]
  return [expr {$offset - $mesh_width / 2.0 < $gap - 1e-6}]
}
proc cut_use {height} {
  global spine_worst_cut spine_strip tracks_per_um
  return [expr {$spine_worst_cut / (($height - 2 * $spine_strip) * $tracks_per_um)}]
}
set fixed_height [expr {2 * ($edge_margin + $outer_band + $tile_height)}]
set spine_derived $spine_height
set spine_height {}
foreach pairs {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8 -9 9 -10 10 -11 11 -12 12} {
  set height [expr {$spine_derived + $pairs * $pair}]
  if {[cut_use $height] <= $spine_track_max && [mesh_whole [expr {$fixed_height + $height}]]} {
    set spine_height $height
    break
  }
}
if {$spine_height eq ""} { error "no spine height near $spine_derived um leaves the mesh whole" }

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

proc snap_up {value grid} { return [expr {ceil($value / $grid - 1e-9) * $grid}] }
proc snap_down {value grid} { return [expr {floor($value / $grid + 1e-9) * $grid}] }

set core_lx $edge_margin
set core_ly $edge_margin
set row0_x  [snap_up [expr {$core_lx + $left_end_width}] $tile_step]
set tile_pitch [snap_down [expr {$tile_width + $channel_width}] $tile_step]
if {[expr {$tile_pitch - $tile_width}] < 0} {
  error "channel of [expr {$tile_pitch - $tile_width}] um left between tiles"
}
set core_ux [expr {$row0_x + 3 * $tile_pitch + $tile_width}]
set core_uy [expr {$core_ly + 2 * ($outer_band + $tile_height) + $spine_height}]
set die_ux  [expr {$core_ux + $edge_margin}]
set die_uy  [expr {$core_uy + $edge_margin}]

initialize_floorplan -site $site_name -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl
setup_routing

# ----------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------

# Tiles 0 to 3 run left to right along the bottom row, R0, and tiles 4 to
# 7 return right to left along the top row, MX, so tile 7 is above tile 0.
# They are placed by the database, because the macro placer cuts the rows
# with a halo of its own, which took the rows beside the outer edges.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} { continue }
  if {![regexp {\[(\d+)\\?\]} [$inst getName] match index]} {
    error "tile [$inst getName] has no index"
  }
  dict set tiles $index $inst
}
if {[dict size $tiles] != 8} {
  error "[dict size $tiles] tiles found, 8 expected"
}

set bottom_y [expr {$core_ly + $outer_band}]
set top_y    [expr {$core_uy - $outer_band - $tile_height}]
dict for {index inst} $tiles {
  if {$index < 4} {
    set column $index
    set y $bottom_y
    set orientation R0
  } else {
    set column [expr {7 - $index}]
    set y $top_y
    set orientation MX
  }
  set x [expr {$row0_x + $column * $tile_pitch}]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# M5 at the south pins
# A tile's south pins are reached from M4 and M6 over the tile's pin band,
# as its north pins are. An M5 wire that lengthens a pin, run up from the
# rows or down from inside the tile, leaves a line end on the tile's own M5
# over the pin and breaks the end-of-line keep-out. So M5 is closed in the
# halo between the rows and each tile's south edge, and over the tile
# between its pins.
set m5 [$tech findLayer M5]
set halo [expr {round($tile_halo_y * $dbu)}]
set depth [expr {round($tile_pin_depth * $dbu)}]
dict for {index inst} $tiles {
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m5 [$box xMin] [expr {[$box yMin] + $depth}] [$box xMax] [expr {[$box yMax] - $depth}]
  if {[$inst getOrient] eq "R0"} {
    odb::dbObstruction_create $block $m5 [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [$box yMin]
  } else {
    odb::dbObstruction_create $block $m5 [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo}]
  }
}

set grid [$tech getManufacturingGrid]
dict for {index inst} $tiles {
  set box [$inst getBBox]
  if {[$box xMin] % $step != 0 || [$box yMin] % [$site getHeight] != 0 || [$box xMin] % $grid != 0} {
    error "tile $index off its grid at [um [$box xMin]] [um [$box yMin]]"
  }
}

cut_rows -halo_width_x $tile_halo_x -halo_width_y $tile_halo_y

set report [open $report_dir/2_1_floorplan.rpt w]
puts $report [format "%-26s %d" tile_spine_pins $spine_pins]
puts $report [format "%-26s %.2f" spine_tracks_per_um $tracks_per_um]
puts $report [format "%-26s %.3f" spine_need_um $spine_need]
puts $report [format "%-26s %.3f" spine_derived_um $spine_derived]
puts $report [format "%-26s %.3f" spine_height_um $spine_height]
puts $report [format "%-26s %.1f" spine_cut_use_pct [expr {100 * [cut_use $spine_height]}]]
puts $report [format "%-26s %.3f" tile_step_um $tile_step]
puts $report [format "%-26s %.3f" tile_pitch_um $tile_pitch]
puts $report [format "%-26s %.3f" channel_um [expr {$tile_pitch - $tile_width}]]
puts $report [format "%-26s %.3f" left_end_um [expr {$row0_x - $core_lx}]]
puts $report [format "%-26s %.3f x %.3f" die_um $die_ux $die_uy]
puts $report [format "%-26s %.1f" die_area_um2 [expr {$die_ux * $die_uy}]]
dict for {index inst} $tiles {
  set box [$inst getBBox]
  puts $report [format "%-26s %s %.3f %.3f" "tile_$index" [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
close $report

# ----------------------------------------------------------------------
# Tile scan outputs
# ----------------------------------------------------------------------

# The netlist ties every scan_out port low through a buffer. A tile's
# chain k leaves on the port whose scan_in feeds the tile's scan_in[k], so
# that port's tie and buffer go and the tile drives it alone.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}

proc sweep_dead {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    if {[$iterm isOutputSignal] && [has_loads $net]} { return }
    if {[$iterm isInputSignal]} { lappend inputs $net }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[has_loads $net]} { continue }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { sweep_dead [$iterm getInst] }
    }
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
  }
}

set chain_of {}
dict for {index inst} $tiles {
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] match chain]} { continue }
    set bterms [[$iterm getNet] getBTerms]
    if {[llength $bterms] != 1} {
      error "tile $index scan_in\[$chain\] is not fed by one port"
    }
    regexp {\[(\d+)\]} [[lindex $bterms 0] getName] match port
    dict set chain_of $index $chain $port
  }
}

set joined 0
dict for {index chains} $chain_of {
  set inst [dict get $tiles $index]
  dict for {chain port} $chains {
    set port_net [[$block findBTerm "scan_out\[$port\]"] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        sweep_dead $driver
      }
    }
    set tile_pin [$inst findITerm "scan_out\[$chain\]"]
    set old_net [$tile_pin getNet]
    $tile_pin disconnect
    if {$old_net != "NULL" && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
    $tile_pin connect $port_net
    incr joined
  }
}

# ----------------------------------------------------------------------
# Tile scan pins
# ----------------------------------------------------------------------

# Each tile's chain ports sit on the die edge straight across from the
# tile's own pins, on the same layer and track.
proc pin_centre {iterm} {
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  return [list [um [[$iterm getBBox] xCenter]] $layer]
}

set edge_pins 0
dict for {index chains} $chain_of {
  set inst [dict get $tiles $index]
  if {$index < 4} {
    set y [expr {$pin_length / 2.0}]
  } else {
    set y [expr {$die_uy - $pin_length / 2.0}]
  }
  dict for {chain port} $chains {
    foreach direction {in out} {
      lassign [pin_centre [$inst findITerm "scan_${direction}\[$chain\]"]] x layer
      set width [um [$layer getWidth]]
      place_pin -pin_name "scan_${direction}\[$port\]" -layer [$layer getName] \
        -location [list $x $y] -pin_size [list $width $pin_length]
      incr edge_pins
    }
  }
}

# ----------------------------------------------------------------------
# Left edge pins
# ----------------------------------------------------------------------

# Ingress and the APB, clocks, resets and the top's own chains share the
# spine's left edge, ingress in its lower part and the rest above, and
# egress sits above the spine beside tile 7. Ingress below the spine ran
# its wires over tile 0's own M3 and M5, and with that coupling doubled
# its setup at SS met no window with its hold at FF (run xtalk-bound-2).
set tile_ports {}
dict for {index chains} $chain_of {
  dict for {chain port} $chains { lappend tile_ports $port }
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

set ingress [concat [lreverse [ports_matching in_window*]] [lreverse [ports_matching in_length*]] \
  [lreverse [ports_matching in_handle*]] in_valid]
set egress [concat out_valid [ports_matching out_verdict*] [ports_matching out_redirect*] \
  [ports_matching out_handle*] [ports_matching out_window*]]
set middle {rst_n clk scan_en}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] match direction port] && $port ni $tile_ports} {
    lappend middle [$bterm getName]
  }
}
set middle [concat $middle pclk presetn [ports_matching apb_*]]

set tracks {}
foreach layer_name $left_pin_layers {
  set track_grid [$block findTrackGrid [$tech findLayer $layer_name]]
  set positions {}
  foreach y [$track_grid getGridY] { lappend positions [um $y] }
  dict set tracks $layer_name $positions
}

# Ports spread evenly from low to high, on the left pin layers in turn,
# each on the nearest free track of its layer.
proc spread_left {ports low high} {
  global tracks left_pin_layers pin_length tech
  set count [llength $ports]
  set gap [expr {($high - $low) / $count}]
  set used {}
  for {set index 0} {$index < $count} {incr index} {
    set layer_name [lindex $left_pin_layers [expr {$index % [llength $left_pin_layers]}]]
    set want [expr {$low + ($index + 0.5) * $gap}]
    set positions [dict get $tracks $layer_name]
    set nearest [lsearch -bisect -real $positions $want]
    set y [lindex $positions [expr {max($nearest, 0)}]]
    while {[dict exists $used $layer_name $y]} {
      set y [lindex $positions [incr nearest]]
    }
    dict set used $layer_name $y 1
    set width [expr {[[$tech findLayer $layer_name] getWidth] / double($::dbu)}]
    place_pin -pin_name [lindex $ports $index] -layer $layer_name \
      -location [list [expr {$pin_length / 2.0}] $y] -pin_size [list $pin_length $width]
  }
}

# The spine's edge stops a strip short of each tile, where the tiles'
# pins escape, and is split between the two groups by their counts.
set spine_low   [expr {$bottom_y + $tile_height + $spine_strip}]
set spine_high  [expr {$top_y - $spine_strip}]
set ingress_top [expr {$spine_low + ($spine_high - $spine_low) * [llength $ingress] / \
  double([llength $ingress] + [llength $middle])}]
spread_left $ingress $spine_low $ingress_top
spread_left $middle $ingress_top $spine_high
spread_left $egress $top_y $core_uy

# An ingress pin beside a tile would send its wire over the tile again.
foreach name $ingress {
  set y [um [[[lindex [[$block findBTerm $name] getBPins] 0] getBBox] yCenter]]
  if {$y < $bottom_y + $tile_height || $y > $top_y} {
    error "ingress pin $name at y $y um lies beside a tile"
  }
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: [lrange $unplaced 0 9]"
}

set report [open $report_dir/2_1_floorplan.rpt a]
puts $report [format "%-26s %d" tile_chains_joined $joined]
puts $report [format "%-26s %d" edge_scan_pins $edge_pins]
puts $report [format "%-26s %d %d %d" left_pins_in_mid_out [llength $ingress] [llength $middle] [llength $egress]]
close $report

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tile_halo_x -halo_width_y $tile_halo_y

save_stage 2_1_floorplan
