# ======================================================================
# bpf_array-g1200.toml: settings of the top's 1.2 GHz speed grade
# ======================================================================

[vars]
period_ps = "833"

# ----------------------------------------------------------------------
# Goal: the grade's period
# ----------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 0.833
