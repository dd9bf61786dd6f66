Run skew1: clock skew of the gated tree
=======================================

Release 1.1 (run full10) signed off with a ``clk`` skew of 0.684 ns in sign-off's figure and 0.621
ns in the clock report at the slow corner, against 0.435 ns in release 1.0 without gating. The
registers' latest arrivals all lay below narrow clock gates. This run reads where that tail came
from, changes the clock tree stage, and carries the layout through routing, the clock report and a
partial sign-off (``--only clocks,slack,electrical`` and ``--only power``, which passed). It starts
from full10's synthesis and placement, which the flow rebuilds unchanged up to the stitched
database.

Cause
-----

A narrow gate's registers arrive at the gate's own clock plus its branch below. On full10's final
layout with its own extraction, at the slow corner, a gate that drives its registers directly gives
them 0.22 to 0.35 ns after its clock pin, and one with a buffer level below it 0.35 to 0.55 ns. The
tree builder put that level below 436 of the 966 narrow gates that padding left alone, and 38 more
got two or three levels. The level follows from how far the gate sits from its registers, not from
their count. Placed by wire length, a gate sat a median 37 um and up to 909 um off the centre of its
registers, towards its enable logic. No gate whose farthest register lay within 40 um got a buffer,
and nearly every gate with one beyond 100 um did. The latest registers, at 3.59 ns late arrival,
hang on ``clockgate$_117`` and ``clockgate$_118``, whose five registers each spread over 1,245 um,
with three levels below them.

The trees below ``clk_gates_*`` added a second spread. Sized by their light loads, they came out of
``sg13g2_inv_1`` and ``sg13g2_inv_2`` at the first level and ``inv_2`` or ``inv_4`` at the leaves,
with edges of 0.17 to 0.41 ns at the leaves' inputs. The gates' clock pins in one eighth then spread
by 0.10 to 0.21 ns, set by which leaf size they hang on. These trees were built in the same pass as
the gates' own branches, so they were balanced on the gates' clock pins without the time below each
gate. Padding only raises early branches to the median narrow gate, so everything above that median
stayed as built::

  clock tree: round 1, 1088 narrow gates, means 2.606, 3.118, 3.224 and 3.350 ns at 0, 10, 50 and 90%,  up to 3.663 ns
  clock tree: round 5, branch means 3.007 to 3.663 ns, target 3.224 ns, padded: none

The earliest register (2.796 ns in the clock report) hung on ``clockgate$_1088``, the only gate on
``clk_gates_1``, which gets no tree above it and started 0.6 ns early. Four rounds of padding left
it 0.2 ns short.

Fix
---

The clock tree stage now moves every narrow gate to the centre of its registers' bounding box before
the trunk is built, and legalizes. A gate whose registers reach more than 100 um from that centre
(25 gates) hangs on ``clk_early_*`` with the slot gates, because it needs a buffer level anyway, and
each ``clk_early_*`` buffer takes at most 8 loads, with a second buffer beside it for more. The
trees below ``clk_gates_*`` are built after all the others, from ``sg13g2_buf_4``, ``buf_8`` and
``buf_16`` only, so that the builder balances each gate with its branch below it already built. A
branch is padded while it is more than 0.05 ns early, half a pad stage, in up to six rounds. Commit
83a6de2 holds the change in ``flow/cts.tcl`` and ``flow/settings.tcl``.

