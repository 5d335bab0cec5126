# ======================================================================
# place.tcl: electrical repair and detailed placement
# ======================================================================

source flow/common/setup.tcl
source flow/common/path_report.tcl
open_stage 3_2_scan_stitch

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_design
save_stage 3_3_repair_design

detailed_placement
improve_placement
check_placement -verbose
save_stage 3_place
write_verilog $build_dir/3_place.v

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
set report $report_dir/3_place.rpt
report_design_area > $report
report_worst_slack -max >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_paths_by_bank $report_dir/3_place.paths 200

# Scan enable tree: buffers, depth and the largest fanout of one net
set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
set buffers 0
set depth 0
set widest 0
set sinks 0
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        incr buffers
        lappend next [[[$iterm getInst] findITerm Y] getNet]
      } else {
        incr sinks
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  if {[llength $next] > 0} { incr depth }
  set nets $next
}
set out [open $report a]
puts $out "scan_en tree: $sinks sinks, $buffers buffers in $depth levels, largest fanout $widest"
close $out

# Congestion from a global route of the placed tile
global_route -allow_congestion -verbose -congestion_report_file $report_dir/3_place.congestion
