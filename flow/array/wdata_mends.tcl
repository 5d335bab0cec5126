# ======================================================================
# wdata_mends.tcl: drive and spacing of cfg_wdata into the tiles
# ======================================================================

# ----------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------

# cfg_wdata nets into the given tiles, back through their buffers to the
# rank's registers
proc wdata_nets {block tiles} {
  set insts {}
  foreach tile $tiles {
    set inst [$block findInst "g_tile\\\[$tile\\\].u_tile"]
    if {$inst eq "NULL"} { error "wdata_nets: no tile $tile" }
    lappend insts $inst
  }
  set nets [glitch_pin_nets $insts cfg_wdata*]
  if {![llength $nets]} { error "wdata_nets: no cfg_wdata net found" }
  return $nets
}

proc wdata_tiles {block} {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^g_tile\\\[(\d+)\\\]} [$inst getName] -> tile]} {
      lappend tiles $tile
    }
  }
  return $tiles
}

# ----------------------------------------------------------------------
# Spacing and drive
# ----------------------------------------------------------------------

# The cfg_wdata nets of wdata_spaced_tiles that carry no rule yet take
# wdata_spacing. Returns the count of nets on it.
proc space_wdata_nets {} {
  global wdata_spacing wdata_spaced_tiles
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule wdata_spacing] eq "NULL"} {
    create_ndr -name wdata_spacing -width *1 -spacing *$wdata_spacing
  }
  set ruled 0
  foreach net [wdata_nets $block $wdata_spaced_tiles] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      assign_ndr -ndr wdata_spacing -net [$net getName]
    }
    if {[[$net getNonDefaultRule] getName] eq "wdata_spacing"} { incr ruled }
  }
  return $ruled
}

# A buffer or inverter weaker than x$wdata_driver_strength that drives a
# cfg_wdata net takes the cell of that strength of its kind and flavour.
# The cells grow, so detailed placement must follow. Returns the count of
# cells changed.
proc size_wdata_drivers {} {
  global wdata_driver_strength
  set block [ord::get_db_block]
  set db [ord::get_db]
  set changed 0
  foreach net [wdata_nets $block [wdata_tiles $block]] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch]} continue
      if {![regexp {^(BUF|INV)x(\d+)(f?)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> kind size fast flavor]} continue
      if {$size >= $wdata_driver_strength} continue
      set master [$db findMaster ${kind}x${wdata_driver_strength}_$flavor]
      if {$master eq "NULL"} {
        error "size_wdata_drivers: no ${kind}x${wdata_driver_strength}_$flavor for [$inst getName]"
      }
      $inst swapMaster $master
      incr changed
    }
  }
  return $changed
}
