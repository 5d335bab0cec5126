# ======================================================================
# correlation_hold.tcl: one hold path read by either timer
# ======================================================================

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

set timer    $::env(CORR_TIMER)
set spef     $::env(CORR_SPEF)
set out_dir  $::env(CORR_OUT)
set start    $::env(CORR_FROM)
set end      $::env(CORR_TO)

if {$timer ni {open layout}} {
  error "correlation_hold.tcl: unknown timer $timer"
}
if {$spef ne "extract" && ![file readable $spef]} {
  error "correlation_hold.tcl: missing $spef"
}
file mkdir $out_dir

# ----------------------------------------------------------------------
# Open timer, as xtalk_bound.tcl loads sign-off's layout
# ----------------------------------------------------------------------

if {$timer eq "open"} {
  set platform_dir $::env(FLOW_PLATFORM)
  set lib_dir      $::env(CORR_LIB_DIR)
  suppress_message STA 1212
  set replaced 0
  foreach flavor {R L SL} {
    foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set stem asap7sc7p5t_${family}_${flavor}VT_FF_nldm_$release
      set file [lindex [glob $platform_dir/lib/NLDM/$stem.lib $platform_dir/lib/NLDM/$stem.lib.gz] 0]
      set copies [glob -nocomplain $lib_dir/$stem.lib $lib_dir/$stem.lib.gz]
      if {[llength $copies]} {
        set file [lindex $copies 0]
        incr replaced
      }
      read_liberty $file
    }
  }
  if {!$replaced} {
    error "correlation_hold.tcl: $lib_dir holds none of the kit's FF files"
  }
  read_liberty $::env(CORR_TILE_LIB)
  read_db $::env(CORR_ODB)
  read_spef $spef

  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $::env(CORR_MODE)
  read_sdc $::env(CORR_SDC)
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  read_spef $spef
  set scenes {}
  set scene  {}
}

# ----------------------------------------------------------------------
# Layout tool, as the repair against the bound opened the routed top
# ----------------------------------------------------------------------

# The stage opens from FLOW_BUILD, which holds a link to the routed
# database, so that nothing is written beside the original.
if {$timer eq "layout"} {
  source flow/common/setup.tcl
  source flow/array/corners.tcl
  source $::env(FLOW_XTALK_PROCS)
  open_array_stage 5_3_eco 1

  if {$spef eq "extract"} {
    set pairs $out_dir/pairs.spef
    extract_coupled $platform_dir/rcx_patterns.rules $pairs
    set spef $out_dir/pairs_x0.spef
    exec python3 scripts/spef_coupling.py --remove $pairs $spef
  }
  read_spef -corner fast $spef
  set scenes [list -scenes fast]
  set scene  [list -scene fast]
}

# Input delay of the start counted from another register's clock pin, to
# take the other timer's choice of the mean arrival's reference
if {[info exists ::env(CORR_REFERENCE)]} {
  set reference [get_pins $::env(CORR_REFERENCE)]
  if {![llength $reference]} {
    error "correlation_hold.tcl: no pin $::env(CORR_REFERENCE)"
  }
  set_input_delay -clock clk -reference_pin $reference -min 0 [get_ports $start]
}

# ----------------------------------------------------------------------
# Path and its nets
# ----------------------------------------------------------------------

set from_pins [get_ports $start]
set to_pins   [get_pins $end]
if {![llength $from_pins] || ![llength $to_pins]} {
  error "correlation_hold.tcl: no path ends $start and $end"
}

set report $out_dir/path.rpt
report_checks -path_delay min -from $from_pins -to $to_pins {*}$scenes -format full_clock_expanded \
  -fields {slew capacitance input_pin net} -digits 3 > $report

set paths [find_timing_paths -path_delay min -from $from_pins -to $to_pins {*}$scenes]
if {![llength $paths]} {
  error "correlation_hold.tcl: no hold path from $start to $end"
}
set path [lindex $paths 0]
set slack [get_property $path slack]

# Nets of the launch clock, data and capture clock paths, each once,
# taken from the report because the open timer's path points give no pin
set nets {}
set channel [open $report r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s+(\S+) \(net\)$} $line -> name] && $name ni $nets} {
    lappend nets $name
  }
}
close $channel
if {![llength $nets]} {
  error "correlation_hold.tcl: no net in $report"
}
set list [open $out_dir/nets.txt w]
puts $list [join $nets \n]
close $list
file delete $out_dir/nets.rpt
foreach name $nets {
  report_net -digits 4 {*}$scene $name >> $out_dir/nets.rpt
}

# Reference pin of the input delays, where the open timer records it
if {[array exists ::clock_arrival::chosen]} {
  set chosen [open $out_dir/reference.txt w]
  foreach key [array names ::clock_arrival::chosen] { puts $chosen $key }
  close $chosen
}

# Every hold endpoint within 60 ps, for the spread of the gap between readings
set ends [open $out_dir/ends.tsv w]
puts $ends "# slack_ps\tstart\tend"
foreach end_path [find_timing_paths -path_delay min {*}$scenes -group_path_count 1000000 -endpoint_path_count 1 \
                    -slack_max 60 -sort_by_slack] {
  puts $ends [format "%.2f\t%s\t%s" [get_property $end_path slack] \
    [get_full_name [get_property $end_path startpoint]] [get_full_name [get_property $end_path endpoint]]]
}
close $ends

puts [format "correlation_hold.tcl: %s timer, %s to %s, hold slack %.2f ps, %s" \
  $timer $start $end $slack $spef]
