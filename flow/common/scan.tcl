# ======================================================================
# scan.tcl: scan flop swap and chains stitched by location
# ======================================================================

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# The scan flop of each plain flop keeps its name and its D, CLK and QN
# nets. SE joins the scan enable net now, and SI stays open until the
# chains are stitched after global placement. Returns the count of each
# new master, and stops on a flop that has no scan twin.
proc scan_swap_flops {block flop_map scan_enable} {
  set db [ord::get_db]
  set swapped {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set scan_name {}
    foreach {plain scan} $flop_map {
      if {[string match ${plain}_* $name]} {
        set scan_name [string map [list $plain $scan] $name]
        break
      }
    }
    if {$scan_name == {}} { continue }

    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $scan_name] $inst_name]
    dict for {pin net} $nets {
      if {$net != "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    dict incr swapped $scan_name
  }

  set left {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm D] != "NULL" && [$master findMTerm CLK] != "NULL" && [$master findMTerm SI] == "NULL"} {
      lappend left [$inst getName]
    }
  }
  if {[llength $left] > 0} {
    error "flops without a scan twin: [lrange $left 0 9]"
  }
  return $swapped
}

# ----------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------

# Follows a clock net back through buffers, inverters and clock gates to
# the port that feeds it.
proc scan_clock_root {net} {
  global scan_root_of
  set path {}
  while 1 {
    if {[info exists scan_root_of($net)]} { set root $scan_root_of($net); break }
    lappend path $net
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} { set root [[lindex $bterms 0] getName]; break }
    set input {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      foreach candidate [[$iterm getInst] getITerms] {
        if {[[$candidate getMTerm] getName] in {A CLK} && [$candidate isInputSignal]} { set input $candidate }
      }
    }
    if {$input == {} || [$input getNet] == "NULL"} { set root [$net getName]; break }
    set net [$input getNet]
  }
  foreach visited $path { set scan_root_of($visited) $root }
  return $root
}

# Dict from clock port to a list of {inst x y}, in um
proc scan_flops_by_clock {block} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] == "NULL"} { continue }
    set clock [scan_clock_root [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  return $flops
}

# ----------------------------------------------------------------------
# Order by region
# ----------------------------------------------------------------------

proc scan_distance {a b} {
  expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

# Orders the flops {inst x y} of one clock into one chain a port. The
# flops are cut by their distance along x from the ports into one region a
# chain, of equal counts. Each chain runs out from its scan_in to the far
# end of its region and back to its scan_out as two strands, which step
# along x in strips of the given width. In its own region a strand takes
# half the flops of each strip, the out strand the lower half, walked
# across the strip from the end nearer its last flop. On the way to its
# region a strand takes one flop of a strip wherever it has gone step um
# since its last one, the flop nearest its own height. Where a strip holds
# fewer flops than strands want them, the strand furthest behind chooses
# first, so that across the sparse stretches of the spine every strand
# keeps finding flops. Starts and ends are the {x y} of each chain's
# scan_in and scan_out.
proc scan_region_chains {flops starts ends step strip} {
  set count  [llength $starts]
  set port_x [lindex $starts 0 0]
  set sorted [lmap flop $flops { list [expr {abs([lindex $flop 1] - $port_x)}] $flop }]
  set sorted [lsort -real -index 0 $sorted]
  set size   [llength $sorted]

  # Strips as {region distance flop}, and the last strip of each region
  set strips {}
  set last {}
  for {set index 0} {$index < $count} {incr index} {
    foreach entry [lrange $sorted [expr {$index * $size / $count}] [expr {($index + 1) * $size / $count - 1}]] {
      lassign $entry distance flop
      set key [expr {int($distance / $strip)}]
      dict lappend strips $key [list $index $distance $flop]
    }
    lappend last $key
  }

  # Strands as {chain here flops}, out and back of each chain in turn
  set strands {}
  for {set index 0} {$index < $count} {incr index} {
    lappend strands [list $index [concat {{}} [lindex $starts $index]] {}]
    lappend strands [list $index [concat {{}} [lindex $ends $index]] {}]
  }

  foreach key [lsort -integer [dict keys $strips]] {
    set edge [expr {($key + 1) * $strip}]
    set members [dict get $strips $key]
    set order {}
    set position 0
    foreach strand $strands {
      lassign $strand chain here
      if {[lindex $last $chain] >= $key} {
        lappend order [list [expr {abs([lindex $here 1] - $port_x)}] $position]
      }
      incr position
    }
    set order [lsort -real -index 0 $order]

    # One flop each for the strands on their way, and in a strip of fewer
    # flops than strands want them, for the strands of its own regions too
    set wanting {}
    set regions {}
    foreach member $members { dict set regions [lindex $member 0] 1 }
    foreach entry $order {
      set position [lindex $entry 1]
      set chain [lindex $strands $position 0]
      set first [expr {$chain == 0 ? 0 : [lindex $last [expr {$chain - 1}]] + 1}]
      if {$key < $first && $edge - [lindex $entry 0] >= $step} {
        lappend wanting [list $position 0]
      } elseif {$key >= $first && [dict exists $regions $chain]} {
        lappend wanting [list $position 1]
      }
    }
    set sparse [expr {[llength $members] < [llength $wanting]}]
    set taken {}
    foreach entry $wanting {
      lassign $entry position home
      if {$home && !$sparse} { continue }
      lassign [lindex $strands $position] chain here chosen
      set best {}
      foreach member $members {
        lassign $member region distance flop
        if {[dict exists $taken $flop] || ($home && $region != $chain)} { continue }
        set cost [expr {$home ? [scan_distance $here $flop] : abs([lindex $flop 2] - [lindex $here 2])}]
        if {$best == {} || $cost < [lindex $best 0]} { set best [list $cost $flop] }
      }
      if {$best == {}} { continue }
      set flop [lindex $best 1]
      dict set taken $flop 1
      lset strands $position [list $chain $flop [concat $chosen [list $flop]]]
    }

    # The rest to the strands of their own region
    set home {}
    foreach member $members {
      lassign $member region distance flop
      if {![dict exists $taken $flop]} { dict lappend home $region $flop }
    }
    dict for {region list} $home {
      set list  [lsort -real -index 2 $list]
      set half  [expr {[llength $list] / 2}]
      set out   [expr {2 * $region}]
      set back  [expr {$out + 1}]
      if {[llength $list] % 2} {
        set behind_out  [expr {abs([lindex $strands $out 1 1] - $port_x)}]
        set behind_back [expr {abs([lindex $strands $back 1 1] - $port_x)}]
        if {$behind_out <= $behind_back} { incr half }
      }
      foreach position [list $out $back] part [list [lrange $list 0 [expr {$half - 1}]] [lrange $list $half end]] {
        if {$part == {}} { continue }
        lassign [lindex $strands $position] chain here chosen
        if {[scan_distance $here [lindex $part end]] < [scan_distance $here [lindex $part 0]]} {
          set part [lreverse $part]
        }
        lset strands $position [list $chain [lindex $part end] [concat $chosen $part]]
      }
    }
  }

  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    lappend chains [concat [lindex $strands [expr {2 * $index}] 2] [lreverse [lindex $strands [expr {2 * $index + 1}] 2]]]
  }
  return $chains
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

proc scan_has_loads {net} {
  if {[llength [$net getBTerms]] > 0} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}

proc scan_sweep_dead {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    if {[$iterm isOutputSignal] && [scan_has_loads $net]} { return }
    if {[$iterm isInputSignal]} { lappend inputs $net }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[scan_has_loads $net]} { continue }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { scan_sweep_dead [$iterm getInst] }
    }
  }
}

