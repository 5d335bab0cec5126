# ======================================================================
# xtalk_bound.tcl: hop and tile slacks on sign-off's scaled extraction
# ======================================================================

# ----------------------------------------------------------------------
# Table of several runs
# ----------------------------------------------------------------------

# With BOUND_TABLE set, the script runs in tclsh and only joins the
# summaries of earlier runs, each given as "label directory".
proc read_tsv {file} {
  if {![file readable $file]} {
    error "xtalk_bound.tcl: missing $file"
  }
  set channel [open $file r]
  set rows {}
  while {[gets $channel line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend rows [split $line \t]
  }
  close $channel
  return $rows
}

proc join_runs {table runs} {
  set labels {}
  set order  {}
  foreach {label directory} $runs {
    lappend labels $label
    foreach row [read_tsv $directory/summary.tsv] {
      dict set summary $label [lindex $row 0] [lindex $row 1]
    }
    foreach row [read_tsv $directory/paths.tsv] {
      lassign $row path check slack wire
      if {$path ni $order} { lappend order $path }
      dict set found $label $path $check [list $slack $wire]
    }
    if {[file exists $directory/layers.tsv]} {
      foreach row [read_tsv $directory/layers.tsv] {
        dict set layers $label [lindex $row 0] [lrange $row 1 end]
      }
    }
  }

  # SS runs give setup and FF runs hold. The first run of each mode and
  # corner is the reference of the others' differences.
  set reference {}
  foreach label $labels {
    set run [dict get $summary $label]
    dict set checks $label [expr {[dict get $run corner] eq "ss" ? "setup" : "hold"}]
    set key [dict get $run mode]/[dict get $run corner]
    if {![dict exists $reference $key]} { dict set reference $key $label }
    dict set base $label [dict get $reference $key]
  }

  set out [open $table w]
  puts $out "Runs, worst slack in ps"
  foreach label $labels {
    set run [dict get $summary $label]
    puts $out [format "  %-12s %-5s %s %5.0f ps  setup %7.1f (%s ends under 0)  hold %7.1f (%s)  %s" $label \
      [dict get $run mode] [dict get $run corner] [dict get $run period] [dict get $run setup] \
      [dict get $run setup_failing] [dict get $run hold] [dict get $run hold_failing] [dict get $run spef]]
    puts $out [format "  %-12s clock at the registers: mean %s ps, spread %s ps; spread over the tiles %s ps" "" \
      [dict get $run clock_mean] [dict get $run clock_spread] [dict get $run tile_spread]]
  }
  puts $out ""

  puts $out "Worst slack, its change against the run's reference and the wire time"
  puts $out "on the worst path, in ps"
  set first  [format "%-28s" ""]
  set second [format "%-28s" path]
  foreach label $labels {
    set columns [expr {[dict get $base $label] eq $label ? 14 : 21}]
    append first  [format " %*s" $columns "[dict get $checks $label] $label"]
    append second [expr {$columns == 14 ? [format " %7s %6s" slack wire] : [format " %7s %6s %6s" slack change wire]}]
  }
  puts $out $first
  puts $out $second
  puts $out [string repeat - [string length $second]]
  foreach path $order {
    set line [format "%-28s" $path]
    foreach label $labels {
      set check [dict get $checks $label]
      set reference [dict get $base $label]
      if {![dict exists $found $label $path $check]} {
        append line [format " %*s" [expr {$reference eq $label ? 14 : 21}] -]
        continue
      }
      lassign [dict get $found $label $path $check] slack wire
      if {$reference eq $label} {
        append line [format " %7.1f %6.1f" $slack $wire]
      } else {
        set before [lindex [dict get $found $reference $path $check] 0]
        append line [format " %7.1f %6.1f %6.1f" $slack [expr {$slack - $before}] $wire]
      }
    }
    puts $out $line
  }

  # Hop margins by layer against the 250 ps that the tile budgets leave,
  # from the SS runs alone
  if {[info exists layers]} {
    set picked [lmap label $labels {
      if {![dict exists $layers $label] || [dict get $checks $label] ne "setup"} continue
      set label
    }]
    puts $out ""
    puts $out "Hops by layer at SS: wire max, spine max, skew max and margin min, in ps"
    set first  [format "%-5s %6s" "" ""]
    set second [format "%-5s %6s" layer hops]
    foreach label $picked {
      append first  [format " %31s" $label]
      append second [format " %7s %7s %7s %7s" wire spine skew margin]
    }
    puts $out $first
    puts $out $second
    puts $out [string repeat - [string length $second]]
    foreach layer [dict keys [dict get $layers [lindex $picked 0]]] {
      set line [format "%-5s %6s" $layer [lindex [dict get $layers [lindex $picked 0] $layer] 0]]
      foreach label $picked {
        lassign [dict get $layers $label $layer] count wire spine skew margin
        append line [format " %7s %7s %7s %7s" $wire $spine $skew $margin]
      }
      puts $out $line
    }
  }
  close $out
}

if {[info exists ::env(BOUND_TABLE)]} {
  join_runs $::env(BOUND_TABLE) $::env(BOUND_RUNS)
  puts "xtalk_bound.tcl: $::env(BOUND_TABLE)"
  exit 0
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

set level        $::env(BOUND_LEVEL)
set corner       $::env(BOUND_CORNER)
set mode         $::env(BOUND_MODE)
set platform_dir $::env(FLOW_PLATFORM)
set odb          $::env(BOUND_ODB)
set spef         $::env(BOUND_SPEF)
set out_dir      $::env(BOUND_OUT)
set sdc          constraints/bpf_$level.sdc

# The clock bound reads late and early edges on copies with their own
# factors, and credits reconvergence at the delay without coupling.
set early_spef  [expr {[info exists ::env(BOUND_SPEF_EARLY)] ? $::env(BOUND_SPEF_EARLY) : ""}]
set credit_spef [expr {[info exists ::env(BOUND_SPEF_CREDIT)] ? $::env(BOUND_SPEF_CREDIT) : ""}]
if {$credit_spef ne "" && ($early_spef eq "" || $corner ne "ss")} {
  error "xtalk_bound.tcl: the reconvergence credit at the delay without coupling is a setup reading at SS\
    with an early copy"
}

if {$level ni {array tile}} {
  error "xtalk_bound.tcl: unknown level $level"
}
if {$corner ni {ss ff}} {
  error "xtalk_bound.tcl: unknown corner $corner"
}
if {$mode ni {func shift}} {
  error "xtalk_bound.tcl: unknown mode $mode"
}
set inputs [concat [list $odb $spef $sdc] [lsearch -all -inline -not [list $early_spef $credit_spef] {}]]
if {$level eq "array"} {
  set tile_lib $::env(BOUND_TILE_LIB)
  lappend inputs $tile_lib
}
foreach file $inputs {
  if {![file readable $file]} {
    error "xtalk_bound.tcl: missing $file"
  }
}
file mkdir $out_dir

# ----------------------------------------------------------------------
# Libraries, layout and parasitics
# ----------------------------------------------------------------------

# Sign-off reads its own copies of the kit's SEQ files, whose clock gates
# lose the when condition of their falling clock arc. A file of the same
# name in BOUND_LIB_DIR therefore takes the kit file's place, or shift
# mode times otherwise than sign-off.
set lib_dir ""
if {[info exists ::env(BOUND_LIB_DIR)] && $::env(BOUND_LIB_DIR) ne ""} {
  set lib_dir $::env(BOUND_LIB_DIR)
  if {![file isdirectory $lib_dir]} {
    error "xtalk_bound.tcl: missing $lib_dir"
  }
}

# Files are named in full, as in flow/common/corners.tcl.
suppress_message STA 1212
set corner_tag [string toupper $corner]
set replaced 0
foreach flavor {R L SL} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set stem asap7sc7p5t_${family}_${flavor}VT_${corner_tag}_nldm_$release
    set file [lindex [glob $platform_dir/lib/NLDM/$stem.lib $platform_dir/lib/NLDM/$stem.lib.gz] 0]
    set copies [glob -nocomplain $lib_dir/$stem.lib $lib_dir/$stem.lib.gz]
    if {$lib_dir ne "" && [llength $copies]} {
      set file [lindex $copies 0]
      incr replaced
    }
    read_liberty $file
  }
}
if {$lib_dir ne "" && !$replaced} {
  error "xtalk_bound.tcl: $lib_dir holds none of the kit's $corner_tag files"
}
if {$level eq "array"} {
  read_liberty $tile_lib
}
read_db $odb

