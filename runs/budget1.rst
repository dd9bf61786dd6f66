Run budget1: the compact derivative timed at 7.692 ns
======================================================

This run timed the routed layout of run compact2 (``build/compact/flow/final.def``) with
``scripts/path_groups.tcl`` at the slow corner, on the parasitics that sign-off extracted for
compact2 (its slow SPEF, capacitance times 1.12), once with the released functional constraints
at 8.169 ns and once with ``constraints/edec_fast_func.sdc`` at 7.692 ns, from commit 8cf75d8.
A third session timed the same layout at the fast corner for hold. At 8.169 ns the report's
worst slack is the +0.350 ns that sign-off read for compact2, on the same path.

Setup slack by group
--------------------

================================  ========  ========  ======  ====================================
Group                             8.169 ns  7.692 ns  missed  Worst path at 7.692 ns
================================  ========  ========  ======  ====================================
SRAM reads into capture           +0.350    −0.112    28      ``u_stage_hi`` B_DOUT[0] to
                                                              ``rd_data[0]``
SRAM inputs                       +4.253    +3.791    0       ``u_engine[0].u_core.lo_en`` to
                                                              ``u_prob_lo`` A_WEN
bool loop, first cycle            +0.389    −0.074    1       ``u_token.node[0]`` to
                                                              ``u_bool.split[7]`` (engine 1)
bool loop, second cycle           +1.124    +0.662    0       ``u_bool.split[0]`` to a clock gate's
                                                              enable (engine 1)
token start (capture registers)   +0.791    +0.328    0       ``u_prob_lo.rd_data[13]`` to
                                                              ``u_bool.split[7]`` (engine 1)
handoff ring's unit               +0.559    +0.097    0       ``u_handoff`` B_DOUT[4] to its
                                                              capture register
crossings                         +3.830    +3.830    0       ``scan_in[0]`` to a freed-count
                                                              synchronizer's scan input
FIFO words                        +6.029    +6.029    0       ``storage[62]`` to ``ring_wr_ring[0]``
north ports, in and out           +1.632    +1.632    0       ``s_axis_tdest[2]`` to
                                  +3.692    +3.692            ``give_beats[3]``
south ports, in and out           +1.490    +1.027    0       ``m_axis_tready`` to
                                  +2.688    +2.226            ``m_axis_tdata[60]``
east ports, in and out            +1.235    +0.773    0       ``hdr_ready`` to a clock gate's
                                  +2.391    +1.928            enable
west ports, in and out            +1.468    +1.243    0       ``scan_in[6]`` to a scan input
                                  +1.760    +1.535
every path                        +0.350    −0.112    29
================================  ========  ========  ======  ====================================

Hold at the fast corner, at 7.692 ns: +1.701 ns on the SRAM reads into their capture registers,
+0.108 ns on the SRAM inputs, +0.108 ns on every path.

Findings
--------

Two groups miss. The SRAM reads carry the two-port macros' access time of 6.56 ns at the slow
corner, and at 7.692 ns the reads of ``u_stage_hi`` miss by 0.112 ns with the registers' clock.
The SRAM inputs have 3.79 ns of setup to spare and the capture registers 1.70 ns of hold, so an
early SRAM clock of 0.5 ns gives the reads about +0.39 ns and still leaves 3.3 ns and 1.2 ns. The
handoff ring's reads (+0.097 ns) are SRAM reads too and gain the same.

The bool loop's first cycle misses by 0.074 ns through the 11-way select of the node's
probability from the captured word, ahead of the multiply. In this layout the second cycle has
0.66 ns to spare, which is the room that the moved select takes. Every other group keeps at least
0.77 ns, and no other RTL change follows from the budget. The budget of each group and the changes
are in the specification (Speed grade, Timing budget).

Not checked here: hold at the slow corner, and the shift mode.
