# ======================================================================
# bpf_array.sdc: array constraints, functional and scan shift modes
# ======================================================================

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Sign-off names the mode. Synthesis and the flow leave it unset and get
# the functional clocks with scan_en free, so that repair sees shift paths.
set timing_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set timing_mode $::env(SIGNOFF_MODE)
}
if {$timing_mode ni {func shift flow}} {
  error "bpf_array.sdc: unknown mode $timing_mode"
}

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# The speed grade's period in ps: a variable of the sign-off mode, and of
# make for synthesis and the layout, which close at the fast grade.
if {![info exists ::env(CLK_PERIOD_PS)]} {
  error "bpf_array.sdc: CLK_PERIOD_PS, the speed grade's period in ps, is not set"
}
set clk_period  $::env(CLK_PERIOD_PS)
set pclk_period 10000
if {$timing_mode eq "shift"} {
  set clk_period 10000
}

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  10 [get_clocks {clk pclk}]

# ----------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------

if {$timing_mode eq "func"} {
  # Functional mode never shifts
  set_case_analysis 0 [get_ports scan_en]
}
if {$timing_mode eq "shift"} {
  # Shift mode holds every chain shifting
  set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Ingress and egress
set_input_delay  {*}$clk_outside -max 425 [get_ports in_*]
set_input_delay  {*}$clk_outside -min 0   [get_ports in_*]
set_output_delay {*}$clk_outside -max 375 [get_ports out_*]
set_output_delay {*}$clk_outside -min 0   [get_ports out_*]

# APB
set apb_inputs  [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay  {*}$pclk_outside -max 5000 $apb_inputs
set_input_delay  {*}$pclk_outside -min 0    $apb_inputs
set_output_delay {*}$pclk_outside -max 5000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0    $apb_outputs

# Scan
# The last chain holds the pclk flops and every other chain is on clk.
# Chain ports get 30% of their clock's period, and the tile 10% more for
# the route to its pins. scan_en gets 10%, the rest going to its tree.
set last_chain [expr {[llength [get_ports scan_in*]] - 1}]
set clk_scan_in   {}
set clk_scan_out  {}
for {set chain 0} {$chain < $last_chain} {incr chain} {
  lappend clk_scan_in  "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_scan_budget  [expr {0.3 * $clk_period}]
set pclk_scan_budget [expr {0.3 * $pclk_period}]

set_input_delay  {*}$clk_outside -max $clk_scan_budget [get_ports $clk_scan_in]
set_input_delay  {*}$clk_outside -min 0                [get_ports $clk_scan_in]
set_output_delay {*}$clk_outside -max $clk_scan_budget [get_ports $clk_scan_out]
set_output_delay {*}$clk_outside -min 0                [get_ports $clk_scan_out]

set_input_delay  {*}$pclk_outside -max $pclk_scan_budget [get_ports "scan_in\[$last_chain\]"]
set_input_delay  {*}$pclk_outside -min 0                 [get_ports "scan_in\[$last_chain\]"]
set_output_delay {*}$pclk_outside -max $pclk_scan_budget [get_ports "scan_out\[$last_chain\]"]
set_output_delay {*}$pclk_outside -min 0                 [get_ports "scan_out\[$last_chain\]"]

set_input_delay {*}$clk_outside -max [expr {0.1 * $clk_period}] [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0                           [get_ports scan_en]

# scan_en changes only between shift bursts, which run at the 100 MHz
# shift clock, and shift mode times it at that period. The flow leaves it
# free at the functional clock so that shift paths get hold repair, and
# bounds its setup by the shift period, or repair would build the whole
# enable tree at the functional period.
if {$timing_mode eq "flow"} {
  set shift_period 10000
  set_max_delay $shift_period -from [get_ports scan_en]
}

# ----------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------

# clk and pclk are unrelated. Every path between them passes cfg_sync's
# or reset_sync's synchronizers, or carries data that a synchronized
# request qualifies. One period of the faster clock keeps that data ahead
# of the request, and the synchronizers need no hold check.
set crossing_bound [expr {min($clk_period, $pclk_period)}]

# Bound on clk to pclk crossings, counted without the trees
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Bound on pclk to clk crossings, counted without the trees
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# rst_n and presetn feed only reset synchronizers, in both domains. The
# bound lets a synchronizer catch a release at most one edge late.
set async_resets [get_ports {rst_n presetn}]

# Bound on the asynchronous reset inputs
set_max_delay $crossing_bound -ignore_clock_latency -from $async_resets
# No hold check on asynchronous reset inputs
set_false_path -hold -from $async_resets
