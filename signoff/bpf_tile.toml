# ======================================================================
# bpf_tile.toml: sign-off configuration of the filter tile
# ======================================================================

# One configuration for both speed grades: -D grade=g1062 selects the
# 1.0625 GHz grade, and the default is the 1.2 GHz grade. The grade names
# the run, its design description (whose bench runs at the grade's
# period) and a file of the grade's own settings (signoff/bpf_tile-GRADE.toml).
include = ["signoff/bpf_tile.limits.toml", "signoff/bpf_tile-$grade.toml"]
name    = "bpf_tile-$grade"
design  = "designs/bpf_tile-$grade.json"

[vars]
grade = "g1200"

[files]
synth = "build/bpf_tile/1_synth.v"
def   = "build/bpf_tile/6_final.def"
gds   = "build/bpf_tile/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

# The constraints take the clock period from CLK_PERIOD_PS, which each
# grade's file sets as period_ps.
[[mode]]
name = "func"
sdc  = ["constraints/bpf_tile.sdc"]
vars = { CLK_PERIOD_PS = "$period_ps" }

[[mode]]
name = "shift"
sdc  = ["constraints/bpf_tile.sdc"]
vars = { CLK_PERIOD_PS = "$period_ps" }

# ----------------------------------------------------------------------
# Port budgets of the hop between tiles and of the scan ports
# ----------------------------------------------------------------------

# Inputs may arrive 470 ps after the edge at both grades. The out_ delay
# in functional mode follows the period (the grade's file).
[[timing.port]]
name      = "in_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "cfg_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "rst_n"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
output_ns = [0.0, 0.700]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 48.6                  # a whole hop of spine wire and the next tile's pin

[[timing.port]]
name       = "scan_*"
modes      = ["func", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name      = "clk"
modes     = ["func", "shift"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched by the flow after placement"

# ----------------------------------------------------------------------
# Committed views rebuilt from the netlist
# ----------------------------------------------------------------------

[[rebuilt]]
committed = "flow/tile/bpf_tile.pins"
built     = "build/bpf_tile/pins/bpf_tile.pins"
