# ======================================================================
# glitch_mends.tcl: holding drivers and clock trunks of the top
# ======================================================================

# ----------------------------------------------------------------------
# Classes spaced at the top
# ----------------------------------------------------------------------

# The top spaces only the classes that glitch_spaced_classes names.
rename glitch_nets glitch_nets_every_class
proc glitch_nets {block} {
  global glitch_spaced_classes
  dict filter [glitch_nets_every_class $block] key {*}$glitch_spaced_classes
}

# ----------------------------------------------------------------------
# Holding drivers
# ----------------------------------------------------------------------

# A buffer or inverter weaker than x$strength that drives a net of the
# given classes takes the x$strength cell of its kind and flavour, because
# a weak driver holds a quiet net too loosely against a glitch. The fixed
# scan_en tree keeps its own cells. Returns the count of cells changed.
proc size_glitch_drivers {classes strength} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set changed 0
  set nets [glitch_nets $block]
  foreach class $classes {
    foreach net [dict get $nets $class] {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch]} continue
        set name [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV)x(\d+)(f?)_(ASAP7_75t_\w+)$} $name -> kind size fast flavor]} continue
        if {$size >= $strength} continue
        set master [$db findMaster ${kind}x${strength}_$flavor]
        if {$master eq "NULL"} {
          error "size_glitch_drivers: no ${kind}x${strength}_$flavor for [$inst getName]"
        }
        $inst swapMaster $master
        incr changed
      }
    }
  }
  return $changed
}

# ----------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------

# Clock nets that drive no register, and scan_en nets that drive buffers
# alone (the trunks above the leaves of both trees), take a rule of wider
# spacing in place of the tree builder's or the glitch rule. Returns the
# count of nets moved to the rule.
proc space_trunks {rule_name spacing_factor} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule $rule_name] eq "NULL"} {
    create_ndr -name $rule_name -width *1 -spacing *$spacing_factor
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend nets $net }
  }
  lappend nets {*}[dict get [glitch_nets_every_class $block] scan_en]
  set moved 0
  foreach net [lsort -unique $nets] {
    set trunk 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![regexp {^(BUF|INV)} [$master getName]]} { set trunk 0 }
    }
    if {!$trunk || $loads == 0} continue
    assign_ndr -ndr $rule_name -net [$net getName]
    incr moved
  }
  if {!$moved} { error "space_trunks: no trunk found in [$block getName]" }
  return $moved
}
