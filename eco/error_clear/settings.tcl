# Settings of the error clear ECO

# the release 1.2 layout of the revision, and its patch
set base_dir [expr {[info exists ::env(ECO_BASE_DIR)] ? $::env(ECO_BASE_DIR) : "build/frame_count/edec"}]
set patch_file [expr {[info exists ::env(ECO_PATCH)] ? $::env(ECO_PATCH) : "eco/error_clear/patch_edec.tsv"}]

# data pin of the register whose next state the change alters, for the timing report
set eco_endpoints {u_frame_ctrl.status_error*/D}
