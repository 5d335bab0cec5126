# ======================================================================
# corner_slack.tcl: worst setup and hold of a top stage at SS and FF
# ======================================================================
#
# Opens a top stage with both corners, in the flow's SDC mode, which leaves
# scan_en free and so times the paths of the functional and shift modes
# together, and writes the worst slack of each check at each corner with
# its endpoint. Wires are estimated from the global route, or read from the
# stage's SPEF when it has one.
#
# FLOW_SLACK_STAGE  stage to open; writes reports/corner_slack_<stage>.rpt

source flow/common/setup.tcl
source flow/array/corners.tcl

set stage $::env(FLOW_SLACK_STAGE)
open_array_stage $stage 1
if {[file exists $build_dir/$stage.spef]} {
  read_spef -corner slow $build_dir/$stage.spef
  read_spef -corner fast $build_dir/$stage.spef
  set wires "extracted ($stage.spef)"
} else {
  estimate_parasitics -global_routing
  set wires "estimated from the global route"
}

set out [open $report_dir/corner_slack_$stage.rpt w]
puts $out "Worst slack of $stage in the flow's mode, wires $wires (ps)"
foreach corner {slow fast} {
  foreach check {max min} {
    set paths [find_timing_paths -path_delay $check -corner $corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} { error "no $check path at $corner" }
    set worst 1e9
    set end ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack < $worst} {
        set worst $slack
        set end [get_full_name [get_property $path endpoint]]
      }
    }
    puts $out [format "%-5s %-6s %8.1f  %s" $corner [expr {$check eq "max" ? "setup" : "hold"}] $worst $end]
  }
}
close $out
puts "corner_slack: $report_dir/corner_slack_$stage.rpt"
