# ======================================================================
# glitch_slews.tcl: fastest edge of every net at one corner
# ======================================================================

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

set level        $::env(GLITCH_LEVEL)
set corner       $::env(GLITCH_CORNER)
set platform_dir $::env(FLOW_PLATFORM)
set netlist      $::env(GLITCH_NETLIST)
set spef         $::env(GLITCH_SPEF)
set out          $::env(GLITCH_SLEWS)
set sdc          constraints/bpf_$level.sdc

if {$level ni {array tile}} {
  error "glitch_slews.tcl: unknown level $level"
}
if {$corner ni {ss tt ff}} {
  error "glitch_slews.tcl: unknown corner $corner"
}
set inputs [list $netlist $spef $sdc]
if {$level eq "array"} {
  set tile_lib $::env(GLITCH_TILE_LIB)
  lappend inputs $tile_lib
}
foreach file $inputs {
  if {![file readable $file]} {
    error "glitch_slews.tcl: missing $file"
  }
}

# ----------------------------------------------------------------------
# Libraries, netlist and parasitics
# ----------------------------------------------------------------------

set corner_tag [string toupper $corner]
foreach flavor {R L SL} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set stem asap7sc7p5t_${family}_${flavor}VT_${corner_tag}_nldm_$release
    set found [glob -nocomplain $platform_dir/lib/NLDM/$stem.lib $platform_dir/lib/NLDM/$stem.lib.gz]
    if {[llength $found] == 0} {
      error "glitch_slews.tcl: no $stem in $platform_dir/lib/NLDM"
    }
    read_liberty [lindex $found 0]
  }
}
if {$level eq "array"} {
  read_liberty $tile_lib
}
read_verilog $netlist
link_design bpf_$level

# The flow's mode leaves scan_en free, so that its nets get edges too.
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
read_spef $spef

# A net without parasitics would give a bare pin's edge, faster than the
# wire allows but not the one that couples.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "glitch_slews.tcl: unparsed annotation report '$annotation'"
}
puts "glitch_slews.tcl: $bare drivers without parasitics, $partial with some loads without"

# ----------------------------------------------------------------------
# Slews
# ----------------------------------------------------------------------

# Each net's smallest rise and fall slew over its pins and ports, in ps,
# from the early analysis. A net with no timed edge is written with "-".
set channel [open $out w]
puts $channel "# corner $corner, level $level, spef $spef"
puts $channel "# net\trise_ps\tfall_ps\tpins"
set timed 0
set untimed 0
foreach net [get_nets *] {
  set rise {}
  set fall {}
  set pins [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]
  foreach pin $pins {
    foreach {property list} {slew_min_rise rise slew_min_fall fall} {
      set value [get_property $pin $property]
      if {$value ne "" && $value > 0} { lappend $list $value }
    }
  }
  if {[llength $rise] && [llength $fall]} {
    puts $channel [format "%s\t%.3f\t%.3f\t%d" [get_full_name $net] \
      [tcl::mathfunc::min {*}$rise] [tcl::mathfunc::min {*}$fall] [llength $pins]]
    incr timed
  } else {
    puts $channel [format "%s\t-\t-\t%d" [get_full_name $net] [llength $pins]]
    incr untimed
  }
}
close $channel
puts "glitch_slews.tcl: $timed nets with edges, $untimed without, in $out"
