# ======================================================================
# flat_timing.tcl: both levels timed flat, hops against tile budgets
# ======================================================================

set mode         $::env(FLAT_MODE)
set corner       $::env(FLAT_CORNER)
set platform_dir $::env(FLOW_PLATFORM)
set top_netlist  $::env(FLAT_TOP_NETLIST)
set top_spef     $::env(FLAT_TOP_SPEF)
set top_source   $::env(FLAT_TOP_SOURCE)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spefs   $::env(FLAT_TILE_SPEFS)
set report_dir   $::env(FLAT_REPORT_DIR)
set top_sdc      constraints/bpf_array.sdc

set tiles        8
# The tile's port budgets as arrival times after the clock edge at its
# registers, the same at both speed grades (constraints of the tile)
set tile_in_arrival  470
set tile_out_arrival 220

if {$mode ni {func shift}} {
  error "flat_timing.tcl: unknown mode $mode"
}
if {$corner ni {ss ff}} {
  error "flat_timing.tcl: unknown corner $corner"
}
if {[llength $tile_spefs] != $tiles} {
  error "flat_timing.tcl: [llength $tile_spefs] tile SPEF files given for $tiles copies"
}
foreach file [list $top_netlist $top_spef $tile_netlist $top_sdc {*}$tile_spefs] {
  if {![file readable $file]} {
    error "flat_timing.tcl: missing $file"
  }
}
file mkdir $report_dir

# ----------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------

# Files are named in full, because a glob would also read the kit's FAKE
# flop views and, at FF, a later SIMPLE release beside the one in use.
set corner_tag [string toupper $corner]
foreach flavor {R L SL} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set stem $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavor}VT_${corner_tag}_nldm_$release
    read_liberty [lindex [glob $stem.lib $stem.lib.gz] 0]
  }
}

# No LEF is read, so the tiles link as their netlists and fillers, taps
# and decaps become empty boxes.
read_verilog $tile_netlist
read_verilog $top_netlist
link_design bpf_array

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# For the crosstalk analysis (FLAT_TERMS set) the files must hold their
# couplings, which are kept for the reports.
set terms [expr {[info exists ::env(FLAT_TERMS)] ? $::env(FLAT_TERMS) : ""}]
if {$terms ne ""} {
  source $::env(FLOW_XTALK_PROCS)
  read_coupled $top_spef
  for {set tile 0} {$tile < $tiles} {incr tile} {
    read_coupled [lindex $tile_spefs $tile] -path "g_tile\\\[$tile\\\].u_tile"
  }
  lassign [coupling_sums] wire_ff coupled_ff unnamed_ff
  if {$coupled_ff <= 0.0} {
    error "flat_timing.tcl: the SPEF files hold no coupling capacitance"
  }
} else {
  read_spef $top_spef
  for {set tile 0} {$tile < $tiles} {incr tile} {
    read_spef -path "g_tile\\\[$tile\\\].u_tile" [lindex $tile_spefs $tile]
  }
}

# A driver without parasitics fails the run unless its net has no load,
# as on unstitched scan inputs and dangling repair buffers.
with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
set unloaded {}
set missing  {}
set partial  0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line]} continue
  if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} continue
  if {[regexp {^\s*$} $line]} continue
  if {![regexp {^ (\S+)$} $line -> name]} {
    error "flat_timing.tcl: unparsed annotation line '$line'"
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  set net   [get_nets -quiet -of_objects $pin]
  set loads {}
  if {$net ne ""} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  }
  if {[llength $loads]} {
    lappend missing $name
  } else {
    lappend unloaded $name
  }
}

# A net inside a tile copy takes the top's parasitics alone where its
# own SPEF lacks it, and the annotation count above does not see that.
# Every tile net with a port or two leaf pins must therefore be named in
# each copy's SPEF.
proc spef_net_names {file} {
  set channel [open $file r]
  set map   {}
  set names {}
  set in_map 0
  while {[gets $channel line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set name [lindex [split $line] 1]
      if {[dict exists $map $name]} { set name [dict get $map $name] }
      dict set names [string map {\\ {}} $name] 1
    } elseif {$line eq "*NAME_MAP"} {
      set in_map 1
    } elseif {$in_map && [regexp {^(\*\d+) (\S+)$} $line -> key name]} {
      dict set map $key $name
    } elseif {[string match {\**} $line]} {
      set in_map 0
    }
  }
  close $channel
  return $names
}

