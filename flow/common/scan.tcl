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
# Order by location
# ----------------------------------------------------------------------

# Splits the flops of one clock into count bands, south to north. Each
# chain runs east through every other flop of its band and back west
# through the rest, so it starts and ends at the west end of its band.
proc scan_bands {flops count} {
  set flops [lsort -real -index 2 $flops]
  set size [llength $flops]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $size / $count}]
    set last  [expr {($index + 1) * $size / $count - 1}]
    set band [lsort -real -index 1 [lrange $flops $first $last]]
    set out  {}
    set back {}
    foreach {east west} $band {
      lappend out $east
      if {[llength $west]} { lappend back $west }
    }
    lappend chains [concat $out [lreverse $back]]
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
# Manhattan length in um, from the given start point.
proc scan_stitch {block port flops buffer_master buffer_at start} {
  set previous [scan_port_net $block "scan_in\[$port\]"]
  set wire 0.0
  lassign $start last_x last_y
  foreach flop $flops {
    lassign $flop inst x y
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }

  set port_net [scan_free_port $block "scan_out\[$port\]"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}$buffer_at
  $buffer setPlacementStatus PLACED
  return $wire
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
