# Sign-off settings of edec at 122.4 MHz that both revisions and the compact derivative share
include = ["signoff/edec_block.toml"]

[[mode]]
name = "func"
sdc = ["constraints/edec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edec_shift.sdc"]
