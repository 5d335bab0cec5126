# ======================================================================
# spine_cuts.tcl: the global router's use and capacity in the spine
# ======================================================================
#
# Reads a top database after global routing and writes, for every gcell
# between the two tile rows and three gcell rows into each tile row, the
# router's wire count (usage) and free tracks (capacity, after rails, via
# stacks and obstructions) on each horizontal routing layer, and the
# router's guides on those layers in the same rows. The guides give the
# wires across each vertical cut, the usage and capacity the router's own
# account of each gcell (usage counts a wire's width and the pin and via
# access in the gcell, so it runs above the wire count).
# scripts/spine_cuts.py makes the figures and the map from the file.
#
# FLOW_SPINE_DB   database after global routing
# FLOW_SPINE_OUT  text file written

read_db $::env(FLOW_SPINE_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set grid  [$block getGCellGrid]
if {$grid == "NULL"} {
  error "no gcell grid in $::env(FLOW_SPINE_DB): not a database after global routing"
}

set spine_low  {}
set spine_high {}
set tiles 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  incr tiles
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_low [$box yMax]
  } else {
    set spine_high [$box yMin]
  }
}
if {$tiles != 8 || $spine_low eq "" || $spine_high eq ""} {
  error "spine not found: $tiles blocks"
}
set core [$block getCoreArea]

set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]

set layers {}
foreach name {M2 M4 M6} {
  set layer [$tech findLayer $name]
  if {[$layer getDirection] ne "HORIZONTAL"} { error "$name is not horizontal" }
  lappend layers $layer
}

set out [open $::env(FLOW_SPINE_OUT) w]
puts $out "# spine_cuts.tcl on $::env(FLOW_SPINE_DB)"
puts $out [format "dbu %d" $dbu]
puts $out [format "spine %d %d" $spine_low $spine_high]
puts $out [format "core %d %d" [$core xMin] [$core xMax]]
foreach layer $layers {
  puts $out [format "pitch %s %d" [$layer getName] [$layer getPitch]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  puts $out [format "tile %s %s %d %d %d %d" [$inst getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set margin [expr {3 * ([lindex $ys 1] - [lindex $ys 0])}]
for {set row 0} {$row < [llength $ys] - 1} {incr row} {
  set ly [lindex $ys $row]
  set uy [lindex $ys [expr {$row + 1}]]
  if {$uy <= $spine_low - $margin || $ly >= $spine_high + $margin} { continue }
  for {set col 0} {$col < [llength $xs] - 1} {incr col} {
    set lx [lindex $xs $col]
    set ux [lindex $xs [expr {$col + 1}]]
    set line [format "g %d %d %d %d %d %d" $col $row $lx $ly $ux $uy]
    foreach layer $layers {
      append line [format " %g %g" [$grid getUsage $layer $col $row] [$grid getCapacity $layer $col $row]]
    }
    puts $out $line
  }
}

# Guides of the horizontal layers in the same rows: a net's guide boxes on
# one layer and row, joined, are its wire there, and cross a cut where they
# span it.
# Each net's use: a hop (either net of a hop repeater), a configuration
# net into a tile, a clock net, a net on a spacing rule (glitch classes
# and trunks), or other.
proc net_use {net} {
  if {[$net getSigType] eq "CLOCK"} { return clock }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match hop_repeater* [$inst getName]]} { return hop }
    if {[[$inst getMaster] isBlock] && [string match cfg_* [[$iterm getMTerm] getName]]} { return cfg }
  }
  if {[$net getNonDefaultRule] ne "NULL"} { return spaced }
  return other
}

set index 0
set low_y  [expr {$spine_low - $margin}]
set high_y [expr {$spine_high + $margin}]
foreach net [$block getNets] {
  incr index
  set use ""
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {$name ni {M2 M4 M6}} { continue }
    set box [$guide getBox]
    if {[$box yMax] <= $low_y || [$box yMin] >= $high_y} { continue }
    if {$use eq ""} {
      set use [net_use $net]
      puts $out [format "n %d %s" $index $use]
    }
    puts $out [format "w %d %s %d %d %d %d" $index $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
close $out
puts "spine_cuts: wrote $::env(FLOW_SPINE_OUT)"