proc read_parasitics {file} {
  global early_spef
  if {$early_spef eq ""} {
    read_spef $file
  } else {
    read_spef -max $file
    read_spef -min $early_spef
  }
}

if {$credit_spef ne ""} {
  read_spef $credit_spef
} else {
  read_parasitics $spef
}

# ----------------------------------------------------------------------
# Constraints and analysis, as sign-off sets them
# ----------------------------------------------------------------------

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC's mean clock arrivals leave every net's reduced model behind,
# so the parasitics are read again, as sign-off does.
if {$credit_spef ne ""} {
  read_spef $credit_spef
} else {
  read_parasitics $spef
}

# ----------------------------------------------------------------------
# Reconvergence credit without coupling
# ----------------------------------------------------------------------

# Setup compares edges a period apart, so crosstalk on the common part of
# launch and capture does not cancel. The credit of each tree pin is read
# here without crosstalk (late less early arrival on the uncoupled
# copy); the paths are then timed on the late and early copies with the
# timer's own credit off, and each path gets back the credit of the last
# tree pin that its launch and capture clocks share.
proc tree_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "output"} { return $other }
  }
  return ""
}

# The clock input of a cell: CLK where it has one, else its first input.
# Pins are kept as objects, since a name with brackets would be searched
# as a pattern.
proc clock_input {cell} {
  set first ""
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin lib_pin_name] in {CLK clk}} { return $pin }
    if {$first eq ""} { set first $pin }
  }
  return $first
}

