# ======================================================================
# bpf_array-g1062.toml: settings of the top's 1.0625 GHz speed grade
# ======================================================================

[vars]
period_ps = "941"
