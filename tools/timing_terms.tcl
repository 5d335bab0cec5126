# ======================================================================
# timing_terms.tcl: crosstalk terms of the layout's timer
# ======================================================================

# Crosstalk from switching neighbours' windows, on (1) or off (0), under
# the timer's sign-off aim with its fitted terms, layout recipes and noise
# cures off, so that only the coupling terms move paths. A reading with
# them off equals the plain one. The aim is kept in a saved database, so
# a stage ends it (off) before saving.
if {$::flow_crosstalk_terms eq "off"} {
  set_signoff_aim -off
  return
}
set_signoff_aim
set_signoff_parts -layout 0 -tight_blocks 0 -timecheck_fences 0 -noise_cures 0 \
  -fitted_terms 0 -crosstalk_terms $::flow_crosstalk_terms
