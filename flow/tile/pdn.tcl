# ======================================================================
# pdn.tcl: tile power grid with M6 supply pins
# ======================================================================

source flow/common/setup.tcl
open_stage 2_2_scan_swap

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Rails and straps
# ----------------------------------------------------------------------

define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# ----------------------------------------------------------------------
# Pin strip
# ----------------------------------------------------------------------

# The pins were laid out around the strap pairs that this grid was meant to
# draw: stop if any M5 strap came out elsewhere.
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] != "M5"} { continue }
      lappend straps [list [$box xMin] [$box xMax]]
    }
  }
}
set clearance [expr {round($pin_clearance * $dbu)}]
set crossed {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M3 M5}} { continue }
      foreach strap $straps {
        if {[$box xMax] > [lindex $strap 0] - $clearance && [$box xMin] < [lindex $strap 1] + $clearance} {
          lappend crossed [$bterm getName]
        }
      }
    }
  }
}
if {[llength $crossed] > 0} {
  error "pins over M5 straps: [lrange $crossed 0 9]"
}

save_stage 2_floorplan
