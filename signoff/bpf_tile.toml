# ======================================================================
# bpf_tile.toml: sign-off configuration of the filter tile
# ======================================================================

include = "signoff/bpf_tile.limits.toml"
design  = "designs/bpf_tile.json"

[files]
synth = "build/bpf_tile/1_synth.v"
def   = "build/bpf_tile/6_final.def"
gds   = "build/bpf_tile/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bpf_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bpf_tile.sdc"]

# ----------------------------------------------------------------------
# Port budgets of the hop between tiles and of the scan ports
# ----------------------------------------------------------------------

[[timing.port]]
name      = "in_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "cfg_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "rst_n"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "out_*"
modes     = ["func", "shift"]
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
