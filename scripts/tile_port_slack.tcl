# ======================================================================
# tile_port_slack.tcl: worst setup slack of each class of the tile's paths
# ======================================================================
#
# Opens the routed tile at SS with its extracted wires and the tile's SDC
# at the period of CLK_PERIOD_PS, and writes the worst setup slack of the
# paths between registers, from the in_, cfg_ and rst_n ports, and to the
# out_ ports, with the time each class takes: from the pin to the register
# for inputs (the period less the uncertainty, the input delay and the
# slack), and the arrival at the pin after the mean clock arrival for
# outputs. The SDC is read again once the wires are in, because its port
# budgets count from the mean clock arrival of the loaded tree.
#
# FLOW_PORT_STAGE   stage to open (6_final), with its SPEF
# FLOW_PORT_REPORT  report file

source flow/common/setup.tcl
source flow/common/corners.tcl

set stage $::env(FLOW_PORT_STAGE)
open_stage_corners $stage {slow} 1
read_spef $build_dir/$stage.spef
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set period      [get_property [get_clocks clk] period]
set uncertainty 30.0
set in_arrival  470.0
set out_arrival 220.0

set out [open $::env(FLOW_PORT_REPORT) w]
puts $out [format "Tile %s at SS, clk period %.0f ps, extracted wires; slack and time in ps" $stage $period]
puts $out [format "%-16s %8s %8s  %s" class slack time "worst endpoint"]
set failed 0
foreach {label selection} [list \
    "register to reg" [list -from [all_registers -clock_pins] -to [all_registers -data_pins]] \
    "in_ to register" [list -from [get_ports in_*]] \
    "cfg_ to register" [list -from [get_ports cfg_*]] \
    "rst_n to register" [list -from [get_ports rst_n]] \
    "register to out_" [list -to [get_ports out_*]]] {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$selection]
  if {[llength $paths] == 0} {
    error "tile_port_slack: no path for $label"
  }
  set path  [lindex $paths 0]
  set slack [get_property $path slack]
  switch -glob -- $label {
    "register to reg" { set time - }
    "register to out_" { set time [format %.1f [expr {$out_arrival - $slack}]] }
    default { set time [format %.1f [expr {$period - $uncertainty - $in_arrival - $slack}]] }
  }
  puts $out [format "%-16s %8.1f %8s  %s" $label $slack $time [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} { set failed 1 }
}
puts $out [expr {$failed ? "FAIL" : "PASS"}]
close $out
if {$failed} {
  error "tile_port_slack: a class of the tile's paths misses setup"
}
