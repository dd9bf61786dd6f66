# Sign-off configuration of edec_compact, release 1.4: release 1.3's RTL laid out anew in the compact die
include = ["signoff/edec_compact.limits.toml", "signoff/edec_common.toml"]
design = "build/error_clear/design.json"

[files]
synth = "build/compact/synth/edec.v"
def = "build/compact/flow/final.def"
gds = "build/compact/flow/final.gds"
