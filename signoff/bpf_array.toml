# ======================================================================
# bpf_array.toml: sign-off configuration of the filter array top
# ======================================================================

# One configuration for both speed grades: -D grade=g1062 selects the
# 1.0625 GHz grade, and the default is the 1.2 GHz grade. The grade names
# the run, its design description (whose bench runs at the grade's
# period), a file of the grade's own settings (signoff/bpf_array-GRADE.toml)
# and the tile's run of the same grade, whose power the top counts.
include = ["signoff/bpf_array.limits.toml", "signoff/bpf_array.power.toml", "signoff/bpf_array-$grade.toml"]
name    = "bpf_array-$grade"
design  = "designs/bpf_array-$grade.json"

[vars]
grade = "g1200"

[files]
synth = "build/bpf_array/1_synth.v"
def   = "build/bpf_array/6_final.def"
gds   = "build/bpf_array/6_final.gds"

# ----------------------------------------------------------------------
# Hardened tile
# ----------------------------------------------------------------------

[[macro]]
name = "bpf_tile"
lef  = "build/bpf_tile/views/bpf_tile.lef"
gds  = "build/bpf_tile/6_final.gds"
lib  = { slow = "build/bpf_tile/views/bpf_tile_ss.lib", typical = "build/bpf_tile/views/bpf_tile_tt.lib", fast = "build/bpf_tile/views/bpf_tile_ff.lib" }
report = "build/signoff/bpf_tile-$grade/report.json"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

# The constraints take the clock period from CLK_PERIOD_PS, which each
# grade's file sets as period_ps.
[[mode]]
name = "func"
sdc  = ["constraints/bpf_array.sdc"]
vars = { CLK_PERIOD_PS = "$period_ps" }

[[mode]]
name = "shift"
sdc  = ["constraints/bpf_array.sdc"]
vars = { CLK_PERIOD_PS = "$period_ps" }

# ----------------------------------------------------------------------
# Port budgets in shift mode, scan ports, clocks and resets
# ----------------------------------------------------------------------

[[timing.port]]
name      = "in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.425]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
output_ns = [0.0, 0.375]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "scan_en"
modes     = ["func", "shift"]
input_pct = [0.0, 10.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name       = "scan_*"
modes      = ["func", "shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name      = "clk"
modes     = ["func", "shift"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "pclk"
modes     = ["func", "shift"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "rst_n"
modes     = ["func", "shift"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "presetn"
modes     = ["func", "shift"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "outside resets, each taken by two-flop synchronizers in both domains"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_sync.req", "u_cfg_sync.ack"]
reason = "four-phase request and acknowledge of the configuration handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_sync.held_*", "u_cfg_sync.data*", "u_cfg_sync.error"]
reason = "request and response fields are held stable while the handshake is open"

[[crossing]]
scheme = "static"
from   = ["scan_en"]
reason = "scan enable is held at 0 in functional mode and at 1 in shift mode"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched by the flow after placement"

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# The top's die, 10% under release 1.1's 158,268 um2, with every other
# target of the specification held
[[goal]]
figure = "die_area_um2"
max    = 142000
