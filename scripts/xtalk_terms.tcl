# ======================================================================
# xtalk_terms.tcl: crosstalk terms on last wires, with and without neighbours
# ======================================================================

set step $::env(TERMS_STEP)
if {$step ni {extract strip read}} { error "xtalk_terms.tcl: unknown step $step" }

# ----------------------------------------------------------------------
# Extraction with every coupling
# ----------------------------------------------------------------------

if {$step eq "extract"} {
  set platform_dir $::env(FLOW_PLATFORM)
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  if {$::env(XTALK_LEVEL) eq "array"} { read_lef $::env(XTALK_TILE_LEF) }
  read_db $::env(XTALK_DB)
  source $::env(FLOW_XTALK_PROCS)
  extract_every_coupling $platform_dir/rcx_patterns.rules $::env(TERMS_SPEF) \
    $::env(TERMS_TRACKS) $::env(TERMS_DEPTH)
  exit 0
}

# ----------------------------------------------------------------------
# Copy of the layout with the victims' neighbours taken away
# ----------------------------------------------------------------------

# Every routed wire goes except the victims' own and the supplies'. Clock
# nets go too, since their wires are neighbours like any other. With
# TERMS_GUIDES at 1 the same nets lose their global-route guides as well.
if {$step eq "strip"} {
  set platform_dir $::env(FLOW_PLATFORM)
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  if {$::env(XTALK_LEVEL) eq "array"} { read_lef $::env(XTALK_TILE_LEF) }
  read_db $::env(XTALK_DB)
  set block [ord::get_db_block]

  set victims [dict create]
  set file [open $::env(TERMS_VICTIMS)]
  foreach name [split [string trim [read $file]] \n] {
    if {[$block findNet $name] eq "NULL"} { error "xtalk_terms.tcl: no net $name in the layout" }
    dict set victims $name 1
  }
  close $file
  if {![dict size $victims]} { error "xtalk_terms.tcl: no victim nets in $::env(TERMS_VICTIMS)" }

  set kept 0
  set removed 0
  set guides 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[dict exists $victims [$net getName]]} {
      incr kept
      continue
    }
    odb::dbWire_destroy $wire
    incr removed
    if {$::env(TERMS_GUIDES)} {
      incr guides [llength [$net getGuides]]
      $net clearGuides
    }
  }
  if {$kept != [dict size $victims]} {
    error "xtalk_terms.tcl: [expr {[dict size $victims] - $kept}] victim nets have no routed wire"
  }
  puts "xtalk_terms.tcl: kept the wires of $kept victim nets, removed those of $removed other nets\
    and $guides guides"
  write_db $::env(TERMS_DB_OUT)
  exit 0
}

# ----------------------------------------------------------------------
# Readings
# ----------------------------------------------------------------------

source scripts/xtalk_load.tcl

set ::sta_crpr_mode same_transition
set rise [dict get {max arrival_max_rise min arrival_min_rise} $side]
set fall [dict get {max arrival_max_fall min arrival_min_fall} $side]
set out_base $::env(TERMS_OUT)

# Routed nets and guides that the timer can take neighbours from
set routed 0
set guided 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} { incr routed }
  if {[llength [$net getGuides]]} { incr guided }
}

# Data pins of registers and inputs of tiles, as make xtalk-uncoupled
# selects them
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
if {![llength $pins]} { error "xtalk_terms.tcl: no register or tile input found" }

proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e8}
}

proc wire_delay {driver load} {
  global rise fall side
  set delays {}
  foreach property [list $rise $fall] {
    set at_load   [get_property $load $property]
    set at_driver [get_property $driver $property]
    if {![timed $at_load] || ![timed $at_driver]} continue
    lappend delays [expr {$at_load - $at_driver}]
  }
  if {![llength $delays]} { return "" }
  return [expr {$side eq "max" ? [tcl::mathfunc::max {*}$delays] : [tcl::mathfunc::min {*}$delays]}]
}

proc net_total_capacitance {net} {
  with_output_to_variable text [list report_net -digits 4 $net]
  if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
    error "xtalk_terms.tcl: no capacitance for [get_full_name $net]"
  }
  return [expr {$high ne "" ? $high : $low}]
}

