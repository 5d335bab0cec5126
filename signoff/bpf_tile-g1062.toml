# ======================================================================
# bpf_tile-g1062.toml: settings of the tile's 1.0625 GHz speed grade
# ======================================================================

[vars]
period_ps = "941"

# ----------------------------------------------------------------------
# out_ budget: data at the pin 220 ps after the edge, as an output delay
# of the period less the 30 ps setup uncertainty and the 220 ps
# ----------------------------------------------------------------------

[[timing.port]]
name      = "out_*"
modes     = ["func"]
output_ns = [0.0, 0.691]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 48.6                  # a whole hop of spine wire and the next tile's pin
