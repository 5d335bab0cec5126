# ======================================================================
# scan_stitch.tcl: scan chains stitched by placed location
# ======================================================================

source flow/common/setup.tcl
open_stage 3_1_global_place

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------

# Follows the clock net back through buffers, inverters and clock gates to
# the port that feeds it.
proc clock_root {net} {
  global root_of
  set path {}
  while 1 {
    if {[info exists root_of($net)]} { set root $root_of($net); break }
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
  foreach visited $path { set root_of($visited) $root }
  return $root
}

set flops_by_clock {}
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] == "NULL"} { continue }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  dict lappend flops_by_clock $clock [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr flop_count
}

# ----------------------------------------------------------------------
# Chain count
# ----------------------------------------------------------------------

set ports 0
while {[$block findBTerm "scan_in\[$ports\]"] != "NULL"} { incr ports }

set chains_by_clock {}
set total 0
dict for {clock flops} $flops_by_clock {
  dict set chains_by_clock $clock [expr {int(ceil([llength $flops] / double($chain_target)))}]
  incr total [dict get $chains_by_clock $clock]
}
set largest {}
dict for {clock flops} $flops_by_clock {
  if {$largest == {} || [llength $flops] > [llength [dict get $flops_by_clock $largest]]} { set largest $clock }
}
if {$total < $chain_min_count} {
  dict incr chains_by_clock $largest [expr {$chain_min_count - $total}]
  set total $chain_min_count
}
set wanted $total
if {$total > $ports} {
  dict incr chains_by_clock $largest [expr {$ports - $total}]
  set total $ports
}
dict for {clock count} $chains_by_clock {
  set length [expr {int(ceil([llength [dict get $flops_by_clock $clock]] / double($count)))}]
  if {$count < 1 || $length > $chain_max} {
    error "clock $clock needs chains of $length flops, over $chain_max, with $ports scan ports"
  }
}

# ----------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------

# Each chain takes a vertical stripe of the core, in the order of its
# scan pins on the south edge. It runs north through the west half of the
# stripe and back south through the east half, in bands two rows tall
# walked in alternate directions.
set band_height [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]

proc walk {flops north} {
  global band_height core_ly
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {int(([lindex $flop 2] - $core_ly) / $band_height)}] $flop
  }
  set order [lsort -integer [dict keys $bands]]
  if {!$north} { set order [lreverse $order] }
  set walked {}
  set east 1
  foreach band $order {
    set members [lsort -real -index 1 [dict get $bands $band]]
    if {!$east} { set members [lreverse $members] }
    set walked [concat $walked $members]
    set east [expr {!$east}]
  }
  return $walked
}

set chains {}
dict for {clock count} $chains_by_clock {
  set flops [lsort -real -index 1 [dict get $flops_by_clock $clock]]
  set size [llength $flops]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $size / $count}]
    set last  [expr {($index + 1) * $size / $count - 1}]
    set stripe [lrange $flops $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set west [lrange $stripe 0 [expr {$middle - 1}]]
    set east [lrange $stripe $middle end]
    lappend chains [list $clock [concat [walk $west 1] [walk $east 0]]]
  }
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

# scan_out[i] is tied low in the netlist: its driver and whatever then
# drives nothing else go, and a buffer at the pin drives it from the
# chain's last flop.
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
  }
}

proc free_port {name} {
  set net [[$::block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    $iterm disconnect
    sweep_dead $inst
  }
  return $net
}

set buffer_master [$db findMaster $scan_out_buffer]
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# Scan chains of $design_name in shift order, from scan_in\[i\] to scan_out\[i\]."
puts $chain_file "# Each flop is an SDFH, whose QN gives the complement of SI in the cell models,"
puts $chain_file "# and a buffer drives scan_out\[i\] from the last flop."
set report [open $report_dir/3_2_scan_stitch.rpt w]
puts $report [format "%-6s %-8s %7s %10s" chain clock flops wire_um]

set index 0
foreach chain $chains {
  lassign $chain clock flops
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set wire 0.0
  set in_box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
  set last_x [expr {[$in_box xMin] / double($dbu)}]
  set last_y [expr {[$core yMin] / double($dbu)}]
  puts $chain_file "chain $index clock $clock length [llength $flops] scan_in\[$index\] scan_out\[$index\]"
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
    puts $chain_file "  [string map {\\ {}} [$inst getName]]"
  }

  set port_net [free_port "scan_out\[$index\]"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  set pin_box [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$core yMin]
  $buffer setPlacementStatus PLACED

  puts $report [format "%-6d %-8s %7d %10.1f" $index $clock [llength $flops] $wire]
  incr index
}
close $chain_file

for {} {$index < $ports} {incr index} {
  puts $report "scan_in\[$index\] and scan_out\[$index\] unused"
}
puts $report "flops $flop_count, chains $total, wanted $wanted at $chain_target a chain"
close $report

global_connect
save_stage 3_2_scan_stitch
write_verilog $build_dir/3_2_scan_stitch.v
