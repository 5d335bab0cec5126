# ======================================================================
# xtalk.tcl: coupled extraction and coupling reports
# ======================================================================

# Extraction that keeps the coupling capacitances by pairs of nets, for a
# SPEF that crosstalk analysis can read
proc extract_coupled {rules spef} {
  extract_parasitics -ext_model_file $rules -pairs
  write_spef $spef
}

# Parasitics for timing, with the couplings kept for the reports below
proc read_coupled {spef args} {
  read_spef -keep_capacitive_coupling {*}$args $spef
}

# Sums over the design in fF: wire capacitance, coupled, coupled to nets
# that the design lacks
proc coupling_sums {} {
  with_output_to_variable text {report_net_couplings}
  if {![regexp {Wires have ([0-9.]+) fF, coupled ([0-9.]+), unnamed ([0-9.]+)\.} $text -> wire coupled unnamed]} {
    error "xtalk.tcl: unparsed coupling sums '$text'"
  }
  return [list $wire $coupled $unnamed]
}

# One net: its wire capacitance, coupled share and aggressors, largest
# first, in fF
proc net_couplings {net} {
  with_output_to_variable text [list report_net_couplings -digits 3 $net]
  set lines [split [string trim $text] \n]
  if {![regexp {^Net (\S+): ([0-9.]+) fF, coupled ([0-9.]+), unnamed ([0-9.]+)$} [lindex $lines 0] \
      -> name wire coupled unnamed]} {
    error "xtalk.tcl: unparsed coupling line '[lindex $lines 0]'"
  }
  set aggressors {}
  foreach line [lrange $lines 1 end] {
    if {![regexp {^\s+(\S+) ([0-9.]+)$} $line -> other value]} {
      error "xtalk.tcl: unparsed coupling line '$line'"
    }
    lappend aggressors [list $other $value]
  }
  return [list $wire $coupled $unnamed [lsort -real -decreasing -index 1 $aggressors]]
}

# Extraction that keeps every coupling however small (threshold 0), with
# the search for neighbours as wide as the extractor takes it
proc extract_every_coupling {rules spef tracks depth} {
  extract_parasitics -ext_model_file $rules -pairs -coupling_threshold 0 \
    -cc_model $tracks -context_depth $depth
  write_spef $spef
}
