# ======================================================================
# ir_drop.tcl: static drop of the placed tile at its planned power
# ======================================================================

source flow/common/setup.tcl
open_stage 3_place

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------

# There is no workload activity yet, so one activity on every net and
# input is scaled until the tile draws the planned density over its die.
# Before the clock tree each clock gate drives a thousand flops alone and
# carries its whole branch's power in one cell, which no rail can feed, so
# a trial tree is built in this session first and not kept.
clock_tree_synthesis
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc total_power {activity} {
  global report_dir
  set_power_activity -global -activity $activity
  set_power_activity -input -activity $activity
  report_power > $report_dir/ir_drop_power.rpt
  set file [open $report_dir/ir_drop_power.rpt]
  regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} [read $file] line total
  close $file
  return $total
}

set die [$block getDieArea]
set die_area [expr {[$die dx] * [$die dy] / double($dbu * $dbu)}]
set target [expr {$power_density * $die_area * 1e-6}]

set low 0.0
set high 1.0
for {set step 0} {$step < 12} {incr step} {
  set activity [expr {($low + $high) / 2.0}]
  if {[total_power $activity] < $target} { set low $activity } else { set high $activity }
}
set power [total_power $activity]

# ----------------------------------------------------------------------
# Drop
# ----------------------------------------------------------------------

# Every M6 strap is a supply pin, so the whole top layer of the grid is
# taken as the source, as the parent feeds it.
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -source_type FULL \
    -voltage_file $report_dir/ir_drop_[string tolower $net_name].csv
}

set out [open $report_dir/ir_drop.rpt w]
puts $out [format "%-22s %.1f" die_area_um2 $die_area]
puts $out [format "%-22s %.2f" density_w_per_mm2 $power_density]
puts $out [format "%-22s %.4f" activity $activity]
puts $out [format "%-22s %.2f" power_mw [expr {$power * 1e3}]]
# Pins sit at the supply less the drop on VDD, and at the drop on VSS
foreach net_name {VDD VSS} {
  set file [open $report_dir/ir_drop_[string tolower $net_name].csv]
  gets $file
  set drop 0.0
  while {[gets $file line] >= 0} {
    set volts [lindex [split $line ,] end]
    if {$net_name == "VDD"} { set volts [expr {$supply_voltage - $volts}] }
    set drop [expr {max($drop, $volts)}]
  }
  close $file
  puts $out [format "%-22s %.3f mV, %.3f%% of %.2f V" ${net_name}_worst_drop [expr {$drop * 1e3}] \
    [expr {100.0 * $drop / $supply_voltage}] $supply_voltage]
}
close $out