set prefix "g_tile\[0\].u_tile/"
set tile_nets {}
foreach net [get_nets "g_tile\\\[0\\\].u_tile/*"] {
  set name  [string range [get_full_name $net] [string length $prefix] end]
  set count [llength [get_pins -quiet -of_objects $net]]
  if {$count > 1 || ($count == 1 && [llength [get_pins -quiet "g_tile\\\[0\\\].u_tile/$name"]])} {
    lappend tile_nets [string map {\\ {}} $name]
  }
}

set spef_missing {}
for {set tile 0} {$tile < $tiles} {incr tile} {
  set file [lindex $tile_spefs $tile]
  if {![info exists spef_names($file)]} {
    set spef_names($file) [spef_net_names $file]
  }
  set absent [lmap name $tile_nets {
    if {[dict exists $spef_names($file) $name]} continue
    set name
  }]
  if {[llength $absent]} {
    dict set spef_missing $tile $absent
  }
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Only the top's SDC is read, because the tile's port budgets do not apply
# inside the flat design. Its port budgets count from the mean clock
# arrival of the top's own registers, as at sign-off, where the tiles are
# blocks, so all_registers leaves out the tile copies while it is read.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
rename all_registers flat_all_registers
proc all_registers {args} {
  lmap object [flat_all_registers {*}$args] {
    if {[string match {g_tile\[*} [get_full_name $object]]} continue
    set object
  }
}
read_sdc $top_sdc
rename all_registers {}
rename flat_all_registers all_registers
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]

# Crosstalk terms on (1) or off (0), clock reconvergence credit on equal
# transitions in both readings
if {$terms ne ""} {
  set ::sta_crpr_mode same_transition
  set ::flow_crosstalk_terms $terms
  source $::env(FLOW_TIMING_TERMS)
}

# ----------------------------------------------------------------------
# Report parsing
# ----------------------------------------------------------------------

# A path report becomes a list of dicts (start, end, group, slack, points),
# and any line that matches none of the known forms stops the run.
proc parse_paths {text} {
  set paths {}
  set path {}
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> name]} {
      if {[dict size $path]} { lappend paths $path }
      set path [dict create start $name end {} group {} slack {} points {}]
    } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
      dict set path end $name
    } elseif {[regexp {^Path Group: (.+)$} $line -> group]} {
      dict set path group $group
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
      dict set path slack $slack
    } elseif {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+) \((\S+)\)$} $line -> time pin cell]} {
      if {$cell ni {in out}} {
        dict lappend path points [list $pin $time]
      }
    } elseif {[regexp {^\s*-?[0-9.]+\s+[\^v]\s+\S+ \(\S+\)$} $line]} {
    } elseif {[regexp {^\s*-?[0-9.]+\s+-?[0-9.]+\s+([\^v]\s+)?[a-z][a-z_ ]*( \([a-z]+( edge)?\))?$} $line]} {
    } elseif {[regexp {^\s*-?[0-9.]+\s+data (arrival|required) time$} $line]} {
    } elseif {[regexp {^Path Type: (max|min)$} $line]} {
    } elseif {[regexp {^\s+\((rising|falling) edge-triggered flip-flop clocked by \S+\)$} $line]} {
    } elseif {[regexp {^\s+\((rising|falling) clock gating-check end-point clocked by \S+\)$} $line]} {
    } elseif {[regexp {^\s+\((input|output) port clocked by \S+\)$} $line]} {
    } elseif {[regexp {^\s*Delay\s+Time\s+Description$} $line]} {
    } elseif {[regexp {^-+$|^\s*$|^No paths found\.$} $line]} {
    } else {
      error "flat_timing.tcl: unparsed report line '$line'"
    }
  }
  if {[dict size $path]} { lappend paths $path }
  foreach path $paths {
    if {[dict get $path slack] eq ""} {
      error "flat_timing.tcl: no slack read for the path from [dict get $path start]"
    }
  }
  return $paths
}

proc worst_path {args} {
  with_output_to_variable text [list report_checks -digits 1 {*}$args]
  set worst {}
  foreach path [parse_paths $text] {
    if {$worst eq "" || [dict get $path slack] < [dict get $worst slack]} {
      set worst $path
    }
  }
  return [list $worst $text]
}

# ----------------------------------------------------------------------
# Worst paths overall
# ----------------------------------------------------------------------

