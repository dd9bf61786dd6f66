# Flow settings of edec_compact

# Release 1.3's RTL, with the status count and error clear changes, synthesized on its own.
set netlist build/error_clear/synth/edec.v

# Outline: 237 rows give a die of 3,674.16 x 918.54 um, the largest 4:1 die on the row grid under
# 3,400,000 um2. The scan netlist and the macros fill about 65% of that core.
set core_rows 237
set utilization 0.65

# The derivative has no second revision, so no strip of the length is kept free of macros.
set east_strip 0.0

# u_handoff leaves the south row, which is too short for it, for the north row between u_stage_hi
# and u_flag_queue near the middle of the length.
set south_row {0 1 gap 2 3}
set north_row {u_stage_lo gap u_stage_hi u_handoff u_flag_queue u_ctx_above}

# About 1.07 mm2 of cells stand in about 1.70 mm2 of free area outside the channels (63%), against
# 39% in the first revision, whose target of 0.45 lay 15% above its fill. The same margin gives 0.72.
set place_density 0.72

# Spares: at release 1.3's pitch of 200 um the smaller core holds 84 clusters, 1.8% of the cells.
# The number of points goes with the inverse of the pitch, so 180 um gives about 2%.
set spare_pitch 180.0

# East of the engines the south row is open for about 630 um. A row of points through its middle
# leaves registers in its corners up to 172 um from a cluster, so free points of the macro rows
# split into two, at the quarters of the row's height.
set spare_split_rows 1
