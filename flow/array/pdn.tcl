# ======================================================================
# pdn.tcl: top power grid, tile stitches and bump mesh
# ======================================================================

source flow/common/setup.tcl
read_liberty $::env(FLOW_TILE_LIB)
open_stage 2_2_scan_swap

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Mesh offsets
# ----------------------------------------------------------------------

# Under every bump footprint two M9 straps and two M8 straps of the bump's
# rail must lie, whichever rail the bump is. The straps of one rail come
# every mesh_pitch and the other rail's half a pitch away, so the straps
# are put a quarter of a pitch off each bump centre. Note that pdngen
# counts the offset to the centre of the first strap, which is VSS's.
proc strap_offset {centre start} {
  global mesh_pitch
  set offset [expr {fmod($centre - $start, $mesh_pitch)}]
  if {$offset < 0} { set offset [expr {$offset + $mesh_pitch}] }
  return $offset
}
# Bump array
# The checkerboard is centred on the die, so that both rails reach each
# corner and edge alike.
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set bump_columns [expr {int(($die_ux - $bump_size) / $bump_pitch) + 1}]
set bump_rows    [expr {int(($die_uy - $bump_size) / $bump_pitch) + 1}]
set bump_x [expr {($die_ux - ($bump_columns - 1) * $bump_pitch) / 2.0}]
set bump_y [expr {($die_uy - ($bump_rows - 1) * $bump_pitch) / 2.0}]

set quarter [expr {$mesh_pitch / 4.0}]
set m9_offset [strap_offset [expr {$bump_x + $quarter}] $core_lx]
set m8_offset [strap_offset [expr {$bump_y + $quarter}] $core_ly]
set mesh_gap  [expr {$mesh_pitch / 2.0 - $mesh_width}]

# ----------------------------------------------------------------------
# Rails, stitches and mesh
# ----------------------------------------------------------------------

# Every stack through V6 takes the wider cut pitch, because pdngen's own V6
# arrays break the kit's cut spacing.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch [list $m8_m9_cut_pitch $m8_m9_cut_pitch]

# Over each tile the M7 straps come in VSS and VDD pairs at tile_m7_pitch,
# and one pair straddles the tile's vertical centre line. Sign-off draws a
# tile's current at the middle of its M6 straps, so the stitches there carry
# most of it.
set tile_width [expr {[[[ord::get_db] findMaster $tile_master] getWidth] / double($dbu)}]
set pair_gap [expr {$m7_width + $m7_pair_spacing}]
set tile_m7_offset [expr {fmod(($tile_width - $pair_gap) / 2.0, $tile_m7_pitch)}]

define_pdn_grid -macro -name tiles -cells $tile_master -voltage_domains CORE
add_pdn_stripe -grid tiles -layer M7 -width $m7_width -spacing $m7_pair_spacing -pitch $tile_m7_pitch -offset $tile_m7_offset
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]
add_pdn_connect -grid tiles -layers {M7 M8}

pdngen

# ----------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------

# Bump (i, j) stands at (bump_x, bump_y) + bump_pitch * (i, j) and feeds VDD
# when i + j is even. Under its footprint each M9 strap of its rail becomes
# a pin of the net, and each crossing of such a strap with an M8 strap of
# the same rail a source point for the drop analysis.
set tech [ord::get_db_tech]
set m9 [$tech findLayer M9]
set half [expr {$bump_size / 2.0}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach layer {M8 M9} { set straps($net_name,$layer) {} }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} { continue }
      lappend straps($net_name,$layer) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set bterm [$block findBTerm $net_name]
  if {$bterm == "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  $bterm setSpecial
}

