# ======================================================================
# hop_delay.tcl: delay of each tile-to-tile hop at SS, by layer
# ======================================================================
#
# A hop runs from one tile's out_ pin through its middle repeater to the
# next tile's in_ pin. The tile's budgets, arrival times after the clock
# edge at both speed grades, leave 470 - 220 = 250 ps for the hop's wire
# and the skew between the two tiles' clocks. For each hop
# this reads, at SS, the wire delay of both legs (arrival at the load pin
# less arrival at the driver pin), the repeater's own delay, the slew at
# the tile's input, and the clock arrival at both tiles' clock pins. The
# hop's layer is the horizontal layer (M2, M4 or M6) that holds most of the
# length of its two nets' guides.
#
# FLOW_HOP_STAGE  stage database to read (5_1_grt: wires estimated from the
#                 global route; 6_final: extracted, from its SPEF)
# Writes reports/hop_delay_<stage>.rpt and hop_delay_<stage>.csv.

source flow/common/setup.tcl
read_liberty $::env(FLOW_TILE_LIB)

set stage $::env(FLOW_HOP_STAGE)
set ::clock_tree_built 1
open_stage $stage
set_propagated_clock [all_clocks]
if {[file exists $build_dir/$stage.spef] && $stage ne "5_1_grt"} {
  read_spef $build_dir/$stage.spef
  set wires "extracted ($stage.spef)"
} else {
  estimate_parasitics -global_routing
  set wires "estimated from the global route"
}

# FLOW_HOP_BUDGET_PS may set another budget, to see the check fail.
set budget_ps 250.0
if {[info exists ::env(FLOW_HOP_BUDGET_PS)]} {
  set budget_ps $::env(FLOW_HOP_BUDGET_PS)
}
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc worst {pin what} {
  set rise [get_property $pin ${what}_max_rise]
  set fall [get_property $pin ${what}_max_fall]
  return [list $rise $fall]
}

proc guide_layers {net layers_var} {
  upvar $layers_var layers
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {$name ni {M2 M4 M6}} { continue }
    dict incr layers $name [[$guide getBox] dx]
  }
}

proc tile_of {iterm} {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} { return "" }
  return $inst
}

set rows {}
set missing 0
foreach inst [$block getInsts] {
  if {![string match hop_repeater* [$inst getName]]} { continue }
  set input  [$inst findITerm A]
  set output [$inst findITerm Y]
  set in_net  [$input getNet]
  set out_net [$output getNet]
  set driver {}
  foreach iterm [$in_net getITerms] {
    if {[$iterm isOutputSignal] && [tile_of $iterm] ne ""} { set driver $iterm }
  }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal] && [tile_of $iterm] ne ""} { lappend loads $iterm }
  }
  if {$driver eq "" || [llength $loads] != 1} {
    incr missing
    continue
  }
  set load [lindex $loads 0]
  set from_tile [[$driver getInst] getName]
  set to_tile   [[$load getInst] getName]
  set driver_pin [get_pins "$from_tile/[[$driver getMTerm] getName]"]
  set load_pin   [get_pins "$to_tile/[[$load getMTerm] getName]"]
  set rep_a [get_pins "[$inst getName]/A"]
  set rep_y [get_pins "[$inst getName]/Y"]

  lassign [worst $driver_pin arrival] out_r out_f
  lassign [worst $rep_a arrival] a_r a_f
  lassign [worst $rep_y arrival] y_r y_f
  lassign [worst $load_pin arrival] in_r in_f
  lassign [worst $load_pin slew] slew_r slew_f
  set first  [expr {max($a_r - $out_r, $a_f - $out_f)}]
  set second [expr {max($in_r - $y_r, $in_f - $y_f)}]
  set cell   [expr {max($y_r - $a_r, $y_f - $a_f)}]
  set spine  [expr {max($in_r - $out_r, $in_f - $out_f)}]
  set slew   [expr {max($slew_r, $slew_f)}]

  set launch  [get_property [get_pins "$from_tile/clk"] arrival_max_rise]
  set capture [get_property [get_pins "$to_tile/clk"] arrival_max_rise]
  set skew [expr {$launch - $capture}]

  set layers {}
  guide_layers $in_net layers
  guide_layers $out_net layers
  set layer "-"
  set most 0
  dict for {name length} $layers {
    if {$length > $most} { set most $length; set layer $name }
  }
  lappend rows [list [$inst getName] $from_tile $to_tile [[$load getMTerm] getName] $layer \
    $first $second $cell $spine $slew $skew]
}
if {[llength $rows] == 0} { error "no hop found" }

set out [open $report_dir/hop_delay_$stage.csv w]
puts $out "repeater,from,to,pin,layer,wire1_ps,wire2_ps,repeater_ps,spine_ps,slew_ps,skew_ps"
foreach row $rows {
  lassign $row name from to pin layer first second cell spine slew skew
  puts $out [format "%s,%s,%s,%s,%s,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f" $name $from $to $pin $layer \
    $first $second $cell $spine $slew $skew]
}
close $out

# By layer: count, wire delay of both legs (mean, max), the hop's whole
# spine delay with its repeater (max), wire plus skew against the budget.
set report [open $report_dir/hop_delay_$stage.rpt w]
puts $report "Hop delay at SS, $stage, wires $wires"
puts $report "hops [llength $rows], repeaters without one tile driver and one tile load: $missing"
puts $report "wire: both legs' wire delay; spine: tile pin to tile pin with the repeater;"
puts $report "skew: launch tile's clock arrival less the capturing tile's; margin: $budget_ps - (spine + skew)"
puts $report [format "%-5s %6s %9s %9s %9s %9s %9s %9s %9s" layer hops wire_mean wire_max rep_max spine_max \
  skew_max slew_max margin_min]
foreach layer {M2 M4 M6 - all} {
  set picked [lsearch -all -inline -index 4 $rows $layer]
  if {$layer eq "all"} { set picked $rows }
  if {[llength $picked] == 0} { continue }
  set wire_sum 0.0
  set wire_max -1e9
  set rep_max -1e9
  set spine_max -1e9
  set skew_max -1e9
  set slew_max -1e9
  set margin_min 1e9
  foreach row $picked {
    lassign $row name from to pin l first second cell spine slew skew
    set wire [expr {$first + $second}]
    set wire_sum [expr {$wire_sum + $wire}]
    set wire_max [expr {max($wire_max, $wire)}]
    set rep_max [expr {max($rep_max, $cell)}]
    set spine_max [expr {max($spine_max, $spine)}]
    set skew_max [expr {max($skew_max, $skew)}]
    set slew_max [expr {max($slew_max, $slew)}]
    set margin_min [expr {min($margin_min, $budget_ps - ($spine + $skew))}]
  }
  puts $report [format "%-5s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $layer [llength $picked] \
    [expr {$wire_sum / [llength $picked]}] $wire_max $rep_max $spine_max $skew_max $slew_max $margin_min]
}
# Every hop must keep a margin of zero or more, and every repeater must
# sit between one tile driver and one tile load. The last row read is
# that of all hops.
set passed [expr {[llength $rows] > 0 && $missing == 0 && $margin_min >= 0}]
puts $report [format "%s: least margin %.1f ps against %.1f ps" [expr {$passed ? "PASS" : "FAIL"}] $margin_min $budget_ps]
close $report
puts "hop_delay: [llength $rows] hops, report $report_dir/hop_delay_$stage.rpt"
if {!$passed} {
  error "hop_delay: a hop misses its budget of $budget_ps ps, or a repeater is not between two tiles"
}
