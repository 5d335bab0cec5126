# ======================================================================
# scan_swap.tcl: flops replaced by scan flops
# ======================================================================

source flow/common/setup.tcl
open_stage 2_1_floorplan

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The scan flop of each plain flop keeps its name and its D, CLK and QN
# nets. SE joins scan_en now, and SI stays open until the chains are
# stitched after global placement.
set swapped {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set scan_name {}
  foreach {plain scan} $scan_flop_map {
    if {[string match ${plain}_* $name]} {
      set scan_name [string map [list $plain $scan] $name]
      break
    }
  }
  if {$scan_name == {}} { continue }

  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $scan_name] $inst_name]
  dict for {pin net} $nets {
    if {$net != "NULL"} { [$inst findITerm $pin] connect $net }
  }
  [$inst findITerm SE] connect $scan_enable
  dict incr swapped $scan_name
}

set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm D] != "NULL" && [$master findMTerm CLK] != "NULL" && [$master findMTerm SI] == "NULL"} {
    lappend left [$inst getName]
  }
}
if {[llength $left] > 0} {
  error "flops without a scan twin: [lrange $left 0 9]"
}

set report [open $report_dir/2_2_scan_swap.rpt w]
dict for {master count} $swapped {
  puts $report [format "%-24s %6d" $master $count]
}
close $report

save_stage 2_2_scan_swap
