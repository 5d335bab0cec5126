# ======================================================================
# handoff_sdc.tcl: one hand-off SDC, read and written in a timer session
# ======================================================================
#
# Reads one SDC on a netlist and writes the constraints that the timer
# then holds, as plain SDC. make handoff runs it twice for each level,
# grade, mode and corner:
#
#   write  reads sign-off's reading of the level's SDC (the constraints as
#          sign-off's timer held them, in ns) on the hand-off netlist, and
#          writes them in the libraries' units: that is the hand-off copy.
#   check  reads the hand-off copy alone, in a fresh session, with every
#          Tcl command that could reach a file, another program or the
#          environment refused, and writes it back in ns, for
#          scripts/handoff_sdc.py to compare with sign-off's reading.
#
# Environment:
#   HANDOFF_LIBS      Liberty files of the corner, the kit's and the tile's
#   HANDOFF_NETLIST   hand-off netlist of the level
#   HANDOFF_TOP       the level's module
#   HANDOFF_IN        SDC to read
#   HANDOFF_IN_UNIT   time unit of HANDOFF_IN's figures: ns, or lib for
#                     the libraries' unit
#   HANDOFF_OUT       SDC to write
#   HANDOFF_OUT_UNIT  time unit of the written figures: ns or lib
#   HANDOFF_LOCKED    1 to refuse file, program and environment access
#                     while HANDOFF_IN is read

foreach name {HANDOFF_LIBS HANDOFF_NETLIST HANDOFF_TOP HANDOFF_IN HANDOFF_IN_UNIT HANDOFF_OUT HANDOFF_OUT_UNIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_sdc.tcl: $name is not set"
  }
}
foreach file [concat $::env(HANDOFF_LIBS) [list $::env(HANDOFF_NETLIST) $::env(HANDOFF_IN)]] {
  if {![file readable $file]} {
    error "handoff_sdc.tcl: cannot read $file"
  }
}

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

# The libraries' time unit, which an SDC's figures are in unless a
# session says otherwise
set lib_scale [sta::unit_scale time]
set unit_names {1e-12 ps 1e-09 ns}
set lib_unit ""
dict for {scale name} $unit_names {
  if {abs($lib_scale - $scale) < 1e-3 * $scale} { set lib_unit $name }
}
if {$lib_unit eq ""} {
  error "handoff_sdc.tcl: the libraries' time unit ($lib_scale s) is neither ps nor ns"
}
proc unit_of {word} {
  global lib_unit
  if {$word eq "lib"} { return $lib_unit }
  if {$word ni {ps ns}} { error "handoff_sdc.tcl: unknown time unit $word" }
  return $word
}

# ----------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------

set_cmd_units -time [unit_of $::env(HANDOFF_IN_UNIT)]

# A hand-off copy must load with nothing beside it: while it is read,
# sourcing, opening or globbing a file, running a program, loading a
# package and reading the environment all stop the session.
set locked [expr {[info exists ::env(HANDOFF_LOCKED)] && $::env(HANDOFF_LOCKED) eq "1"}]
set refused {}
foreach command {source open exec load glob cd pwd socket package} {
  if {[info commands ::$command] ne ""} { lappend refused $command }
}
if {$locked} {
  set in_file $::env(HANDOFF_IN)
  set env_copy [array get ::env]
  foreach command $refused {
    rename ::$command ::handoff_refused_$command
    proc ::$command {args} [format {error "hand-off SDC: '%s' is refused, the copy must load with nothing beside it"} $command]
  }
  array unset ::env
  set status [catch {read_sdc $in_file} message]
  array set ::env $env_copy
  if {$status} {
    puts "handoff_sdc.tcl: reading $in_file failed: $message"
    exit 1
  }
  foreach command $refused {
    rename ::$command {}
    rename ::handoff_refused_$command ::$command
  }
} else {
  read_sdc $::env(HANDOFF_IN)
}

# ----------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------

set_cmd_units -time [unit_of $::env(HANDOFF_OUT_UNIT)]
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_OUT)
set cap_scale [sta::unit_scale capacitance]
set cap_unit ""
dict for {scale name} {1e-15 fF 1e-12 pF} {
  if {abs($cap_scale - $scale) < 1e-3 * $scale} { set cap_unit $name }
}
if {$cap_unit eq ""} {
  error "handoff_sdc.tcl: the session's capacitance unit ($cap_scale F) is neither fF nor pF"
}
puts "handoff_sdc.tcl: $::env(HANDOFF_IN) read in [unit_of $::env(HANDOFF_IN_UNIT)],\
 $::env(HANDOFF_OUT) written in [unit_of $::env(HANDOFF_OUT_UNIT)], capacitance in $cap_unit"