# Tree pins from a clock pin up to the root, nearest first
proc tree_path {pin} {
  global tree_paths
  if {[dict exists $tree_paths $pin]} { return [dict get $tree_paths $pin] }
  set path {}
  set driver [tree_driver $pin]
  if {$driver ne ""} {
    set path [list $driver]
    if {![$driver is_top_level_port]} {
      set cell [get_cells -of_objects $driver]
      set input [clock_input $cell]
      if {$input ne "" && ![get_property $cell is_macro]} {
        lappend path {*}[tree_path $input]
      }
    }
  }
  dict set tree_paths $pin $path
  return $path
}

proc clock_pin {pin} {
  if {[$pin is_top_level_port]} { return "" }
  set cell [get_cells -of_objects $pin]
  foreach other [get_pins -of_objects $cell] {
    if {[get_property $other direction] eq "input" && [get_property $other lib_pin_name] in {CLK clk}} {
      return $other
    }
  }
  return ""
}

proc path_credit {path} {
  global credits
  set launch  [clock_pin [get_property $path startpoint]]
  set capture [clock_pin [get_property $path endpoint]]
  if {$launch eq "" || $capture eq ""} { return 0.0 }
  set shared [tree_path $capture]
  foreach pin [tree_path $launch] {
    if {$pin in $shared} {
      return [expr {[dict exists $credits $pin] ? [dict get $credits $pin] : 0.0}]
    }
  }
  return 0.0
}

set tree_paths {}
set credits    {}
set credit_max 0.0
if {$credit_spef ne ""} {
  set ::sta_crpr_enabled 1
  foreach pin [all_registers -clock_pins] {
    foreach tree_pin [tree_path $pin] {
      if {[dict exists $credits $tree_pin]} continue
      set late  [get_property $tree_pin arrival_max_rise]
      set early [get_property $tree_pin arrival_min_rise]
      set credit [expr {[string is double -strict $late] && [string is double -strict $early] \
                        && abs($late) < 1e8 && abs($early) < 1e8 ? $late - $early : 0.0}]
      dict set credits $tree_pin $credit
      set credit_max [expr {max($credit_max, $credit)}]
    }
  }
  if {![dict size $credits]} {
    error "xtalk_bound.tcl: no clock tree pin found for the reconvergence credit"
  }
  read_parasitics $spef
  set ::sta_crpr_enabled 0
}

