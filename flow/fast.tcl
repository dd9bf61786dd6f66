# Flow settings of edec_fast

# The compact derivative's outline, macro rows, pins, grid, density and spare grid.
source flow/compact.tcl

# Release 1.3's RTL with the speed grade's patches, synthesized at 7.692 ns, as make names it
# (build/fast/synth/edec.v).
set netlist $::env(FLOW_NETLIST)
set sdc_func constraints/edec_fast_func.sdc

# Time the slow corner on sign-off's maximum RC and the fast one on its minimum RC, in every stage,
# so that the repairs see what sign-off reads. The compact derivative's 0.3 ns of setup held in
# hand in place of that is dropped.
set rc_file flow/rc_signoff.tcl
set rc_corner_scale {slow 1.12 fast 0.88}
set setup_margin 0.0

# Clock the 13 SRAMs 0.5 ns ahead of the registers. At 7.692 ns the reads of u_stage_hi miss by
# 0.11 ns with the registers' clock, while the SRAM inputs keep 3.79 ns of setup (compact2's
# layout timed at the speed grade's period).
set sram_clock_advance 0.5

# A gate whose bank ends more than 0.15 ns after the target, as the trees are built, moves one
# trunk stage earlier. In compact2 two of the engines' slot gates ended 0.23 and 0.26 ns late on
# one buffer. Later rounds would only chase the pads' own overshoot.
set clock_gate_late 0.15
set clock_gate_late_rounds 1

# Place each engine over its own pair and clock it from one tap.
set engine_regions 1

# Build the tree to 0.20 ns of slew at the slow corner. compact1 read 161 ps at typical on clock
# pins under a target of 0.22 ns on nominal wires, so the typical slew is about 0.73 of the target
# and 0.20 ns gives about 146 ps against sign-off's 150 ps, before the maximum RC that the tree is
# now built on.
set clock_max_slew 0.20

# Repair the last setup misses on the routed layout's extraction. A long net from engine 3's window
# to the staging arbiter read +0.03 ns on the global routes and -0.40 ns once routed (run fast6).
set routed_repair 1
