# Flow settings of edec_compact

# Release 1.3's RTL, with the status count and error clear changes, synthesized on its own.
set netlist build/compact/synth/edec.v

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

# The free rows outside the channels and outlets hold 1,720,447 um2 here against 2,813,719 um2 in
# the first revision. Its final cells filled 39% of them under a target of 0.45, 15% above the fill.
# About 1.07 mm2 of cells fill 62% of the smaller rows, and the same margin gives 0.72.
set place_density 0.72

# Spares: at release 1.3's pitch of 200 um the smaller core holds 84 clusters, 1.8% of the cells.
# The number of points goes with the inverse of the pitch, so 180 um gives about 2%.
set spare_pitch 180.0

# East of the engines the south row is open for about 630 um. A row of points through its middle
# leaves registers in its corners up to 172 um from a cluster, so free points of the macro rows
# split into two, at the quarters of the row's height. The gaps between the macros of the north
# row, 119 um wide east of u_handoff, get two points each, since no grid point may land there.
set spare_split_rows 1

# Sign-off's slow corner, with the maximum RC, read the engines' bool loop 0.26 ns slower than the
# flow's nominal extraction, where a weak cell drives a long net across the crowded band (run
# compact1). Setup is repaired with that much in hand.
set setup_margin 0.3