# A driver with loads and no parasitics would time as a bare pin and
# flatter the bound, and so would a net whose parasitics miss a load.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare    {}
set partial {}
set list    ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
    set list bare
  } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
    set list partial
  } elseif {[regexp {^\s*$} $line] || ($list eq "partial" && [regexp {^  \S+$} $line])} {
  } elseif {$list ne "" && [regexp {^ (\S+)$} $line -> name]} {
    lappend $list $name
  } else {
    error "xtalk_bound.tcl: unparsed annotation line '$line'"
  }
}
set loaded [lmap name $bare {
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
  set name
}]
if {[llength $loaded] || [llength $partial]} {
  error "xtalk_bound.tcl: [llength $loaded] drivers with loads have no parasitics and [llength $partial]\
    have some loads without, first [lindex [concat $loaded $partial] 0]"
}

# Worst slack of the run
set period [get_property [get_clocks clk] period]
set setup  [worst_slack -max]
set hold   [worst_slack -min]

# Every endpoint that misses, with its worst path's start. With the clock
# bound each path gets its credit back, so every path within the largest
# credit of 0 is read, up to 20 an endpoint.
proc path_slack {path check} {
  global credit_spef
  set slack [get_property $path slack]
  if {$credit_spef ne "" && $check eq "setup"} {
    set slack [expr {$slack + [path_credit $path]}]
  }
  return $slack
}

set failing {}
set ends [open $out_dir/ends.tsv w]
puts $ends "# check\tslack_ps\tstart\tend"
foreach {side check} {max setup min hold} {
  set count 0
  if {$credit_spef ne "" && $check eq "setup"} {
    set worst {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 20 \
                    -slack_max $credit_max -sort_by_slack] {
      set end [get_full_name [get_property $path endpoint]]
      set slack [path_slack $path $check]
      if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
        dict set worst $end [list $slack [get_full_name [get_property $path startpoint]]]
      }
    }
    set adjusted {}
    dict for {end found} $worst {
      lassign $found slack start
      lappend adjusted $slack
      if {$slack < 0} {
        puts $ends [format "%s\t%.1f\t%s\t%s" $check $slack $start $end]
        incr count
      }
    }
    if {[llength $adjusted]} {
      set setup [tcl::mathfunc::min {*}$adjusted]
    } else {
      set setup [path_slack [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] setup]
    }
  } else {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                    -slack_max -1e-6 -sort_by_slack] {
      puts $ends [format "%s\t%.1f\t%s\t%s" $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      incr count
    }
  }
  dict set failing $check $count
}
close $ends

# Clock arrival over the registers (late at SS, early at FF) and, at the
# top, its spread over the tiles' clock pins
set arrival_property [expr {$corner eq "ss" ? "arrival_max_rise" : "arrival_min_rise"}]
set arrivals [lsort -real [lmap pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "bpf_tile"} continue
  get_property $pin $arrival_property
}]]
set clock_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set clock_spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
set tile_spread -
if {$level eq "array"} {
  set tile_arrivals {}
  foreach cell [get_cells -filter "ref_name == bpf_tile" *] {
    lappend tile_arrivals [get_property [get_pins [get_full_name $cell]/clk] $arrival_property]
  }
  set tile_arrivals [lsort -real $tile_arrivals]
  if {[llength $tile_arrivals] != 8} {
    error "xtalk_bound.tcl: [llength $tile_arrivals] tile clock pins found"
  }
  set tile_spread [format %.1f [expr {[lindex $tile_arrivals end] - [lindex $tile_arrivals 0]}]]
}

