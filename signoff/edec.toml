# Sign-off configuration of edec, first revision
include = ["signoff/edec.limits.toml", "signoff/edec_common.toml"]
design = "design.json"

[files]
synth = "build/synth/edec.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

