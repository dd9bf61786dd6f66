# Sign-off settings of the two-port configurations of edec: macros, scan and crossings
include = ["signoff/edec_scan_crossings.toml"]

# the memories of releases 1.0 to 1.5
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
