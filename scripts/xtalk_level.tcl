# ======================================================================
# xtalk_level.tcl: one level's slack by class, without and with crosstalk
# ======================================================================

source scripts/xtalk_load.tcl

# ----------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------

set registers {}
set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} { lappend tiles $cell }
}
foreach pin [all_registers -clock_pins] {
  set cell [get_property $pin instance]
  if {![get_property $cell is_macro]} { lappend registers $cell }
}

if {$level eq "tile"} {
  set classes [list \
    "register to register" [list -from $registers -to $registers] \
    "in_ to register"      [list -from [get_ports in_*]] \
    "cfg_ to register"     [list -from [get_ports cfg_*]] \
    "rst_n to register"    [list -from [get_ports rst_n]] \
    "scan_ to register"    [list -from [get_ports {scan_in* scan_en}]] \
    "register to out_"     [list -to [get_ports out_*]] \
    "register to scan_out" [list -to [get_ports scan_out*]]]
} else {
  set classes [list \
    "hops between tiles"  [list -from $tiles -to $tiles] \
    "top to tiles"        [list -from $registers -to $tiles] \
    "tiles to top"        [list -from $tiles -to $registers] \
    "top's own registers" [list -from $registers -to $registers] \
    "top's inputs"        [list -from [all_inputs]] \
    "top's outputs"       [list -to [all_outputs]]]
  if {[llength [get_clocks -quiet pclk]]} {
    lappend classes "crossing bounds" [list -from [get_clocks pclk] -to [get_clocks clk]]
    lappend classes "crossing bounds" [list -from [get_clocks clk] -to [get_clocks pclk]]
  }
}

proc worst_end {selection} {
  global side
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$selection]
  set worst {}
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# Clock arrival at the registers, late at SS and early at FF, and the
# spread over the tiles' clock pins at the top
proc clock_figures {} {
  global side tiles
  set property [dict get {max arrival_max_rise min arrival_min_rise} $side]
  set arrivals [lmap pin [all_registers -clock_pins] { get_property $pin $property }]
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set figures [list [lindex $arrivals 0] $mean [lindex $arrivals end]]
  if {[llength $tiles]} {
    set tile_arrivals [lsort -real [lmap tile $tiles {
      get_property [get_pins [get_full_name $tile]/clk] $property
    }]]
    lappend figures [expr {[lindex $tile_arrivals end] - [lindex $tile_arrivals 0]}]
  }
  return $figures
}

# ----------------------------------------------------------------------
# Two readings
# ----------------------------------------------------------------------

# The readings differ in the crosstalk terms alone. Clock reconvergence
# credit is taken on equal transitions in both, as the crosstalk terms
# do by themselves.
set ::sta_crpr_mode same_transition
set results {}
set worst_paths {}
foreach terms {0 1} {
  timing_terms $terms
  dict set results $terms clock [clock_figures]
  foreach {label selection} $classes {
    set path [worst_end $selection]
    if {$path eq ""} { continue }
    set slack [get_property $path slack]
    if {[dict exists $results $terms class $label] && [lindex [dict get $results $terms class $label] 0] <= $slack} {
      continue
    }
    dict set results $terms class $label [list $slack [get_full_name [get_property $path endpoint]]]
    if {$terms == 1} { dict set worst_paths $label $path }
  }
}

# ----------------------------------------------------------------------
# Victims
# ----------------------------------------------------------------------

# On the worst path of each class with crosstalk, the stage that crosstalk
# slows most: its driver's net, the stage's delta, and the net's couplings.
proc path_pins {path} {
  lmap point [get_property $path points] { get_property $point pin }
}

proc path_arrivals {path} {
  lmap point [get_property $path points] { get_property $point arrival }
}

proc net_total_capacitance {net} {
  with_output_to_variable text [list report_net -digits 3 $net]
  if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
    error "xtalk_level.tcl: no capacitance for [get_full_name $net]"
  }
  return [expr {$high ne "" ? $high : $low}]
}

