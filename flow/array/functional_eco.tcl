# ======================================================================
# functional_eco.tcl: capture term of cfg_sync on the final top
# ======================================================================

source flow/common/setup.tcl
source flow/array/corners.tcl
source flow/common/parasitics.tcl

# The base's final database is opened from its own folder, and everything
# that this stage writes goes to the ECO's.
set eco_dir   $build_dir
set build_dir $::env(FLOW_BASE)
open_array_stage 6_final 1
set build_dir $eco_dir

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set report $report_dir/eco.rpt
file delete $report

proc note {text} {
  global report
  set out [open $report a]
  puts $out $text
  close $out
  puts $text
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "net [$net getName] has no driving cell"
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ----------------------------------------------------------------------
# Capture term in the netlist
# ----------------------------------------------------------------------

# The request clock gate is enabled by capture itself, which an inverter
# makes from its complement. The pending register loads capture AND
# clk_rst_n, which is the new capture term, so its D net is reused.
set request_gate [$block findInst u_cfg_sync.u_request_gate.u_icg]
set pending      [$block findInst {u_cfg_sync.pending$_SDFF_PP0_}]
if {$request_gate eq "NULL" || $pending eq "NULL"} {
  error "cfg_sync's request gate or pending register is missing"
}
set capture          [[$request_gate findITerm ENA] getNet]
set capture_inverter [driver_of $capture]
if {![string match INV* [[[$capture_inverter getInst] getMaster] getName]]} {
  error "capture is not driven by an inverter: [pin_name $capture_inverter]"
}
set capture_n [[[$capture_inverter getInst] findITerm A] getNet]

set pending_d    [[$pending findITerm D] getNet]
set pending_gate [driver_of $pending_d]
set pending_pin  ""
foreach iterm [loads_of $capture] {
  if {[$iterm getInst] eq [$pending_gate getInst]} { set pending_pin $iterm }
}
if {$pending_pin eq "" || ![string match AND* [[[$pending_gate getInst] getMaster] getName]]} {
  error "the pending register's D is not an AND gate of capture: [pin_name $pending_gate]"
}

note "capture       [$capture getName], [llength [loads_of $capture]] loads"
note "capture_n     [$capture_n getName], [llength [loads_of $capture_n]] loads"
note "new capture   [$pending_d getName], driven by [pin_name $pending_gate]"

# ----------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------

# Every load of capture_n moves to the complement of the new term. The
# AND gate must keep the old term, or capture would feed itself, so it
# gets a copy of it from a second inverter.
set base_insts {}
foreach inst [$block getInsts] { dict set base_insts [$inst getName] 1 }

set old_loads [loads_of $capture_n]
set touched   [list $capture $capture_n $pending_d]

proc add_inverter {name master_name input} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  set inst   [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_y]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

set capture_copy [add_inverter eco1_capture_copy INVx1_ASAP7_75t_R $capture_n]
set capture_new  [add_inverter eco1_capture_n INVx2_ASAP7_75t_R $pending_d]

$pending_pin disconnect
$pending_pin connect [[$capture_copy findITerm Y] getNet]
foreach iterm $old_loads {
  $iterm disconnect
  $iterm connect [[$capture_new findITerm Y] getNet]
  note "moved         [pin_name $iterm] to [[[$capture_new findITerm Y] getNet] getName]"
}
lappend touched [[$capture_copy findITerm Y] getNet] [[$capture_new findITerm Y] getNet]

# ----------------------------------------------------------------------
# Placement in free sites
# ----------------------------------------------------------------------

# Fill cells, row by row, in order of x
set fill_rows {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} { continue }
  set box [$inst getBBox]
  dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
foreach y [dict keys $fill_rows] {
  dict set fill_rows $y [lsort -integer -index 0 [dict get $fill_rows $y]]
}

# Runs of abutting fill cells in one row
proc fill_runs {row} {
  set runs {}
  set run {}
  foreach fill $row {
    if {[llength $run] > 0 && [lindex $run end 1] != [lindex $fill 0]} {
      lappend runs $run
      set run {}
    }
    lappend run $fill
  }
  if {[llength $run] > 0} { lappend runs $run }
  return $runs
}

# Mean location of the pins that a cell joins
proc pin_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} { continue }
      set box [[$other getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# The nearest run of fill that holds the cell, the cell put on the site
# nearest its pins, and only the fill under it removed
proc place_in_fill {inst} {
  global block fill_rows
  set width [[$inst getMaster] getWidth]
  set site  [[[$inst getMaster] getSite] getWidth]
  lassign [pin_centre $inst] target_x target_y
  set best {}
  foreach y [dict keys $fill_rows] {
    foreach run [fill_runs [dict get $fill_rows $y]] {
      set start [lindex $run 0 0]
      set end   [lindex $run end 1]
      if {$end - $start < $width} { continue }
      set x [expr {$target_x - $width / 2}]
      set x [expr {max($start, min($end - $width, $x))}]
      set x [expr {$start + (($x - $start) / $site) * $site}]
      set distance [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y $run]
      }
    }
  }
  if {$best eq ""} { error "no free sites for [$inst getName]" }
  lassign $best distance x y run

  set removed {}
  foreach fill $run {
    lassign $fill left right fill_inst
    if {$right > $x && $left < $x + $width} {
      set orient [$fill_inst getOrient]
      lappend removed [[$fill_inst getMaster] getName]
      odb::dbInst_destroy $fill_inst
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set kept {}
  foreach fill [dict get $fill_rows $y] {
    if {[lindex $fill 1] > $x && [lindex $fill 0] < $x + $width} { continue }
    lappend kept $fill
  }
  dict set fill_rows $y $kept
  return [list $x $y $distance $removed]
}

foreach inst [list $capture_copy $capture_new] {
  lassign [place_in_fill $inst] x y distance removed
  note [format "placed        %s (%s) at %.3f %.3f, %.2f um from its pins, in place of %s" \
    [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double($distance) / $dbu}] $removed]
}

# ----------------------------------------------------------------------
# Fill and routing of the touched nets
# ----------------------------------------------------------------------

# Only the sites left beside the new cells are empty, so the filler
# placement fills those and nothing else.
global_connect
filler_placement $fill_cells
check_placement -verbose

global_route -start_incremental
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  note "rerouted      [$net getName]"
}
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1

# ----------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------

proc report_slack {title} {
  global report
  note $title
  report_worst_slack -max >> $report
  report_tns -max >> $report
  report_worst_slack -min >> $report
  report_tns -min >> $report
}

proc eco_paths {} {
  global report
  foreach inst {eco1_capture_copy eco1_capture_n} {
    report_checks -through [get_pins $inst/Y] -path_delay max -corner slow -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $report
    report_checks -through [get_pins $inst/Y] -path_delay min -corner fast -digits 1 >> $report
  }
}

set_propagated_clock [all_clocks]
extract_for_timing $build_dir/6_final.spef
report_slack "after routing"
eco_paths

# Repair only below the flow's margins at SS or FF. Sizing keeps each
# cell's footprint, no buffer is taken out and the clock tree is left
# alone. A new buffer goes to free sites as the ECO's cells do.
proc worst_slacks {} {
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

lassign [worst_slacks] setup_slack hold_slack
note [format "worst setup %.1f ps, worst hold %.1f ps" $setup_slack $hold_slack]
set repaired {}
if {$setup_slack < $setup_margin || $hold_slack < $eco_hold_margin} {
  set before {}
  foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
  set repair_options {-match_cell_footprint -skip_cell_moves -skip_buffer_removal -skip_last_gasp
                      -skip_gate_cloning -skip_pin_swap}
  global_route -start_incremental
  if {$hold_slack < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin {*}$repair_options
  }
  if {$setup_slack < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin {*}$repair_options
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} { continue }
    if {[dict exists $base_insts $name]} {
      note "resized       $name to [[$inst getMaster] getName]"
    } else {
      lassign [place_in_fill $inst] x y distance removed
      note [format "repair cell   %s (%s) at %.3f %.3f in place of %s" $name [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $removed]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch $repaired $net] < 0} {
        lappend repaired $net
      }
    }
  }
  global_connect
  filler_placement $fill_cells
  check_placement -verbose
  foreach net $repaired {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    note "rerouted      [$net getName]"
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1
  extract_for_timing $build_dir/6_final.spef
  report_slack "after repair"
  lassign [worst_slacks] setup_slack hold_slack
  note [format "worst setup %.1f ps, worst hold %.1f ps" $setup_slack $hold_slack]
}

# ----------------------------------------------------------------------
# Final database and views
# ----------------------------------------------------------------------

check_placement -verbose
save_stage 6_final
write_verilog $build_dir/6_final.v
note "cells added   [expr {[llength [$block getInsts]] - [dict size $base_insts]}] with fill"
note "nets touched  [expr {[llength $touched] + [llength $repaired]}]"

set final $report_dir/6_final.rpt
report_design_area > $final
report_worst_slack -max >> $final
report_tns -max >> $final
report_worst_slack -min >> $final
report_tns -min >> $final
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $final
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1 >> $final
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1 >> $final

# Insertion and skew of clk over every sink at SS, as the base's final
# stage reports them
set latency_report $report_dir/6_final_clock_latency.rpt
report_clock_latency -clock clk -corner slow -include_internal_latency -digits 1 > $latency_report
set in [open $latency_report]
set text [read $in]
close $in
if {![regexp {rise -> rise\s.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\s*\n\s*([-0-9.]+) skew} $text match earliest latest skew]} {
  error "no rise latency and skew for clk in $latency_report"
}
set out [open $report_dir/clock_figures.txt w]
puts $out "clock_insertion_ps $latest"
puts $out "clock_skew_ps $skew"
close $out
