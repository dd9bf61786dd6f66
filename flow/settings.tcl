# Flow settings of edec

# kit and design
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner slow_1p08V_125C
set macro_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
}

# Cells come from the open platform's views, as sign-off reads them, and memories from the kit,
# whose 1P Liberty states the output load limit in the library's own unit.
proc kit_view {folder file} {
  global platform pdk
  if {[string match RM_* $file]} {
    return $pdk/sg13g2_sram/$folder/$file
  }
  return $platform/$folder/$file
}

# inputs and results
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/synth/edec.v"}]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set sdc_func constraints/edec_func.sdc
set threads 6
set layout_threads 8

# The second revision gives the east 5% of the length to the neighbour; 0 builds the first revision.
set east_cut [expr {[info exists ::env(EAST_CUT)] ? $::env(EAST_CUT) : 0.0}]
set east_strip 0.05

# Floorplan. The outline is frozen at the 274 rows that the scan netlist of the RTL frozen for the
# first release needed at 50% starting utilization (a die of 4,233.60 x 1,058.40 um).
set utilization 0.50
set core_rows 274
set aspect 4.0
set die_margin_x 10.08
set die_margin_y 11.34
set macro_halo 4.0
set outlet_width 100.0
set channel_height 60.0
set north_gap 160.0
set south_gap 140.0

# Macro rows from the west: engine pairs by number, the south pin gap, the north pin gap. In the
# north row the last macro closes the row at the east limit and the one before it sits midway.
set south_row {0 1 u_handoff gap 2 3}
set north_row {u_stage_lo gap u_stage_hi u_flag_queue u_ctx_above}

# Free length in um west of a north-row macro, from its neighbour's edge or from the end of the pin
# gap. A macro without one follows its neighbour two halos apart, and the one before the last sits
# midway. An engine's number ends the row at the east edge of its pair instead of the east limit.
set north_spaces {}
set north_east_engine ""

# pins
set pin_layer_ns Metal2
set pin_layer_ew Metal3
set pin_pitch_ns 1.44
set pin_pitch_ew 1.26
set pin_pitch_west 5.04

# scan twins of the flops
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# power grid
set rail_width 0.44
set strap_m5_width 2.0
set strap_tm1_width 4.0
set strap_tm1_pitch 100.8
set strap_m5_macro_pitch 20.16

# placement
set place_density 0.45
set outlet_density 10

# Scan chains: chain 0 for fab_clk, the rest for clk. Synchronizer stages may sit inside a chain
# but never at its end.
set scan_chains 8
set scan_band 40.0
set scan_port_buffer sg13g2_buf_2
set sync_flops {*sync*.stage\[* *_rst_to_*.stage\[*}

# Clock tree: an unloaded trunk from the west pin to the middle of the band, then arms that halve
# the core's length three times down to eight taps, each the root of a built tree below it.
set timing_corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set clock_trunk_cell sg13g2_buf_16
set clock_trunk_step 250.0
set clock_tap_levels 3
set clock_fanout 8
set clock_max_skew 0.15
set clock_max_slew 0.22

# A narrow gate drives its registers without a buffer only while every one lies within about 100
# um of the gate. A gate on a wider bank gets a buffer level or more below it, so it hangs ahead of
# its tap with the wide gates.
set clock_gate_reach 100.0
set clock_gate_tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Pad a branch below the taps one buffer at a time while it is more than half a pad stage (about
# 0.1 ns at the slow corner) early, so that each branch ends within half a stage of the target.
# Estimated wires misjudge one tree against another by up to 0.1 ns, so a finer pad overshoots.
# A gate alone on its eighth's gate net has no tree above it and starts about 0.6 ns early, so
# the last round that pads is the sixth.
set clock_pad_cell sg13g2_buf_16
set clock_pad_threshold 0.05
set clock_pad_rounds 7

# Spare cells, for logic changes on metal alone: a cluster of this mix, with its own tie cells, at
# each point of a staggered grid of this pitch, which puts every register within about 150 um of
# one (run spares1). Points stand this far from a macro's halo and from the core's east edge.
set spare_prefix spare
set spare_pitch 200.0
set spare_edge 25.0
set spare_reach 150.0
set spare_split_rows 0
set spare_mix {
  sg13g2_inv_1 sg13g2_inv_4 sg13g2_buf_8 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1
  sg13g2_nor2b_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xnor2_1 sg13g2_mux2_2 sg13g2_dlygate4sd3_1
  sg13g2_sdfrbpq_1
}
# The spare flop is held out of reset with its clock, data and scan pins tied low.
set spare_high_pins {RESET_B}

# Repair setup to this slack at the tree and at global routing; 0 aims at slack 0.
set setup_margin 0.0

# Clock the SRAMs this much ahead of the registers, on a branch of their own off each tap; 0 hangs
# them on the taps' trees with the registers.
set sram_clock_advance 0.0

# Hang a clock gate whose bank comes out later than its tap's registers by more than this on an
# earlier point of the trunk, one stage a round in the first rounds; 0 leaves every gate where the
# tree put it.
set clock_gate_late 0.0
set clock_gate_late_rounds 3

# Place each engine's cells over its own pair, and clock its registers from the tap nearest the
# pair's centre; 0 leaves both to placement and to the registers' positions. The fence is this
# much larger than the engine's cells fill at the placement density.
set engine_regions 0
set engine_fence_margin 1.15

# Repair hold to 0.15 ns, because sign-off's extraction at the fast corner reads 60 to 75 ps less
# hold slack at the SRAM inputs than the estimated wires that the repair works on.
set hold_margin 0.15

# Repair the routed layout's timing on its extraction in a stage of its own (flow/route_repair.tcl),
# with hold to this slack, which only the changed nets' new routes can move; 0 ends the flow at
# detailed routing. The Makefile runs the stage for the configurations that set it.
set routed_repair 0
set routed_hold_margin 0.02

# Keep limits with margin, because delay cells and long wires into the SRAMs read slower once
# extracted than estimated.
set slew_margin 40
set cap_margin 20
set tie_high sg13g2_tiehi/L_HI
set tie_low sg13g2_tielo/L_LO
set tie_separation 2.0

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set route_adjustments {Metal2 0.25 Metal3 0.15 Metal4 0.0 Metal5 0.0}
set route_iterations 100
set route_detail_iterations 64
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# Fill the rows with plain fillers: the decap cells break rule M1.b of the kit's deck.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Keep placement repair off probe, antenna and clock-gate cells; the instantiated gates stay.
set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}
set rc_file $platform/setRC.tcl
set rcx_rules $platform/IHP_rcx_patterns.rules

# Capacitance scale of each timing corner on the estimated and extracted wires; empty keeps the
# nominal values at both.
set rc_corner_scale {}

# A configuration other than edec, named by FLOW_CONFIG, changes some of the settings above.
if {[info exists ::env(FLOW_CONFIG)] && $::env(FLOW_CONFIG) ne ""} {
  source flow/$::env(FLOW_CONFIG).tcl
}