set summary [open $report_dir/flat_timing.rpt w]
puts $summary [format "mode %s, corner %s, clk period %.0f ps" $mode $corner_tag $period]
puts $summary "top parasitics: $top_source"
if {$terms ne ""} {
  puts $summary [format "crosstalk terms %s; couplings %.1f fF of %.1f fF of wire, %.1f fF to nets outside the design" \
    [expr {$terms ? "on" : "off"}] $coupled_ff $wire_ff $unnamed_ff]
}
puts $summary "cells: [llength [get_cells -hier *]]"
puts $summary "drivers without parasitics and without load: [llength $unloaded] ([join $unloaded {, }])"
puts $summary "drivers without parasitics: [llength $missing]"
puts $summary "drivers with partial parasitics: $partial"
puts $summary "tile nets checked in each copy's SPEF: [llength $tile_nets], copies with nets missing: [dict size $spef_missing]"
puts $summary ""

set failures {}
if {[llength $missing]} {
  lappend failures "[llength $missing] driven nets without parasitics ([join [lrange $missing 0 9] {, }])"
}
if {$partial} {
  lappend failures "$partial drivers with partial parasitics"
}
dict for {tile absent} $spef_missing {
  lappend failures "tile $tile: [llength $absent] nets missing from [lindex $tile_spefs $tile] ([join [lrange $absent 0 9] {, }])"
}

foreach {side check} {max setup min hold} {
  lassign [worst_path -path_delay $side -group_path_count 1] path text
  set file [open $report_dir/worst_$check.rpt w]
  puts $file $text
  close $file
  puts $summary [format "worst %-5s %8.1f ps  %s -> %s (%s)" $check [dict get $path slack] \
    [dict get $path start] [dict get $path end] [dict get $path group]]
  if {[dict get $path slack] < 0} {
    lappend failures "worst $check slack [dict get $path slack] ps"
  }
}
puts $summary ""

# ----------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------

# Each register belongs to a tile copy or to one of the top's modules.
proc group_of {name} {
  if {[regexp {^g_tile\[(\d+)\]\.u_tile/} $name -> tile]} { return tile$tile }
  if {[regexp {^(u_[a-z_]+)\.} $name -> module]} { return $module }
  return other
}

set groups     {}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  set cell  [$pin instance]
  set group [group_of [get_full_name $cell]]
  dict lappend groups $group $cell
  dict lappend clock_pins $group $pin
}

