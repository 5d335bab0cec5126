# ======================================================================
# drop_ports.tcl: turn output ports of a netlist into wires
# ======================================================================

# Usage: tclsh drop_ports.tcl SOURCE.v TARGET.v PORT...
# The scan outputs carry the chains, which the RTL ties low, so they are
# taken off both sides of an equivalence check.

lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

# Port list of the first module
if {![regexp -indices {module\s+[^\s(]+\s*\(([^;]*)\)\s*;} $text -> list_range]} {
  error "drop_ports: no module header in $source"
}
lassign $list_range first last
set names {}
foreach name [split [string range $text $first $last] ,] {
  set name [string trim $name]
  if {$name ni $ports} {
    lappend names $name
  }
}
set text [string replace $text $first $last [join $names ", "]]

# Declarations
foreach port $ports {
  set pattern "(\n\\s*)output(\\s*\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;"
  if {![regsub $pattern $text "\\1wire\\2 $port;" text]} {
    error "drop_ports: no output $port in $source"
  }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
