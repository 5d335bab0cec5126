# ======================================================================
# synth.tcl: gatesyn synthesis of one level at the slow corner
# ======================================================================

# Usage: gatesyn tools/synth.tcl TOP RESULT_DIR SOURCE...
# SYNTH_BLACKBOX, SYNTH_VT and SYNTH_THREADS come from tools.mk.

lassign $argv top result_dir
set sources [lrange $argv 2 end]
file mkdir $result_dir

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7

# Slow corner, every threshold flavour of SYNTH_VT
foreach vt $::env(SYNTH_VT) {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# Paths between registers are built 5% longer than the SDC's derates make
# them, as room for what placement and routing lose to the estimate.
set_layout_estimate -figures {derate 0.05}

# Flip-flops without a scan twin (DFFHQx4, DFFLQx4, DFFASRHQNx1) are
# barred, since the flow swaps every flip-flop for its SDFH twin. Scan
# flops come from the flow, and clock gates only from the RTL.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* DHL* DLL*
  DFFHQx4* DFFLQ* DFFASRHQN*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set read_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOX) {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options $sources

# Registers keep their names and are never merged, so that sign-off can
# pair them with the RTL and each copy of a spine register keeps its place.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

read_sdc -read_dir /opt/signoff constraints/$top.sdc

# An SDC line that fails is only a warning here, so a missing clock period
# (CLK_PERIOD_PS) would leave the design untimed: stop instead.
if {[llength [all_clocks]] == 0} {
  error "synth.tcl: constraints/$top.sdc created no clock; is CLK_PERIOD_PS set?"
}

# After the tree the port budgets count from the registers' mean clock
# arrival (at_mean_arrival), so the estimated tree must not shift them.
set_clock_latency 0 [all_clocks]

# A clock gate whose enable is constant would otherwise be removed. The
# clock_gate wrapper names its cell u_icg.
set_dont_touch [get_cells -hierarchical *.u_icg]

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

synthesize -stages $result_dir/stages -removed $result_dir/synth_removed.txt

write_netlist $result_dir/1_synth.v
file copy -force constraints/$top.sdc $result_dir/1_synth.sdc

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

report_results    > $result_dir/synth_results.txt
report_estimate   > $result_dir/synth_estimate.txt
report_cell_usage > $result_dir/synth_cells.txt
report_checks -path_count 4 > $result_dir/synth_paths.txt
write_register_record $result_dir/synth_registers.tsv

# Counts for the run records
set count [dict create cells 0 buffers 0 inverters 0 ties 0 flops 0 clock_gates 0 blocks 0 slvt 0]
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $master]} {
    dict incr count blocks
    continue
  }
  dict incr count cells
  set area [expr {$area + [get_property $cell area]}]
  if {[string match *_SL $master]} {
    dict incr count slvt
  }
  if {[get_property $cell is_buffer]} {
    dict incr count buffers
  } elseif {[get_property $cell is_inverter]} {
    dict incr count inverters
  } elseif {[string match TIE* $master]} {
    dict incr count ties
  } elseif {[string match DFF* $master]} {
    dict incr count flops
  } elseif {[string match ICG* $master]} {
    dict incr count clock_gates
  }
}

set summary [open $result_dir/synth_summary.txt w]
dict for {name value} $count {
  puts $summary [format "%-16s %10d" $name $value]
}
puts $summary [format "%-16s %10d" logic_cells [expr {[dict get $count cells] - [dict get $count buffers] - [dict get $count ties]}]]
puts $summary [format "%-16s %10.1f" area_um2 $area]
puts $summary [format "%-16s %10.2f" slvt_percent [expr {100.0 * [dict get $count slvt] / max(1, [dict get $count cells])}]]
puts $summary [format "%-16s %10.1f" worst_slack_ps [worst_slack -max]]
close $summary