set summary [open $out_dir/summary.tsv w]
set source $spef
if {$early_spef ne ""} {
  set source "[file tail $spef] late, [file tail $early_spef] early"
  if {$credit_spef ne ""} { append source ", credit on [file tail $credit_spef]" }
}
foreach {key value} [list level $level mode $mode corner $corner period $period spef $source \
    libraries_replaced $replaced setup [format %.1f $setup] hold [format %.1f $hold] \
    setup_failing [dict get $failing setup] hold_failing [dict get $failing hold] \
    clock_mean [format %.1f $clock_mean] clock_spread [format %.1f $clock_spread] tile_spread $tile_spread] {
  puts $summary "$key\t$value"
}
close $summary

# ----------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------

# Sum of the net delays along a path's data points, each being the
# arrival at a load less that at the point before it
proc wire_time {end} {
  set total 0.0
  set before ""
  foreach point [get_property $end points] {
    set pin  [get_property $point pin]
    set time [get_property $point arrival]
    set load [expr {[$pin is_top_level_port] ? [get_property $pin direction] eq "output" \
                                             : [get_property $pin direction] eq "input"}]
    if {$load && $before ne ""} {
      set total [expr {$total + $time - $before}]
    }
    set before $time
  }
  return $total
}

proc tile_pins {tile pattern} {
  set pins [get_pins -quiet "g_tile\\\[$tile\\\].u_tile/$pattern"]
  if {![llength $pins]} {
    error "xtalk_bound.tcl: no pins $pattern on tile $tile"
  }
  return $pins
}

