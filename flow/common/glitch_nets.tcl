# ======================================================================
# glitch_nets.tcl: wider spacing on glitch-sensitive nets
# ======================================================================

# ----------------------------------------------------------------------
# Walks
# ----------------------------------------------------------------------

proc glitch_is_repeater {inst} {
  set master [$inst getMaster]
  if {![regexp {^(BUF|INV|HB)} [$master getName]]} { return 0 }
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
  }
  return [expr {$inputs == 1}]
}

proc glitch_forward {nets} {
  set found [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $found $net]} { continue }
    dict set found $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {![glitch_is_repeater $inst]} { continue }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

proc glitch_backward {net} {
  set chain {}
  while {$net ne "NULL" && $net ni $chain} {
    lappend chain $net
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] || ![glitch_is_repeater [$iterm getInst]]} { continue }
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal]} { set next [$input getNet] }
      }
    }
    set net $next
  }
  return $chain
}

proc glitch_port_nets {block patterns} {
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} { continue }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend nets [$bterm getNet] }
    }
  }
  return [glitch_forward $nets]
}

proc glitch_pin_nets {insts patterns} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} { continue }
      foreach pattern $patterns {
        if {![string match $pattern [[$iterm getMTerm] getName]]} { continue }
        foreach net [glitch_backward [$iterm getNet]] { dict set nets $net 1 }
      }
    }
  }
  return [dict keys $nets]
}

proc glitch_union {args} {
  set nets [dict create]
  foreach list $args {
    foreach net $list { dict set nets $net 1 }
  }
  return [dict keys $nets]
}

# ----------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------

# Needs the tree built, because only then are the clock nets marked
# CLOCK. Returns a dict of class name and dbNet list.
proc glitch_nets {block} {
  set clocks {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend clocks $net }
  }

  set gates {}
  set tiles {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} { lappend gates $inst }
    if {[$master isBlock]} { lappend tiles $inst }
  }

  set classes [dict create]
  dict set classes clock   $clocks
  dict set classes reset   [glitch_union [glitch_port_nets $block {rst_n presetn}] \
                              [glitch_pin_nets $tiles rst_n]]
  dict set classes scan_en [glitch_union [glitch_port_nets $block scan_en] \
                              [glitch_pin_nets $tiles scan_en]]
  dict set classes enable  [glitch_pin_nets $gates {ENA SE}]
  dict set classes strobe  [glitch_union [glitch_port_nets $block cfg_we*] \
                              [glitch_pin_nets $tiles cfg_we*]]

  set required {clock scan_en enable strobe}
  if {[llength $tiles] > 0} { lappend required reset }
  foreach class $required {
    if {[llength [dict get $classes $class]] == 0} {
      error "glitch_nets: class $class finds no net in [$block getName]"
    }
  }
  return $classes
}

# ----------------------------------------------------------------------
# Spacing rule
# ----------------------------------------------------------------------

# Nets that carry a rule already (the tree builder's) keep it. Returns a
# dict of class name and the count of its nets on rule_name.
proc space_glitch_nets {rule_name spacing_factor} {
  set block [ord::get_db_block]
  set classes [glitch_nets $block]

  if {[$block findNonDefaultRule $rule_name] eq "NULL"} {
    create_ndr -name $rule_name -width *1 -spacing *$spacing_factor
  }
  set rule [$block findNonDefaultRule $rule_name]
  if {$rule eq "NULL"} { error "space_glitch_nets: rule $rule_name was not created" }

  set counts [dict create]
  puts [format "%-8s %6s %6s %6s" class found ruled other]
  dict for {class nets} $classes {
    set ruled 0
    set other 0
    foreach net $nets {
      if {[$net getNonDefaultRule] eq "NULL"} {
        assign_ndr -ndr $rule_name -net [$net getName]
      }
      set current [$net getNonDefaultRule]
      if {$current eq "NULL"} {
        error "space_glitch_nets: net [$net getName] did not take rule $rule_name"
      }
      if {[$current getName] eq $rule_name} { incr ruled } else { incr other }
    }
    puts [format "%-8s %6d %6d %6d" $class [llength $nets] $ruled $other]
    dict set counts $class $ruled
  }
  return $counts
}