set victims {}
dict for {label path} $worst_paths {
  set pins [path_pins $path]
  set with [path_arrivals $path]
  timing_terms 0
  set through {}
  foreach pin [lrange $pins 1 end-1] { lappend through -through $pin }
  set again [lindex [find_timing_paths -path_delay $side -from [lindex $pins 0] {*}$through -to [lindex $pins end]] 0]
  set without [path_arrivals $again]
  timing_terms 1
  if {[llength $without] != [llength $with]} {
    error "xtalk_level.tcl: the path of $label changed between readings"
  }
  set best_delta -1e9
  set best_net {}
  for {set index 1} {$index < [llength $pins] - 1} {incr index} {
    set pin [lindex $pins $index]
    if {[get_property $pin direction] ne "output"} { continue }
    set delta [expr {([lindex $with [expr {$index + 1}]] - [lindex $with [expr {$index - 1}]]) \
      - ([lindex $without [expr {$index + 1}]] - [lindex $without [expr {$index - 1}]])}]
    if {$delta > $best_delta} {
      set best_delta $delta
      set best_net [get_nets -of_objects $pin]
    }
  }
  if {$best_net eq ""} { continue }
  lassign [net_couplings $best_net] net_wire net_coupled net_unnamed aggressors
  set total [net_total_capacitance $best_net]
  set share [expr {$total > 0 ? $net_coupled / $total : 0.0}]
  set names [lmap pair [lrange $aggressors 0 2] { format "%s %.2f" {*}$pair }]
  lappend victims [list $label [get_full_name $best_net] $best_delta $total $net_coupled $share [join $names {, }]]
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set out [open $report_base.rpt w]
puts $out [format "%s, mode %s, %s at %s, clk period %.0f ps" $level $mode $check [string toupper $corner] $period]
puts $out [format "couplings: %.1f fF of %.1f fF of wire capacitance (%.1f%%), %.1f fF to nets outside the design" \
  $coupled_ff $wire_ff [expr {100.0 * $coupled_ff / $wire_ff}] $unnamed_ff]
puts $out ""
puts $out [format "%-22s %9s %9s %8s  %s" class without with delta "worst endpoint with crosstalk"]
set table [open $report_base.tsv w]
set failed 0
foreach label [dict keys [dict get $results 1 class]] {
  lassign [dict get $results 1 class $label] with end
  set without -
  set delta -
  if {[dict exists $results 0 class $label]} {
    set without [lindex [dict get $results 0 class $label] 0]
    set delta [format %.1f [expr {$with - $without}]]
    set without [format %.1f $without]
  }
  puts $out [format "%-22s %9s %9.1f %8s  %s" $label $without $with $delta $end]
  puts $table [join [list $level $mode $corner $check $label $without [format %.1f $with] $delta $end] \t]
  if {$with < 0} { set failed 1 }
}
foreach label [dict keys [dict get $results 0 class]] {
  if {![dict exists $results 1 class $label]} {
    puts $out [format "%-22s timed only without crosstalk" $label]
    set failed 1
  }
}
close $table

puts $out ""
set clock_labels {"clock arrival, least" "clock arrival, mean" "clock arrival, most" "spread over tiles"}
puts $out [format "%-22s %9s %9s %8s" "clock (ps)" without with delta]
foreach label $clock_labels before [dict get $results 0 clock] after [dict get $results 1 clock] {
  if {$before eq ""} { continue }
  puts $out [format "%-22s %9.1f %9.1f %8.1f" $label $before $after [expr {$after - $before}]]
}

puts $out ""
puts $out "Victim on each class's worst path: the stage that crosstalk slows most"
puts $out [format "%-22s %-36s %7s %8s %8s %6s  %s" class net delta total_fF coupled share "largest aggressors (fF)"]
foreach victim $victims {
  lassign $victim label net delta total coupled share names
  puts $out [format "%-22s %-36s %7.1f %8.2f %8.2f %6.2f  %s" $label $net $delta $total $coupled $share $names]
}
puts $out ""
puts $out [expr {$failed ? "FAIL" : "PASS"}]
close $out
if {$failed} { exit 1 }
