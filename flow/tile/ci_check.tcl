# ======================================================================
# ci_check.tcl: constraints, supplies and macros after stitching
# ======================================================================

source flow/common/setup.tcl
open_stage 3_2_scan_stitch

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

# Cells stand off the rows until legalization, so the grid's shapes are
# checked alone and each cell's supply pins by their nets.
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      lappend open [$iterm getName]
    }
  }
}
if {[llength $open] > 0} {
  error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# A macro must be fixed inside the core on the manufacturing grid and
# overlap no other macro. The tile has none today.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    error "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "macros checked: [llength $macros]"
