# ======================================================================
# eco_picture.tcl: close picture of the ECO's cells and routes
# ======================================================================

source $::env(FLOW_CONFIG)
set platform_dir $::env(FLOW_PLATFORM)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(FLOW_TILE_LEF)
read_def $::env(FLOW_DEF)

# A window of 6 um round the new cells, with their nets highlighted
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set margin [expr {6 * $dbu}]
set cells  {}
foreach inst [$block getInsts] {
  if {[string match eco1_* [$inst getName]]} { lappend cells $inst }
}
if {[llength $cells] == 0} { error "no ECO cells in $::env(FLOW_DEF)" }

set x1 1e12
set y1 1e12
set x2 -1e12
set y2 -1e12
foreach inst $cells {
  set box [$inst getBBox]
  set x1 [expr {min($x1, [$box xMin] - $margin)}]
  set y1 [expr {min($y1, [$box yMin] - $margin)}]
  set x2 [expr {max($x2, [$box xMax] + $margin)}]
  set y2 [expr {max($y2, [$box yMax] + $margin)}]
}
set area [lmap value [list $x1 $y1 $x2 $y2] { expr {double($value) / $dbu} }]

# Only the nets that the new cells join keep their wires in this session,
# clock nets included, so that their routes stand out over the cells
set shown {}
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend shown [$net getName] }
  }
}
foreach net [$block getNets] {
  if {[lsearch -exact $shown [$net getName]] >= 0} { continue }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

save_image -area $area -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} -display_option {Layers/M7 false} \
  -display_option {Layers/V6 false} $::env(FLOW_IMAGE)
