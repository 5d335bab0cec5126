# ======================================================================
# ir_drop.tcl: static drop of the top grid fed at the bumps
# ======================================================================

source flow/common/setup.tcl

# Behind the clock tree by default, because before it each clock gate
# drives its whole branch alone and carries that power in one cell.
set stage 4_cts
if {[info exists ::env(FLOW_STAGE)]} {
  set stage $::env(FLOW_STAGE)
}
read_liberty $::env(FLOW_TILE_LIB)
open_stage $stage

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# The platform gives M8 and M9 no resistance. These are sign-off's values.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# ----------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------

# Each tile draws the workload's power from its sign-off run, until the
# top's own power figures exist.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} { continue }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$tile_power_mw * 1e-3}]
}
set tile_power [expr {$tile_power_mw * 1e-3}]

set_power_activity -global -activity 0.5
set_power_activity -input -activity 0.5
report_power > $report_dir/ir_drop_power.rpt
set file [open $report_dir/ir_drop_power.rpt]
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} [read $file] line top_power
close $file

# ----------------------------------------------------------------------
# Drop
# ----------------------------------------------------------------------

foreach net_name {VDD VSS} {
  set lower [string tolower $net_name]
  analyze_power_grid -net $net_name -vsrc $build_dir/bumps_$lower.vsrc \
    -voltage_file $report_dir/ir_drop_$lower.csv -enable_em
}

set die [$block getDieArea]
set out [open $report_dir/ir_drop.rpt w]
puts $out [format "%-24s %s" stage $stage]
puts $out [format "%-24s %.2f" tile_power_mw [expr {$tile_power * 1e3}]]
puts $out [format "%-24s %.2f" top_cells_power_mw [expr {$top_power * 1e3}]]
puts $out [format "%-24s %.2f" total_power_mw [expr {(8 * $tile_power + $top_power) * 1e3}]]

# Worst drop over the pins of each net, and under the tile rows alone
foreach net_name {VDD VSS} {
  set file [open $report_dir/ir_drop_[string tolower $net_name].csv]
  gets $file
  set drop 0.0
  set place {}
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    if {$net_name == "VDD"} { set volts [expr {$supply_voltage - $volts}] }
    if {$volts > $drop} {
      set drop $volts
      set place [lrange $fields end-3 end-1]
    }
  }
  close $file
  puts $out [format "%-24s %.3f mV, %.3f%% of %.2f V, at %s" ${net_name}_worst_drop [expr {$drop * 1e3}] \
    [expr {100.0 * $drop / $supply_voltage}] $supply_voltage $place]
}
puts $out [format "%-24s %.2f%%" share_limit $ir_share_pct]
close $out
