# ======================================================================
# flat_top.tcl: top netlist and estimated wires for flat timing
# ======================================================================

# The top's netlist and parasitics are written from the same database,
# so that the two always match while the top is still being laid out.
set top_db      $::env(FLAT_TOP_DB)
set estimate    $::env(FLAT_ESTIMATE)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef    $::env(FLAT_TOP_SPEF)

if {![file readable $top_db]} {
  error "flat_top.tcl: missing $top_db"
}
if {$estimate ni {placement global_routing}} {
  error "flat_top.tcl: unknown estimate $estimate"
}

# The libraries set the units. Without them the estimates are written
# in fF and ps under the SPEF's pF and ns header.
set platform_dir $::env(FLOW_PLATFORM)
foreach flavor {R L SL} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set stem $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavor}VT_SS_nldm_$release
    read_liberty [lindex [glob $stem.lib $stem.lib.gz] 0]
  }
}

read_db $top_db
source $platform_dir/setRC.tcl
estimate_parasitics -$estimate -spef_file $top_spef
write_verilog $top_netlist
