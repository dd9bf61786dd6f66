# Sign-off configuration of edec, second revision: the east 5% of the length cut by ECO
include = ["signoff/edec_rev2.limits.toml", "signoff/edec_common.toml"]
design = "design.json"

[files]
synth = "build/synth/edec.v"
def = "build/rev2/flow/final.def"
gds = "build/rev2/flow/final.gds"

# The ECO starts from the first revision's routed layout and keeps its logic, its ports and
# every pin but those of the east edge.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "logic", "pin_order", "pins"]
except = ["hdr_*"]
reason = "the east edge moves 211.68 um west with the cut, and its pins move with it at the same offsets along the edge, on the same layer and with the same shapes"

# the cut outline, 4,021.92 x 1,058.40 um = 4,256,800.13 um2
[[goal]]
figure = "die_area_um2"
max = 4256801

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
