# Sign-off configuration of edec, first revision
include = ["signoff/edec.limits.toml", "signoff/edec_common.toml"]
design = "design.json"

[files]
synth = "build/synth/edec.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"


# Release 1.1 recovers power by clock gating: at most 44.7 mW at the workload, 30% below release 1.0's
# 63.8 mW, with no more cell area and no more synthesized cells than release 1.0 had.
[[goal]]
figure = "power_mw"
max = 44.7

[[goal]]
figure = "cell_area_um2"
max = 1110674

[[goal]]
figure = "synth_cells"
max = 50880