set paths {}
if {$level eq "array"} {
  # Each hop is named by the tile pins it passes, as flat_timing.tcl
  # names them.
  set tiles 8
  set last  [expr {$tiles - 1}]
  lappend paths "ingress to tile 0" [list -to [tile_pins 0 in_*]]
  for {set tile 0} {$tile < $last} {incr tile} {
    set next [expr {$tile + 1}]
    if {$next == $tiles / 2} {
      lappend paths "tile $tile to row crossing" [list -through [tile_pins $tile out_*]]
      lappend paths "row crossing to tile $next" [list -to [tile_pins $next in_*]]
    } else {
      lappend paths "tile $tile to tile $next" [list -to [tile_pins $next in_*]]
    }
  }
  lappend paths "tile $last to egress" [list -through [tile_pins $last out_*]]
  for {set tile 0} {$tile < $tiles} {incr tile} {
    lappend paths "configuration to tile $tile" [list -to [tile_pins $tile cfg_*]]
  }
  for {set tile 0} {$tile < $tiles} {incr tile} {
    lappend paths "reset to tile $tile" [list -to [tile_pins $tile rst_n]]
  }
} else {
  lappend paths "register to register" [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
  lappend paths "in_ to register"      [list -from [get_ports in_*]]
  lappend paths "cfg_ to register"     [list -from [get_ports cfg_*]]
  lappend paths "rst_n to register"    [list -from [get_ports rst_n]]
  lappend paths "register to out_"     [list -to [get_ports out_*]]
}
lappend paths "any path" {}

# Worst path of each hop or class
set table [open $out_dir/paths.tsv w]
puts $table "# path\tcheck\tslack_ps\twire_ps\tstart\tend"
set missing {}
foreach {label selection} $paths {
  foreach {side check} {max setup min hold} {
    set count [expr {$credit_spef ne "" && $check eq "setup" ? 20 : 1}]
    set ends [find_timing_paths -path_delay $side -group_path_count $count -sort_by_slack {*}$selection]
    if {![llength $ends]} {
      lappend missing "$check on $label"
      continue
    }
    set end [lindex $ends 0]
    foreach other [lrange $ends 1 end] {
      if {[path_slack $other $check] < [path_slack $end $check]} { set end $other }
    }
    puts $table [format "%s\t%s\t%.1f\t%.1f\t%s\t%s" $label $check [path_slack $end $check] [wire_time $end] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}
close $table
if {[llength $missing]} {
  error "xtalk_bound.tcl: no path for [join $missing {, }]"
}

# ----------------------------------------------------------------------
# Hop repeaters
# ----------------------------------------------------------------------

# Each repeater between two tiles, with its layer, its wire and spine
# times and its margin, as hop_delay.tcl reads them from the guides. The
# guides are gone from sign-off's database, so the layer comes from the
# routed wires.
if {$level eq "array"} {
  set budget_ps 250.0
  set block   [ord::get_db_block]
  set decoder [odb::dbWireDecoder]

  proc wire_lengths {net lengths_var} {
    global decoder
    upvar $lengths_var lengths
    set wire [$net getWire]
    if {$wire eq "NULL"} { return }
    set starts [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                     $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
    set points [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]
    set vias   [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]
    $decoder begin $wire
    set layer ""
    set last  {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op in $starts} {
        set layer [[$decoder getLayer] getName]
        set last {}
      } elseif {$op in $points} {
        lassign [$decoder getPoint] x y
        if {[llength $last]} {
          dict incr lengths $layer [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        }
        set last [list $x $y]
      } elseif {$op in $vias} {
        set layer [[$decoder getLayer] getName]
      }
    }
  }

  proc tile_of {iterm} {
    expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getInst] : ""}
  }

  # Times and layer of each repeater
  set repeaters {}
  foreach inst [$block getInsts] {
    if {![string match hop_repeater* [$inst getName]]} continue
    set in_net  [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    set driver {}
    foreach iterm [$in_net getITerms] {
      if {[$iterm isOutputSignal] && [tile_of $iterm] ne ""} { set driver $iterm }
    }
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal] && [tile_of $iterm] ne ""} { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] != 1} {
      error "xtalk_bound.tcl: [$inst getName] is not between one tile driver and one tile load"
    }
    set load      [lindex $loads 0]
    set from_tile [[$driver getInst] getName]
    set to_tile   [[$load getInst] getName]
    set out_pin   [get_pins "$from_tile/[[$driver getMTerm] getName]"]
    set in_pin    [get_pins "$to_tile/[[$load getMTerm] getName]"]
    set rep_a     [get_pins "[$inst getName]/A"]
    set rep_y     [get_pins "[$inst getName]/Y"]

    set first  [expr {max([get_property $rep_a arrival_max_rise] - [get_property $out_pin arrival_max_rise],
                          [get_property $rep_a arrival_max_fall] - [get_property $out_pin arrival_max_fall])}]
    set second [expr {max([get_property $in_pin arrival_max_rise] - [get_property $rep_y arrival_max_rise],
                          [get_property $in_pin arrival_max_fall] - [get_property $rep_y arrival_max_fall])}]
    set spine  [expr {max([get_property $in_pin arrival_max_rise] - [get_property $out_pin arrival_max_rise],
                          [get_property $in_pin arrival_max_fall] - [get_property $out_pin arrival_max_fall])}]
    set skew   [expr {[get_property [get_pins $from_tile/clk] arrival_max_rise] \
                      - [get_property [get_pins $to_tile/clk] arrival_max_rise]}]

    set lengths {}
    wire_lengths $in_net lengths
    wire_lengths $out_net lengths
    set layer "-"
    set most 0
    dict for {name length} $lengths {
      if {$name in {M2 M4 M6} && $length > $most} { set most $length; set layer $name }
    }
    lappend repeaters [list [$inst getName] [string map {\\ {}} $from_tile] [string map {\\ {}} $to_tile] \
      [[$load getMTerm] getName] $layer [$in_net getName] [$out_net getName] \
      [expr {$first + $second}] $spine $skew [expr {$budget_ps - ($spine + $skew)}] \
      [get_property $in_pin slack_max] [get_property $in_pin slack_min]]
  }
  if {![llength $repeaters]} {
    error "xtalk_bound.tcl: no hop repeater found"
  }

  # Repeaters and layers
  set table [open $out_dir/repeaters.tsv w]
  puts $table "# repeater\tfrom\tto\tpin\tlayer\tin_net\tout_net\twire_ps\tspine_ps\tskew_ps\tmargin_ps\tsetup_ps\thold_ps"
  foreach row $repeaters {
    puts $table [join [lmap value $row { expr {[string is double -strict $value] ? [format %.1f $value] : $value} }] \t]
  }
  close $table

  set table [open $out_dir/layers.tsv w]
  puts $table "# layer\thops\twire_max_ps\tspine_max_ps\tskew_max_ps\tmargin_min_ps"
  foreach layer {M2 M4 M6 - all} {
    set picked [expr {$layer eq "all" ? $repeaters : [lsearch -all -inline -index 4 $repeaters $layer]}]
    if {![llength $picked]} continue
    set wire   [tcl::mathfunc::max {*}[lmap row $picked { lindex $row 7 }]]
    set spine  [tcl::mathfunc::max {*}[lmap row $picked { lindex $row 8 }]]
    set skew   [tcl::mathfunc::max {*}[lmap row $picked { lindex $row 9 }]]
    set margin [tcl::mathfunc::min {*}[lmap row $picked { lindex $row 10 }]]
    puts $table [format "%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $layer [llength $picked] $wire $spine $skew $margin]
  }
  close $table
}

# ----------------------------------------------------------------------
# Switching windows of every net
# ----------------------------------------------------------------------

# With BOUND_WINDOWS set, each net's driver is written with its class,
# its slew and the earliest and latest arrival of its edges, from which
# each coupling's factor is taken.
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e8}
}