The fix was reached in three steps. Centring the gates and hanging the wide banks early gave 0.396
ns of skew on the extracted layout, but two early buffers drove 11 and 9 loads, over the fanout
limit of 8, and the tree below ``clk_gates_2`` came out with ``sg13g2_buf_1`` at its first level,
which put its gates' clocks at up to 3.13 ns. The second builder pass and the fanout split gave
0.251 ns, but with the pad threshold of 0.1 ns ``clk_tap_1`` stopped 0.083 ns short of the target,
and the read of ``u_stage_lo``, clocked on ``clk_tap_0``, into its capture registers on
``clk_tap_1`` lost 0.08 ns of setup (0.441 ns in the flow's final report). The threshold of half a
stage pads that tap once more. After the change::

  clock tree: 1088 narrow clock gates centred on their banks, 25 of them on banks wider than 100 um from their centre
  clock tree: round 1, 1063 narrow gates, means 2.808, 3.029, 3.089 and 3.164 ns at 0, 10, 50 and 90%,  up to 3.219 ns
  clock tree: round 5, branch means 3.039 to 3.219 ns, target 3.089 ns, padded: none

On the final layout 222 narrow gates still have a buffer below them, and their registers arrive with
those of the others (3.019 against 3.033 ns mean late arrival), because their gates' clocks now come
earlier by that much.

Results
-------

Clock report figures are midway between early and late arrival on the flow's extraction. Sign-off's
come from its own extraction.

=====================================================  ========================  ========================
Figure                                                 full10                    skew1
=====================================================  ========================  ========================
branch means after padding, slow, estimated (ns)       3.007 to 3.663            3.039 to 3.219
pad buffers                                            177                       267
registers, slow: min, mean, max, skew (ns)             2.796, 2.989, 3.417,      2.778, 2.894, 3.047,
                                                       0.621                     0.269
registers, fast: min, mean, max, skew (ns)             1.245, 1.326, 1.507,      1.242, 1.290, 1.392,
                                                       0.262                     0.149
flow's setup, slow, after the tree and final (ns)      +0.419, +0.521            +0.426, +0.530
flow's hold, fast, after the tree and final (ns)       +0.150, +0.111            +0.150, +0.117
sign-off setup slack, slow (ns)                        +0.489                    +0.408
sign-off hold slack, fast (ns)                         +0.089                    +0.091
sign-off clock skew (ns)                               0.684                     0.303
sign-off port skew (ns)                                0.336                     0.203
sign-off clock slew, typical (ps)                      131.4                     134.5
sign-off clock latency (ns)                            3.14                      3.03
workload power (mW)                                    37.49                     40.47
  clock tree                                           13.04                     15.92
cell area (um2)                                        1,069,797                 1,076,534
=====================================================  ========================  ========================

Sign-off's worst setup path is now the channel's capture register into the bool loop::

  setup/func/slow_1p08V_125C  0.40756 ns, u_engine[3].u_core.u_prob_lo.rd_data[41]$_DFF_P_/Q to u_engine[3].u_core.u_bool.split[7]$_DFFE_PP_/D

Its launch hangs on ``clk_channel_3`` (3.261 ns late), and its capture register on
``clockgate$_674`` below ``clk_gates_5`` (2.810 ns early). The late tail of the bool gates had
delayed that capture in full10 (3.127 against 3.129 ns late on the flow's extraction, now 2.970
against 3.093). The path also leaves the channel through two ``sg13g2_inv_1`` that timing repair put
in (1.09 ns between them on sign-off's extraction). On the flow's extraction it has +0.637 ns, and
the worst path into the bool loop's ``split`` registers of any engine improved from +0.620 to +0.637
ns.

Power rose by 2.98 mW, nearly all in the trees below ``clk_gates_*`` (2.08 to 5.04 mW by sign-off's
instance table). They now hold 251 buffers, 199 of them ``buf_8`` or ``buf_16``, against 177
inverters of sizes 1 to 4 before. The pads fell from 1.30 to 1.17 mW. A trial with ``sg13g2_buf_4``
and ``buf_8`` only came to 40.23 mW, with 306 pads and setup at +0.388 ns, so ``buf_16`` stays in
the list. The goal of 44.7 mW is still met.

Not run
-------

The second revision was not rebuilt on this layout, and the full sign-off and the project's own
checks (scan shift, four-state reset check) were not run. The spare cells and the ungated merge bank
of the next release are not in this layout. The stage places each gate from its own registers'
positions alone, with no fixed coordinate, so it applies unchanged where those cells move them.

