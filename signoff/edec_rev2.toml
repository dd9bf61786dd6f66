# Sign-off configuration of edec, second revision: release 1.3, the status count and error clear ECOs on the cut base
include = ["signoff/edec_rev2.limits.toml", "signoff/edec_common.toml"]
design = "build/error_clear/design.json"

[files]
synth = "build/error_clear/synth/edec.v"
def = "build/error_clear/edec_rev2/final.def"
gds = "build/error_clear/edec_rev2/final.gds"

# The ECO changes wires and vias alone on the second revision's routed base, whose cut from the
# first revision is held by that base's own sign-off and by the pin comparison between revisions.
[frozen]
start = "build/rev2/flow/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

# the cut outline, 4,021.92 x 1,058.40 um = 4,256,800.13 um2
[[goal]]
figure = "die_area_um2"
max = 4256801

# Release 1.1 recovers power by clock gating: at most 44.7 mW at the workload, 30% below release 1.0's
# 63.8 mW, with no more cell area and no more synthesized cells than release 1.0 had. Release 1.2
# keeps these goals with its spare cells counted.
[[goal]]
figure = "power_mw"
max = 44.7

[[goal]]
figure = "cell_area_um2"
max = 1110674

[[goal]]
figure = "synth_cells"
max = 50880
