# ======================================================================
# xtalk_uncoupled.tcl: what the crosstalk terms add to each last wire
# ======================================================================

# For every data input of a register (and at the top, every input of a
# tile), the delay from its driver's output to the pin is read without
# and with the timer's crosstalk terms, beside the coupling capacitance
# of its net in the extraction with pairs. A wire whose net couples to
# nothing can gain no delay from switching neighbours, so what the terms
# add there measures the model's error, not crosstalk.

source scripts/xtalk_load.tcl

set ::sta_crpr_mode same_transition
set side [dict get {ss max ff min} $corner]
set rise [dict get {max arrival_max_rise min arrival_min_rise} $side]
set fall [dict get {max arrival_max_fall min arrival_min_fall} $side]

set pins {}
foreach pin [all_registers -data_pins] {
  if {![get_property [get_property $pin instance] is_macro]} { lappend pins $pin }
}
foreach cell [get_cells *] {
  if {![get_property $cell is_macro]} continue
  foreach pin [get_pins [get_full_name $cell]/*] {
    if {[get_property $pin direction] eq "input" && ![string match */clk [get_full_name $pin]]} { lappend pins $pin }
  }
}
if {![llength $pins]} { error "xtalk_uncoupled.tcl: no register or tile input found" }

# Each edge is taken apart: the wire's delay is the later (SS) or earlier
# (FF) of its rising and falling delays, each from the driver's same edge.
proc wire_delay {driver load} {
  global rise fall side
  set delays {}
  foreach property [list $rise $fall] {
    set at_load   [get_property $load $property]
    set at_driver [get_property $driver $property]
    if {![string is double -strict $at_load] || ![string is double -strict $at_driver]} continue
    if {abs($at_load) > 1e8 || abs($at_driver) > 1e8} continue
    lappend delays [expr {$at_load - $at_driver}]
  }
  if {![llength $delays]} { return "" }
  return [expr {$side eq "max" ? [tcl::mathfunc::max {*}$delays] : [tcl::mathfunc::min {*}$delays]}]
}

set untimed 0
foreach terms {0 1} {
  timing_terms $terms
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} continue
    set delay [wire_delay $drivers $pin]
    if {$delay eq ""} {
      if {$terms == 0} { incr untimed }
      continue
    }
    set reading($terms,[get_full_name $pin]) [list [get_full_name $net] [get_full_name $drivers] $delay]
  }
}

# ----------------------------------------------------------------------
# Table and summary by coupling
# ----------------------------------------------------------------------

set buckets {
  "no coupling"   0.0   0.0
  "under 1 fF"    1e-9  1.0
  "1 to 5 fF"     1.0   5.0
  "5 to 20 fF"    5.0   20.0
  "20 fF and more" 20.0 1e9
}
set table [open $report_base.tsv w]
puts $table "# pin\tnet\tdriver\tcoupled_fF\twire_fF\tdelay_without_ps\tdelay_with_ps\tadded_ps"
set rows 0
foreach pin $pins {
  set name [get_full_name $pin]
  if {![info exists reading(0,$name)] || ![info exists reading(1,$name)]} continue
  lassign $reading(0,$name) net driver without
  set with [lindex $reading(1,$name) 2]
  lassign [net_couplings $net] wire coupled unnamed aggressors
  set added [expr {$with - $without}]
  puts $table [format "%s\t%s\t%s\t%.3f\t%.3f\t%.1f\t%.1f\t%.1f" $name $net $driver $coupled $wire $without $with $added]
  incr rows
  foreach {label low high} $buckets {
    if {($coupled == 0.0 && $low == 0.0) || ($coupled >= $low && $coupled < $high && $low > 0.0)} {
      lappend added_by($label) $added
      lappend ratio_by($label) [expr {$wire > 0 ? $coupled / $wire : 0.0}]
      break
    }
  }
}
close $table
if {!$rows} { error "xtalk_uncoupled.tcl: no wire was timed in both readings" }

set out [open $report_base.rpt w]
puts $out [format "%s, mode %s, %s at %s, clk period %.0f ps" $level $mode [dict get {ss setup ff hold} $corner] \
  [string toupper $corner] $period]
puts $out "Last wire into each register data pin and tile input: delay that the crosstalk terms add, in ps"
puts $out [format "%d wires timed in both readings, %d without a timed edge" $rows $untimed]
puts $out ""
puts $out [format "%-16s %6s %8s %8s %8s %8s %8s" "net's coupling" wires mean max "over 10" "over 20" "share"]
foreach {label low high} $buckets {
  if {![info exists added_by($label)]} {
    puts $out [format "%-16s %6d" $label 0]
    continue
  }
  set values $added_by($label)
  set count  [llength $values]
  set mean   [expr {[tcl::mathop::+ {*}$values] / $count}]
  set most   [expr {$side eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
  set over10 [llength [lsearch -all -inline -not [lmap value $values { expr {abs($value) > 10.0} }] 0]]
  set over20 [llength [lsearch -all -inline -not [lmap value $values { expr {abs($value) > 20.0} }] 0]]
  set share  [expr {[tcl::mathop::+ {*}$ratio_by($label)] / $count}]
  puts $out [format "%-16s %6d %8.1f %8.1f %8d %8d %8.2f" $label $count $mean $most $over10 $over20 $share]
}
puts $out ""
puts $out "share: the net's coupling over its wire capacitance, mean"
close $out
puts "xtalk_uncoupled.tcl: $report_base.rpt"
