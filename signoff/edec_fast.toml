# Sign-off configuration of edec_fast, release 1.5: the compact derivative's slot at 130 MHz, from
# release 1.3's RTL with the speed grade's patches
include = ["signoff/edec_fast.limits.toml", "signoff/edec_block.toml"]
design = "build/fast/design.json"

[[mode]]
name = "func"
sdc = ["constraints/edec_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edec_shift.sdc"]

# the routed layout's folder; a trial layout elsewhere is read with -D layout=FOLDER
[vars]
layout = "build/fast/flow"

[files]
synth = "build/fast/synth/edec.v"
def = "$layout/final.def"
gds = "$layout/final.gds"
