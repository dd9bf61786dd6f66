# Sign-off configuration of edec_sp, release 1.6: release 1.3's RTL with the single-port memories,
# laid out anew in a smaller die
include = ["signoff/edec_sp.limits.toml", "signoff/edec_scan_crossings.toml"]
design = "build/sp/design.json"

# the staging rings, the flag queue and the handoff ring on single-port macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/edec_sp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edec_shift.sdc"]

# the routed layout's folder; a trial layout elsewhere is read with -D layout=FOLDER
[vars]
layout = "build/sp/flow"

[files]
synth = "build/sp/synth/edec.v"
def = "$layout/final.def"
gds = "$layout/final.gds"