# Each input of the driving cell with its late slew and arrival, for the
# drive resistance at the slew that the timer uses
proc driver_inputs {driver} {
  global input_cache
  set instance [get_property $driver instance]
  set key [get_full_name $instance]
  if {[info exists input_cache($key)]} { return $input_cache($key) }
  set inputs {}
  set candidates [get_pins -of_objects $instance -filter "direction == input"]
  # A tile's outputs are timed from its clock alone
  if {[get_property $instance is_macro]} {
    set clocks {}
    foreach pin $candidates {
      if {[get_property $pin lib_pin_name] eq "clk"} { lappend clocks $pin }
    }
    set candidates $clocks
  }
  foreach pin $candidates {
    set slews {}
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {[timed $value]} { lappend slews $value }
    }
    set arrivals {}
    foreach property {arrival_max_rise arrival_max_fall} {
      set value [get_property $pin $property]
      if {[timed $value]} { lappend arrivals $value }
    }
    if {![llength $slews] || ![llength $arrivals]} continue
    lappend inputs [format "%s:%.2f:%.2f" [get_property $pin lib_pin_name] \
      [tcl::mathfunc::max {*}$slews] [tcl::mathfunc::max {*}$arrivals]]
  }
  set input_cache($key) [join $inputs ,]
  return $input_cache($key)
}

proc net_driver {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 1} { return $drivers }
  return ""
}

proc clock_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set value [get_property $pin arrival_max_rise]
    if {[timed $value]} { lappend arrivals $value }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Both readings; each net's switching window at its driver is kept for
# the named wires' neighbours
set untimed 0
set nets [get_nets *]
foreach terms {0 1} {
  timing_terms $terms
  set clock($terms) [clock_mean]
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set delay [wire_delay $driver $pin]
    if {$delay eq ""} {
      if {$terms == 0} { incr untimed }
      continue
    }
    set name [get_full_name $pin]
    set reading($terms,$name) $delay
    if {$terms == 0} {
      set where($name) [list $net $driver [driver_inputs $driver]]
    }
  }
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set values {}
    foreach property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall} {
      set value [get_property $driver $property]
      lappend values [expr {[timed $value] ? [format %.1f $value] : "-"}]
    }
    set window($terms,[get_full_name $net]) $values
  }
}

# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

set table [open $out_base.tsv w]
puts $table [join {# pin net driver driver_cell driver_pin load_kind coupled_fF wire_fF total_fF \
  without_ps with_ps added_ps driver_inputs} \t]
set rows 0
set victims {}
foreach pin $pins {
  set name [get_full_name $pin]
  if {![info exists reading(0,$name)] || ![info exists reading(1,$name)]} continue
  lassign $where($name) net driver inputs
  lassign [net_couplings $net] wire coupled unnamed aggressors
  set instance [get_property $driver instance]
  set kind [expr {[get_property [get_property $pin instance] is_macro] ? "tile" : "register"}]
  set without $reading(0,$name)
  set with $reading(1,$name)
  puts $table [join [list $name [get_full_name $net] [get_full_name $driver] [get_property $instance ref_name] \
    [get_property $driver lib_pin_name] $kind [format %.4f $coupled] [format %.4f $wire] \
    [format %.4f [net_total_capacitance $net]] [format %.2f $without] [format %.2f $with] \
    [format %.2f [expr {$with - $without}]] $inputs] \t]
  incr rows
  if {$coupled == 0.0} { lappend victims [get_full_name $net] }
}
close $table
if {!$rows} { error "xtalk_terms.tcl: no wire was timed in both readings" }

set file [open $out_base.victims w]
puts $file [join [lsort -unique $victims] \n]
close $file

set file [open $out_base.windows.tsv w]
puts $file [join {# net min_rise min_fall max_rise max_fall terms} \t]
foreach net $nets {
  set name [get_full_name $net]
  foreach terms {0 1} {
    if {[info exists window($terms,$name)]} {
      puts $file [join [concat [list $name] $window($terms,$name) $terms] \t]
    }
  }
}
close $file

set file [open $out_base.txt w]
puts $file [format "%s, mode %s, %s at %s, clk period %.0f ps, %s" $level $mode $check [string toupper $corner] \
  $period [file tail $database]]
puts $file [format "routed nets %d, with guides %d" $routed $guided]
puts $file [format "wires timed in both readings %d, without a timed edge %d" $rows $untimed]
puts $file [format "uncoupled nets %d" [llength [lsort -unique $victims]]]
puts $file [format "clock arrival at registers, mean, without %.2f with %.2f ps" $clock(0) $clock(1)]
close $file
puts "xtalk_terms.tcl: $out_base.tsv"
