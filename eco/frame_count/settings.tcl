# Settings of the status count ECO

# the routed base of the revision, and its patch
set base_dir [expr {[info exists ::env(ECO_BASE_DIR)] ? $::env(ECO_BASE_DIR) : "build/flow"}]
set patch_file [expr {[info exists ::env(ECO_PATCH)] ? $::env(ECO_PATCH) : "eco/frame_count/patch_edec.tsv"}]

# data pins of the registers whose next state the change alters, for the timing report
set eco_endpoints {u_frame_ctrl.status_frames*/D}
