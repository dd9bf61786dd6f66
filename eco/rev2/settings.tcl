# Settings of the second revision

# the first revision's routed layout, which the second starts from
set first_dir [expr {[info exists ::env(FIRST_FLOW_DIR)] ? $::env(FIRST_FLOW_DIR) : "build/flow"}]

# Cells east of this point are pulled west in proportion; the strip's 75,000 um2 of cells then
# raise the density of the eastern half of the band by about a tenth.
set compress_from 2200.0
