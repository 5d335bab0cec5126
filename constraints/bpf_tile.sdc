# ======================================================================
# bpf_tile.sdc: tile constraints, functional and scan shift modes
# ======================================================================

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Sign-off names the mode. Synthesis and the flow leave it unset and get
# the functional clock with scan_en free, so that repair sees shift paths.
set timing_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set timing_mode $::env(SIGNOFF_MODE)
}
if {$timing_mode ni {func shift flow}} {
  error "bpf_tile.sdc: unknown mode $timing_mode"
}

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

# The speed grade's period in ps: a variable of the sign-off mode, and of
# make for synthesis and the layout, which close at the fast grade.
if {![info exists ::env(CLK_PERIOD_PS)]} {
  error "bpf_tile.sdc: CLK_PERIOD_PS, the speed grade's period in ps, is not set"
}
set clk_period $::env(CLK_PERIOD_PS)
if {$timing_mode eq "shift"} {
  set clk_period 10000
}

create_clock -name clk -period $clk_period [get_ports clk]
set setup_uncertainty 30
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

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

# The flow writes the timing views with TIMING_VIEW set, because
# write_timing_model would add the clock driver's delay to every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Each out_ pin drives a whole hop of the spine with no repeater, up to
# 250 um of M4 at 0.1894 fF/um (47.4 fF) and the next tile's in_ pin (up
# to 1.2 fF in its view).
set_load 48.6 [get_ports out_*]
set_load 5    [get_ports scan_out*]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Snapshot chain, configuration and reset
# The budgets are arrival times after the clock edge at the registers,
# the same at both speed grades (specification, section 7.2). An out_ pin
# carries its data by out_arrival; an in_, cfg_ or rst_n pin may get its
# data as late as in_arrival. The hop between neighbouring tiles keeps
# in_arrival - out_arrival = 250 ps for the spine wire and the skew
# between the tiles, and the register behind an in_ pin gets the rest of
# the period less the setup uncertainty. The uncertainty is counted once
# in a hop, at the input: the output delay gives it back, so that the
# out_ check reads the arrival against out_arrival itself.
set in_arrival  470
set out_arrival 220
set chain_inputs [get_ports {in_* cfg_* rst_n}]
set_input_delay  {*}$outside -max $in_arrival $chain_inputs
set_input_delay  {*}$outside -min 0           $chain_inputs
set_output_delay {*}$outside -max [expr {$clk_period - $setup_uncertainty - $out_arrival}] [get_ports out_*]

# The -15 ps output minimum keeps each output steady 15 ps past the edge.
# With the 10 ps hold uncertainty and the hop wire, which takes at least
# 24 ps at FF (180 um of M7), that covers the 40 ps of skew between
# tiles.
set_output_delay {*}$outside -min -15 [get_ports out_*]

# Scan
# Each scan port gets 40% of the period, which leaves the array 30% for its
# own budget and 10% for the route between the tile and its die pins.
set scan_budget [expr {0.4 * $clk_period}]
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -max $scan_budget $scan_inputs
set_input_delay  {*}$outside -min 0            $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0            [get_ports scan_out*]
