# ======================================================================
# path_report.tcl: worst setup paths split by rank, logic and wire
# ======================================================================

# Register bank of a pin: the instance name without its bit index and the
# suffix that synthesis gives to flops.
proc path_bank {pin} {
  if {[get_property $pin is_port]} {
    return [regsub {\[[0-9]+\]$} [get_full_name $pin] {}]
  }
  set name [get_full_name [get_property $pin instance]]
  set name [regsub {\$.*$} $name {}]
  set name [regsub {_reg$} $name {}]
  return [regsub {\[[0-9]+\]$} $name {}]
}

proc pin_location {pin} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {[get_property $pin is_port]} {
    set box [[lindex [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
    return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
  set box [$inst getBBox]
  return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

# One line a path, worst first, then the same ends by pair of banks.
proc report_paths_by_bank {file count} {
  set out [open $file w]
  puts $out [format "%9s %6s %7s %7s %7s  %-28s %s" slack_ps levels cell_ps wire_ps dist_um from to]
  set pairs {}
  set worst {}
  set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    set slack [get_property $end slack]
    set points [get_property $end points]
    set cell 0.0
    set wire 0.0
    set levels 0
    set previous {}
    foreach point $points {
      set arrival [get_property $point arrival]
      if {$previous != {}} {
        set delay [expr {$arrival - $previous}]
        if {[get_property [get_property $point pin] direction] == "output"} {
          set cell [expr {$cell + $delay}]
          incr levels
        } else {
          set wire [expr {$wire + $delay}]
        }
      }
      set previous $arrival
    }
    set from [path_bank [get_property $end startpoint]]
    set to   [path_bank [get_property $end endpoint]]
    lassign [pin_location [get_property $end startpoint]] x0 y0
    lassign [pin_location [get_property $end endpoint]] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    puts $out [format "%9.1f %6d %7.1f %7.1f %7.1f  %-28s %s" $slack $levels $cell $wire $distance $from $to]
    set key [list $from $to]
    dict incr pairs $key
    if {![dict exists $worst $key]} { dict set worst $key $slack }
  }
  puts $out "\nEnds by bank pair, of the $count worst ends:"
  puts $out [format "%6s %9s  %-28s %s" ends worst_ps from to]
  dict for {key number} $pairs {
    puts $out [format "%6d %9.1f  %-28s %s" $number [dict get $worst $key] {*}$key]
  }
  close $out
}
