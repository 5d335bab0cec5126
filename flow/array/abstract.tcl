# ======================================================================
# abstract.tcl: tile abstract from its placed database
# ======================================================================

source flow/common/setup.tcl

# Stands in for the routed tile's own LEF until that exists. The outline,
# the pins and the M6 supply straps are already final at placement.
read_kit
read_db $::env(FLOW_TILE_DB)
write_abstract_lef -bloat_occupied_layers $::env(FLOW_TILE_LEF)