if {[info exists ::env(BOUND_WINDOWS)] && $::env(BOUND_WINDOWS) ne ""} {
  set classes {}
  foreach cell [get_cells -filter "is_macro == 1" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} { dict set classes [get_full_name $net] tile_in }
    }
  }
  # A hop's two nets take the layer that most of the hop runs on.
  if {$level eq "array"} {
    foreach row $repeaters {
      foreach net [lrange $row 5 6] { dict set classes $net hop_[lindex $row 4] }
    }
  }
  foreach pin [all_registers -clock_pins] {
    foreach tree_pin [tree_path $pin] {
      dict set classes [get_full_name [get_nets -of_objects $tree_pin]] clock
    }
  }

  proc window_line {name class master driver} {
    # A clock net's window is its rising edge, the one that registers take.
    set edges [expr {$class eq "clock" ? {rise} : {rise fall}}]
    set slews {}
    set earliest {}
    set latest {}
    foreach edge $edges {
      foreach {list property} [list slews slew_max_$edge earliest arrival_min_$edge latest arrival_max_$edge] {
        set value [get_property $driver $property]
        if {[finite $value]} { lappend $list $value }
      }
    }
    if {![llength $slews] || ![llength $earliest] || ![llength $latest]} {
      return [format "%s\t%s\t%s\t-\t-\t-" $name $class $master]
    }
    format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $name $class $master [tcl::mathfunc::max {*}$slews] \
      [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$latest]
  }

  set out [open $::env(BOUND_WINDOWS) w]
  puts $out [format "# period_ps %.1f" $period]
  puts $out "# net\tclass\tdriver\tslew_ps\tearliest_ps\tlatest_ps"
  set written 0
  foreach pin [get_pins -filter "direction == output" */*] {
    # An output that the repair left on no net has no window to give.
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $net]
    set class [expr {[dict exists $classes $name] ? [dict get $classes $name] : "data"}]
    puts $out [window_line $name $class [get_property $cell ref_name] $pin]
    incr written
  }
  foreach port [get_ports *] {
    if {[get_property $port direction] ne "input"} continue
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq ""} continue
    set name [get_full_name $net]
    set class [expr {[dict exists $classes $name] ? [dict get $classes $name] : "port_in"}]
    puts $out [window_line $name $class port [sta::get_port_pin $port]]
    incr written
  }
  close $out
  if {!$written} {
    error "xtalk_bound.tcl: no net written to $::env(BOUND_WINDOWS)"
  }
}

puts [format "xtalk_bound.tcl: %s %s %s at %.0f ps, worst setup %.1f ps, hold %.1f ps, in %s" \
  $level $mode $corner $period $setup $hold $out_dir]
