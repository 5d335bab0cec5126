# ======================================================================
# corners.tcl: top stages at both corners, ingress hold cells
# ======================================================================

source flow/common/corners.tcl

# Each corner reads the kit's libraries and the tile's view of that
# corner, so that hold into the tiles is repaired at FF as well.
proc open_array_stage {name {tree_built 0}} {
  global platform_dir build_dir vt_flavors
  set ::clock_tree_built $tree_built
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_corner_libs {slow fast}
  read_liberty -corner slow $::env(FLOW_TILE_LIB)
  read_liberty -corner fast $::env(FLOW_TILE_LIB_FAST)
  read_db $build_dir/$name.odb
  setup_timing
  if {$tree_built} { set_propagated_clock [all_clocks] }
  setup_routing
}

# ----------------------------------------------------------------------
# Ingress hold cells
# ----------------------------------------------------------------------

# Hold repair puts its cells between driver and load, so the chain behind
# an ingress buffer is moved onto the register it feeds and legalized
# there, and the buffer alone drives the wire. A chain is followed only
# while each buffer drives one pin.
proc ingress_pads_to_registers {} {
  set block [ord::get_db_block]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {![string match in_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} { continue }
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} { continue }
    set inst [[lindex $loads 0] getInst]
    set chain {}
    set register {}
    while {1} {
      set output {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
      }
      if {$output eq {} || [$output getNet] == "NULL"} { break }
      set sinks [[$output getNet] getITerms]
      if {[llength $sinks] != 2 || [llength [[$output getNet] getBTerms]] > 0} { break }
      set next [[lindex [lmap sink $sinks { if {$sink eq $output} continue; set sink }] 0] getInst]
      if {![regexp {^(HB|BUF)} [[$next getMaster] getName]]} {
        set register $next
        break
      }
      lappend chain $next
      set inst $next
    }
    if {$register eq {} || [llength $chain] == 0} { continue }
    lassign [$register getLocation] x y
    foreach cell $chain {
      $cell setLocation $x $y
      incr moved
    }
  }
  puts "ingress hold cells moved to their registers: $moved"
  return $moved
}
