# Flow settings of edec_sp

# The compact derivative's south row, pins, grid, density and spare grid.
source flow/compact.tcl

# Release 1.3's RTL with the single-port patches, as make names it (build/sp/synth/edec.v).
set netlist $::env(FLOW_NETLIST)
set sdc_func constraints/edec_sp_func.sdc

# single-port memories
set macro_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
}

# The single-port macros take 265,300 um2 less, and 227 rows give a die of 3,522.96 x 880.74 um
# with about the compact derivative's core outside the macros. Cells and macros then fill about
# 62% of the core instead of 65%.
set core_rows 227
set utilization 0.62

# u_stage stands west of the pin gap, where the stream input writes it, and u_ctx_above beside the
# header decoder. The row ends at engine 3's east edge, so that the header decoder keeps the whole
# core height east of the engines, where compact2's fullest routing cells lay. u_handoff stands
# 520 um east of the pin gap, with the ring's registers under it, and u_flag_queue midway between it
# and u_ctx_above. The staging arbiter settles in the middle of its five readers (about
# x = 1,500 um) whatever the row does. With u_handoff 360 um east of the gap, or right after it, the
# ring's registers stood east of their macro and the band under the arbiter was fuller (runs sp1 to
# sp3).
set north_row {u_stage gap u_handoff u_flag_queue u_ctx_above}
set north_east_engine 3
set north_spaces {u_handoff 520.0}

# Time the slow corner on sign-off's maximum RC and the fast one on its minimum RC in every stage,
# so that the repairs see what sign-off reads, with no setup held in hand.
set rc_file flow/rc_signoff.tcl
set rc_corner_scale {slow 1.12 fast 0.88}
set setup_margin 0.0

# Place each engine over its own pair and clock it from one tap.
set engine_regions 1

# Move a gate whose bank ends more than 0.15 ns after the target one trunk stage earlier, once.
set clock_gate_late 0.15
set clock_gate_late_rounds 1

# The SRAMs keep the registers' clock. Their reads into the capture registers held +0.365 ns at
# the first placement with its tree (run sp1), where the speed grade's missed.
set sram_clock_advance 0.0

# Build the tree to 0.20 ns of slew on the maximum RC, which gives about 146 ps at typical against
# sign-off's 150 ps.
set clock_max_slew 0.20

# Keep the compact derivative's spare pitch, which still gives about 2% on the shorter core: 101
# clusters, 2.14% of the other cells, and every register within 142.5 um of one (run sp2).
set spare_pitch 180.0

# Repair the last setup misses on the routed layout's own extraction, since long nets across the
# band read slower once routed than on the global routes (run fast6).
set routed_repair 1