set sources {VDD {} VSS {}}
set bump_count {VDD 0 VSS 0}
for {set i 0} {[set x [expr {$bump_x + $i * $bump_pitch}]] + $half <= $die_ux} {incr i} {
  for {set j 0} {[set y [expr {$bump_y + $j * $bump_pitch}]] + $half <= $die_uy} {incr j} {
    set net_name [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    set lx [expr {round(($x - $half) * $dbu)}]
    set ux [expr {round(($x + $half) * $dbu)}]
    set ly [expr {round(($y - $half) * $dbu)}]
    set uy [expr {round(($y + $half) * $dbu)}]
    set bpin [odb::dbBPin_create [$block findBTerm $net_name]]
    set pieces 0
    foreach strap $straps($net_name,M9) {
      lassign $strap sx1 sy1 sx2 sy2
      set centre [expr {($sx1 + $sx2) / 2}]
      if {$centre < $lx || $centre > $ux} { continue }
      odb::dbBox_create $bpin $m9 $sx1 [expr {max($ly, $sy1)}] $sx2 [expr {min($uy, $sy2)}]
      incr pieces
      foreach cross $straps($net_name,M8) {
        lassign $cross cx1 cy1 cx2 cy2
        set middle [expr {($cy1 + $cy2) / 2}]
        if {$middle < $ly || $middle > $uy || $centre < $cx1 || $centre > $cx2} { continue }
        dict lappend sources $net_name [list [expr {$centre / double($dbu)}] [expr {$middle / double($dbu)}]]
      }
    }
    if {$pieces < 2} {
      error "bump at $x $y um covers $pieces $net_name straps on M9"
    }
    $bpin setPlacementStatus FIRM
    dict incr bump_count $net_name
  }
}

# Source points for sign-off's [power] table and the drop analysis
set out [open $build_dir/power_sources.toml w]
puts $out "\[power\]"
foreach net_name {VDD VSS} {
  set points {}
  foreach point [dict get $sources $net_name] {
    lappend points [format {["M9", %.3f, %.3f]} {*}$point]
  }
  puts $out "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
}
close $out
foreach net_name {VDD VSS} {
  set volts [expr {$net_name eq "VDD" ? $supply_voltage : 0.0}]
  set out [open $build_dir/bumps_[string tolower $net_name].vsrc w]
  foreach point [dict get $sources $net_name] {
    puts $out [format "%.3f, %.3f, %.3f, %.3f" {*}$point $mesh_width $volts]
  }
  close $out
}

check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------
# Strap report
# ----------------------------------------------------------------------

# First strap centre of each net on M8 and M9, and the M6 to M7 vias over
# each tile, which must not be missing on any.
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} { continue }
  set box [$inst getBBox]
  lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set report [open $report_dir/2_floorplan.rpt w]
foreach net_name {VDD VSS} {
  set first {}
  set stitched {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[$box getBlockVia] == "NULL" || ![string match via6_7_* [[$box getBlockVia] getName]]} { continue }
        set x [$box xCenter]
        set y [$box yCenter]
        for {set index 0} {$index < [llength $tile_boxes]} {incr index} {
          lassign [lindex $tile_boxes $index] lx ly ux uy
          if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} { dict incr stitched $index }
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M9"} {
        set centre [expr {[$box xCenter] / double($dbu)}]
      } elseif {$layer eq "M8"} {
        set centre [expr {[$box yCenter] / double($dbu)}]
      } else {
        continue
      }
      if {![dict exists $first $layer] || $centre < [dict get $first $layer]} {
        dict set first $layer $centre
      }
    }
  }
  puts $report [format "%-4s M9 first x %.3f um, M8 first y %.3f um, M6-M7 via arrays %d, bumps %d, sources %d" \
    $net_name [dict get $first M9] [dict get $first M8] [::tcl::mathop::+ {*}[dict values $stitched]] [dict get $bump_count $net_name] \
    [llength [dict get $sources $net_name]]]
  if {[dict size $stitched] != [llength $tile_boxes]} {
    error "$net_name: M6 to M7 vias over [dict size $stitched] of [llength $tile_boxes] tiles"
  }
}
close $report

# Every M8 and M9 strap must be whole. Where the core's edge leaves more
# than a strap gap beside the outermost strap, pdngen fills it with
# narrower strap pieces of both rails, which stand closer than the kit's
# spacing for wide metal. The floorplan chooses the die's height so that
# this does not happen; a piece stops the flow here.
set pieces {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} { continue }
      set width [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
      if {$width < $mesh_width - 1e-6} {
        lappend pieces [format "%s %s %.3f um wide at (%.3f %.3f)" $net_name $layer $width \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      }
    }
  }
}
if {[llength $pieces] > 0} {
  error "[llength $pieces] strap pieces narrower than the mesh's $mesh_width um: [join $pieces {; }]"
}

save_stage 2_floorplan
