# ======================================================================
# parasitics.tcl: extracted wires handed to the timer
# ======================================================================

# Extraction alone leaves the timer without parasitics, so they pass
# through a SPEF file.
proc extract_for_timing {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
