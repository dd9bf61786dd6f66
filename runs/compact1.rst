Run compact1: first floorplan of the compact derivative
========================================================

This run laid out ``edec_compact`` for the first time, at commit c2590ad, from the synthesis of
release 1.3's RTL that release 1.3's sign-off uses as its reference (``build/error_clear/synth``).
The floorplan is the plan's: 237 rows, a die of 3,674.16 × 918.54 µm, ``u_handoff`` in the north
row between ``u_stage_hi`` and ``u_flag_queue``, the first revision's channels and 100 µm
outlets, and a placement density of 0.72. It went to GDS in about a minute, and the sign-off
was stopped after 20 minutes, once its timing groups had failed, to lay out the second attempt.

Floorplan and global route
--------------------------

The floorplan check passed with 64.8% starting utilization. At global placement 909,439 µm² of
cells stood in 1,720,447 µm² of free rows (52.9%, against 32.4% in the first revision). The
trial global route of the placement and the global route of the spare stage's layout ended
without overflow. The congestion summary of the global route (``make compact-congestion``),
which leaves out the routing cells under the macros and their halos, against the same summary
of release 1.3's first revision::

                                    compact1      first revision (release 1.3)
  cells above 90% of capacity       437 (1.10%)   362 (0.59%)
  cells above 100%                  0             0
  wire length, global route         4,990,716 µm  5,788,008 µm

The map (``doc/congestion_compact.png``) shows the crowded cells where the plan expected them:
along the band's bottom edge over the four ``u_prob_hi`` macros, where their pins face the band,
in the outlet between engines 2 and 3, and in two spots of the band near x = 2,800 and 3,100 µm
over and east of engine 3, where the header decoder meets the engines. Each of the eight worst
cells reads 100%, none more. Placed timing was within the aim: setup +0.240 ns and hold
+0.148 ns on the global routes, the worst setup path the read of ``u_stage_hi`` into its capture
register ``rd_data[0]``, +0.255 and +0.139 ns on the flow's own extraction of the final
layout, so detailed routing was started.

Spare grid
----------

At the first revision's spare pitch of 200 µm the spare stage failed: 59 registers lay beyond
150 µm of a cluster, the farthest 186.9 µm (engine 3's ``lo_wr_data`` registers just east of its
east outlet, where the grid point falls into the outlet and is dropped). At 180 µm, 26 still lay
beyond, up to 171.5 µm, in the corners of the open south row east of the engines, which one row
of points through its middle cannot reach. With free points of the macro rows split into two at
the quarters of the row's height, every register lay within 141.4 µm of one of 99 clusters
(2.12% of the other cells). This is finding 45 of the design review.

Sign-off
--------

The groups that had finished when the run was stopped passed, but for two::

  FAIL  slack   fail setup/func/slow_1p08V_125C: -0.00666 ns (at least 0),
        u_engine[0].u_core.u_token.node[0]$_DFFE_PP_/Q to u_engine[0].u_core.u_bool.split[7]$_DFFE_PP_/D;
        1 of 21276 endpoints miss
  FAIL  clocks  fail port_skew/func/slow_1p08V_125C/fab_clk: 0.9418 ns (at most 0.5),
        u_stream_in.u_fab.spare_beat[61]$_DFFE_PP_/CLK at 1.66, mean 0.7184; 69 of 194 port registers over
        fail slew/func/typ_1p20V_25C: 161.39 ps (at most 150), u_engine[2].u_core.u_fifo.entries[6]$_DFFE_PP_/CLK;
        12 of 9767 pins over

Passed before the stop: lock, design, size, placement, structure, bench, grid, antenna,
crossings, equiv, parasitics, electrical, corners, constrained, exceptions, sdc, coverage,
routing, macros, power, lvs, ir, rtl and gatesim. DRC, mutants and the goals had not finished,
and none of this run's figures is recorded.

Causes and fixes
----------------

The setup miss is the engines' two-cycle bool loop. Engine 0's token logic stands over its
own pair (x ≈ 560 µm) and its bool logic over engine 1's (x ≈ 1,030 to 1,130 µm), because the
west of the band also holds the front end and engine 1, so one ``sg13g2_o21ai_1`` drives a
net of 118 fF with a 1.77 ns slew. The flow's final extraction, with the nominal rules at both
corners, read that path at +0.255 ns and sign-off's maximum RC at −0.007 ns, 0.26 ns apart,
where release 1.3's first revision read 0.07 ns apart. The second attempt repairs setup with
0.3 ns in hand at the clock tree and at global routing (``setup_margin`` in
``flow/compact.tcl``).

The ``fab_clk`` port skew comes from the netlist, not the layout. The synthesis of the changed
RTL alone gates the stream input's 69-bit spare beat with 12 clock gates, which release 1.3's
layouts hold ungated (1,078 gates against 1,066), and those are ``fab_clk``'s port registers.
A gate puts its bank a gate and a tree level later than the rest, and the tree builder does
not balance them (skew 1.0 ns on ``fab_clk``, against 0.02 ns in release 1.3). The derivative
gets a synthesis of its own, by the flow's script with release 1.3's clock gating: the spare
beat is added to the bits that get no gate. That gives exactly release 1.3's 1,066 gates for
5,531 bits.

The clock slew at the typical corner is at six registers of a narrow gate in engine 2's FIFO
and at those of a second gate. The gate and its registers lie within 80 µm of each other in the
crowded strip over engine 2's ``u_prob_hi``, where the router reaches each pin through stacked
vias up to Metal5. No setting was changed for it, and the second attempt's sign-off is judged
again.

======================================  ===========  ====================================
figure                                  compact1     first revision of release 1.3 (eco13)
======================================  ===========  ====================================
die (µm)                                3,674.16 ×   4,233.60 × 1,058.40
                                        918.54
starting utilization                    64.8%        48.7%
free-row fill at global placement       52.9%        32.4%
global route, cells above 90%           1.10%        0.59%
setup slack, sign-off (ns)              −0.007       +0.381
fab_clk port registers from the mean,   0.928        0.011
slow, clock report (ns)
clock slew, typical (ps)                161          132
======================================  ===========  ====================================
