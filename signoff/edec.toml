# Sign-off configuration of edec, first revision: release 1.3, the status count and error clear ECOs on the base layout
include = ["signoff/edec.limits.toml", "signoff/edec_common.toml"]
design = "build/error_clear/design.json"

[files]
synth = "build/error_clear/synth/edec.v"
def = "build/error_clear/edec/final.def"
gds = "build/error_clear/edec/final.gds"

# The ECO changes wires and vias alone: the base layers, every cell's place, the clock tree, the
# ports, the pins and the outline are the routed base's, which make rebuilds from the frozen RTL.
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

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