# Mean late clock arrival at each tile's registers, from which the tile's
# own port budgets count
set latency {}
for {set tile 0} {$tile < $tiles} {incr tile} {
  set arrivals [lmap pin [dict get $clock_pins tile$tile] { get_property $pin arrival_max_rise }]
  dict set latency tile$tile [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# ----------------------------------------------------------------------
# Hops
# ----------------------------------------------------------------------

# Each hop is the worst path from its launching group through one set of
# tile ports into the capturing group. Configuration and reset take
# every register outside the tile as launch, because column 0 is fed by
# cfg_sync and the others by cfg_distribute's ranks.
proc tile_port_nets {tile pattern} {
  set pins [get_pins -quiet "g_tile\\\[$tile\\\].u_tile/$pattern"]
  if {![llength $pins]} {
    error "flat_timing.tcl: no pins $pattern on tile $tile"
  }
  get_nets -of_objects $pins
}

proc outside {group} {
  global groups
  set cells {}
  dict for {name members} $groups {
    if {$name ne $group} { lappend cells {*}$members }
  }
  return $cells
}

set last [expr {$tiles - 1}]
set hops {}
lappend hops [list "ingress to tile 0" u_ingress tile0 [tile_port_nets 0 in_*]]
for {set tile 0} {$tile < $last} {incr tile} {
  set next [expr {$tile + 1}]
  if {$next == $tiles / 2} {
    lappend hops [list "tile $tile to row crossing" tile$tile u_row_crossing [tile_port_nets $tile out_*]]
    lappend hops [list "row crossing to tile $next" u_row_crossing tile$next [tile_port_nets $next in_*]]
  } else {
    lappend hops [list "tile $tile to tile $next" tile$tile tile$next [tile_port_nets $next in_*]]
  }
}
lappend hops [list "tile $last to egress" tile$last u_egress [tile_port_nets $last out_*]]
for {set tile 0} {$tile < $tiles} {incr tile} {
  lappend hops [list "configuration to tile $tile" {} tile$tile [tile_port_nets $tile cfg_*]]
}
for {set tile 0} {$tile < $tiles} {incr tile} {
  lappend hops [list "reset to tile $tile" {} tile$tile [tile_port_nets $tile rst_n]]
}

# Arrival at the launching tile's last output pin and at the capturing
# tile's first input pin, each after that tile's mean clock arrival
proc boundary_times {path launch capture} {
  global latency
  set out {}
  set in  {}
  foreach point [dict get $path points] {
    lassign $point pin time
    if {[regexp {^g_tile\[(\d+)\]\.u_tile/} $pin -> tile]} {
      if {"tile$tile" eq $launch} { set out $time }
      if {"tile$tile" eq $capture && $in eq ""} { set in $time }
    }
  }
  set out_used -
  set in_used  -
  set spine    -
  if {$out ne ""} { set out_used [format %.1f [expr {$out - [dict get $latency $launch]}]] }
  if {$in ne ""}  { set in_used  [format %.1f [expr {$in - [dict get $latency $capture]}]] }
  if {$out ne "" && $in ne ""} { set spine [format %.1f [expr {$in - $out}]] }
  return [list $out_used $spine $in_used]
}

set out_budget $tile_out_arrival
set in_budget  $tile_in_arrival

set table [open $report_dir/hops.rpt w]
set layout "%-28s %-16s %8s %8s %8s %8s %8s  %s"
set header [format $layout hop launch setup hold out spine in "worst setup endpoint"]
set rule   [string repeat - [string length $header]]
puts $table "Slack in ps. Out is the arrival at the launching tile's output and In"
puts $table "at the capturing tile's input, each after that tile's mean clock"
puts $table [format "arrival, against tile budgets of %.0f ps and %.0f ps." $out_budget $in_budget]
puts $table ""
puts $table $header
puts $table $rule

foreach hop $hops {
  lassign $hop label launch capture nets
  if {$launch eq ""} {
    set from [outside $capture]
  } else {
    set from [dict get $groups $launch]
  }
  set to [dict get $groups $capture]
  set common [list -from $from -through $nets -to $to -fields input_pin]
  lassign [worst_path -path_delay max {*}$common] setup_path
  lassign [worst_path -path_delay min {*}$common] hold_path
  if {$setup_path eq "" || $hold_path eq ""} {
    puts $table [format $layout $label - none none - - - -]
    lappend failures "no path on hop $label"
    continue
  }
  set setup [dict get $setup_path slack]
  set hold  [dict get $hold_path slack]
  set start [group_of [dict get $setup_path start]]
  lassign [boundary_times $setup_path $start $capture] out_used spine in_used
  puts $table [format $layout $label $start $setup $hold $out_used $spine $in_used [dict get $setup_path end]]
  if {$setup < 0 || $hold < 0} {
    lappend failures "hop $label: setup $setup ps, hold $hold ps"
  }
}
puts $table $rule
close $table

set file [open $report_dir/hops.rpt r]
puts $summary [read $file]
close $file

# ----------------------------------------------------------------------
# Classes of paths
# ----------------------------------------------------------------------

# The worst path of each class that the hops leave out: between the
# registers of one tile copy (the worst copy), between the top's own
# registers, and from the top's inputs or to its outputs.
set top_cells {}
dict for {name members} $groups {
  if {![string match tile* $name]} { lappend top_cells {*}$members }
}
set classes {}
for {set tile 0} {$tile < $tiles} {incr tile} {
  set cells [dict get $groups tile$tile]
  lappend classes [list "inside a tile" [list -from $cells -to $cells]]
}
lappend classes [list "top's own registers" [list -from $top_cells -to $top_cells]]
lappend classes [list "top's inputs" [list -from [all_inputs]]]
lappend classes [list "top's outputs" [list -to [all_outputs]]]

set worst_class {}
foreach class $classes {
  lassign $class label selection
  foreach {side check} {max setup min hold} {
    lassign [worst_path -path_delay $side -group_path_count 1 {*}$selection] path
    if {$path eq ""} { continue }
    set key "$label/$check"
    if {![dict exists $worst_class $key] || [dict get $path slack] < [dict get [dict get $worst_class $key] slack]} {
      dict set worst_class $key $path
    }
  }
}
puts $summary "Worst path of each class, slack in ps"
foreach label {"inside a tile" "top's own registers" "top's inputs" "top's outputs"} {
  foreach check {setup hold} {
    if {![dict exists $worst_class "$label/$check"]} {
      puts $summary [format "%-22s %-5s %8s  none" $label $check -]
      lappend failures "no $check path in the class $label"
      continue
    }
    set path [dict get $worst_class "$label/$check"]
    puts $summary [format "%-22s %-5s %8.1f  %s -> %s (%s)" $label $check [dict get $path slack] \
      [dict get $path start] [dict get $path end] [dict get $path group]]
    if {[dict get $path slack] < 0} {
      lappend failures "class $label: $check slack [dict get $path slack] ps"
    }
  }
}
puts $summary ""

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {[llength $failures]} {
  puts $summary "FAIL"
  foreach failure $failures {
    puts $summary "  $failure"
  }
} else {
  puts $summary "PASS"
}
close $summary

if {[llength $failures]} {
  exit 1
}