# A scan output is tied low in the netlist: its driver and whatever then
# drives nothing else go.
proc scan_free_port {block name} {
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    $iterm disconnect
    scan_sweep_dead $inst
  }
  return $net
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Joins flops {inst x y} from scan_in[port] to scan_out[port], with a
# buffer placed at {x y} in dbu driving the output. Returns the chain's
# Manhattan length in um from the given start point, and its longest link.
proc scan_stitch {block port flops buffer_master buffer_at start} {
  set previous [scan_port_net $block "scan_in\[$port\]"]
  set wire 0.0
  set longest 0.0
  lassign $start last_x last_y
  foreach flop $flops {
    lassign $flop inst x y
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
    set link [expr {abs($x - $last_x) + abs($y - $last_y)}]
    set wire [expr {$wire + $link}]
    set longest [expr {max($longest, $link)}]
    set last_x $x
    set last_y $y
  }

  set port_net [scan_free_port $block "scan_out\[$port\]"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}$buffer_at
  $buffer setPlacementStatus PLACED
  return [list $wire $longest]
}

proc scan_write_chains {file design chains} {
  set out [open $file w]
  puts $out "# Scan chains of $design in shift order, from scan_in\[i\] to scan_out\[i\]."
  puts $out "# Each flop is an SDFH, whose QN gives the complement of SI in the cell models,"
  puts $out "# and a buffer drives scan_out\[i\] from the last flop."
  foreach {port clock flops} $chains {
    puts $out "chain $port clock $clock length [llength $flops] scan_in\[$port\] scan_out\[$port\]"
    foreach flop $flops {
      puts $out "  [string map {\\ {}} [[lindex $flop 0] getName]]"
    }
  }
  close $out
}

# ----------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------

# Halves a list of {iterm x y} across its longer side until each part
# holds at most fanout members.
proc scan_split {sinks fanout} {
  if {[llength $sinks] <= $fanout} { return [list $sinks] }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [scan_split [lrange $sorted 0 [expr {$middle - 1}]] $fanout] \
    [scan_split [lrange $sorted $middle end] $fanout]]
}

# Every scan_en load goes into a group of nearby loads under one buffer
# at their centre, and the buffers are grouped the same way, level by
# level. Levels is a list of buffer master and fanout from the loads up.
# The port then drives the last level over long wires, which the repair
# cuts with repeaters. The groups are kept from the repairs, which
# otherwise size their buffers down. Returns the buffer count.
proc scan_enable_build {block levels} {
  set db [ord::get_db]
  set port_net [[$block findBTerm scan_en] getNet]
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set box [$iterm getBBox]
    lappend sinks [list $iterm [$box xCenter] [$box yCenter]]
  }
  set built {}
  set level 0
  foreach {master_name fanout} $levels {
    if {[llength $sinks] <= $fanout} { break }
    set master [$db findMaster $master_name]
    incr level
    set next {}
    set index 0
    foreach group [scan_split $sinks $fanout] {
      set x 0
      set y 0
      foreach sink $group {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$index"]
      set net [odb::dbNet_create $block "scan_en_net_${level}_$index"]
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $port_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      lappend built $buffer
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    set sinks $next
  }

  foreach buffer $built {
    $buffer setDoNotTouch 1
    [[$buffer findITerm Y] getNet] setDoNotTouch 1
  }
  return [llength $built]
}

# Scan enable tree: sinks, buffers, depth and the largest fanout of a net
proc scan_enable_tree {block} {
  set nets [list [[$block findBTerm scan_en] getNet]]
  set buffers 0
  set depth 0
  set widest 0
  set sinks 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        incr loads
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
          incr buffers
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        } else {
          incr sinks
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    if {[llength $next] > 0} { incr depth }
    set nets $next
  }
  return "scan_en tree: $sinks sinks, $buffers buffers in $depth levels, largest fanout $widest"
}
