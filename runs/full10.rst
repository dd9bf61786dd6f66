Run full10: both gated revisions signed off, and release 1.1
============================================================

This run was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 94afea8, with a
copy of the specification's limits beside it: the clock gating of run gating1, the narrowed
exceptions of run exceptions1 and the second revision's cut that keeps each clock gate's bank
together (run full8). It took 78 minutes with both sign-offs side by side. Both passed, with every
goal of release 1.1::

  PASS  power        4 of 4 items passed
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS edec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  frozen       5 of 5 items passed
  PASS  clocks       16 of 16 items passed
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS edec_rev2: 30 passed; not applicable: rebuilt, levels, faults, record

The first revision's final DEF is byte-identical to run full8's. The figures were written to
``runs/signoff.csv``. Every own check passed on both layouts: the four-state reset check, the scan
shift through the eight chains (19,662 bits), the clock report at both corners, the outline check,
the power breakdown, the comparison of the two revisions' pins (0 moved on the north, south and
west edges, 67 east pins moved with the edge, 0 SRAMs moved) and the comparison of each revision's
pin file with release 1.0's::

  compare-pins-release: pins/edec.pins.csv equals release 1.0's pins/edec.pins.csv, every port and macro
  compare-pins-release: pins/edec_rev2.pins.csv equals release 1.0's pins/edec_rev2.pins.csv, every port and macro

Figures
-------

======================================  ==============  ==============  ==============  ==============
Figure                                  edec 1.0        edec 1.1        rev2 1.0        rev2 1.1
                                        (full5)         (full10)        (full5)         (full10)
======================================  ==============  ==============  ==============  ==============
workload power (mW)                     63.81           37.49           63.8            37.48
setup slack, slow (ns)                  +0.333          +0.489          +0.375          +0.478
hold slack, fast (ns)                   +0.083          +0.089          +0.099          +0.094
cell area (um2)                         1,110,674       1,069,797       1,114,281       1,072,855
synthesized cells                       50,880          40,354          50,880          40,354
clock latency, slow (ns)                2.92            3.14            2.92            3.14
clock skew (ns)                         0.435           0.684           0.453           0.654
clock slew, typical (ps)                101             131             129             133
static IR drop                          0.06%           0.08%           0.08%           0.08%
======================================  ==============  ==============  ==============  ==============

Power by unit and class of the first revision (``make power-breakdown``, mW):

==============  ======  ==========  ===========  =============  =====  =====
Unit            Flops   Clock tree  Clock gates  Combinational  SRAMs  Total
==============  ======  ==========  ===========  =============  =====  =====
u_stream_in     5.39    2.20        0.00         0.04           0.00   7.63
u_stage_ctrl    2.09    1.14        0.00         0.01           0.04   3.29
u_hdr_dec       1.21    2.33        1.13         0.10           0.00   4.78
u_flag_queue    0.40    0.22        0.03         0.08           0.01   0.73
u_engine[0]     1.69    1.28        0.25         0.36           0.11   3.70
u_engine[1]     1.69    1.22        0.26         0.30           0.11   3.57
u_engine[2]     1.69    1.33        0.25         0.31           0.11   3.70
u_engine[3]     1.70    1.51        0.25         0.34           0.11   3.92
u_handoff       1.12    0.73        0.04         0.01           0.00   1.90
u_coef_merge    0.74    0.18        0.17         0.09           0.00   1.18
u_frame_ctrl    1.32    0.59        0.00         0.00           0.00   1.90
edec            0.58    0.30        0.00         0.33           0.00   1.21
all             19.60   13.04       2.39         1.98           0.48   37.49
==============  ======  ==========  ===========  =============  =====  =====

Leakage is 0.016 mW in all. The second revision's table differs by at most 0.02 mW in any cell
(37.48 mW in all). Release 1.0's table is in run record gating1.

Clock gates by the unit of the registers below them (clock report): 586 in the header decoder, 112
in each engine (including the two slot gates), 25 in the handoff, 22 in the merge and 15 in the flag
queue, 1,096 in all.

Clock report on each layout's own extraction (``clk``, registers):

=====================  ==========================  ==========================
Corner                 edec: min, mean, max, skew  rev2: min, mean, max, skew
=====================  ==========================  ==========================
slow                   2.796, 2.989, 3.417, 0.621  2.802, 2.990, 3.388, 0.586
fast                   1.245, 1.326, 1.507, 0.262  1.247, 1.327, 1.493, 0.246
=====================  ==========================  ==========================

The eight taps lie within 0.051 ns of each other at the slow corner, and the port registers of
``clk`` within 0.225 ns of the clock's mean (0.213 ns of their own).

Bounding paths
--------------

=========================================  ===============================================  ========
Path                                       From, to                                         Slack
=========================================  ===============================================  ========
worst setup, slow, edec                    ``u_stage_ctrl.u_stage_lo.u_macro`` to           +0.489
                                           ``u_stage_ctrl.u_stage_lo.rd_data[31]``
worst setup, slow, rev2                    the same                                         +0.478
worst hold, fast, edec                     ``u_handoff.sram_wr_addr[3]`` to the handoff     +0.089
                                           SRAM
worst hold, fast, rev2                     ``u_handoff.sram_wr_addr[7]`` to the handoff     +0.094
                                           SRAM
worst gate enable, setup, slow, edec       ``u_engine[2].u_core.u_bool.split[1]`` to        +1.478
                                           ``clockgate$_992``
worst gate enable, setup, slow, rev2       ``u_engine[3].u_core.u_bool.split[0]`` to        +1.307
                                           ``clockgate$_844``
worst gate enable, hold, fast, edec        ``u_hdr_dec.u_mb.u_nearmv.stage[0]`` to          +0.191
                                           ``clockgate$_406``
worst gate enable, hold, fast, rev2        the same                                         +0.186
=========================================  ===============================================  ========

The setup and hold paths are sign-off's (``timing/func``), the gate-enable paths the clock
report's, which counts register paths only.

The bool loop
-------------

In release 1.0 the worst setup path ended in an enable flop of the bool loop
(``u_engine[1].u_core.u_token.node[1]`` to ``u_bool.split[7]``, +0.501 ns on that layout's extracted
parasitics at the slow corner, with 30 cells). In release 1.1 the ``range``, ``split`` and ``value``
registers of every engine sit behind gates of four bits each. The loop's worst path is the same
one, now +0.621 ns with 29 cells. Synthesis had already folded the enable multiplexer into the last
gate of the path in release 1.0, so the depth fell by one cell only, and the data path by 0.20 ns
(6.33 against 6.53 ns). The launching register now sits behind a narrow gate whose branch arrives
0.43 ns after the capturing one, against 0.29 ns before, which takes back part of that gain. These
figures come from an OpenSTA report of the paths into ``u_bool.split`` on each final DEF with its
own SPEF and the functional constraints, not from sign-off, and the loop is no longer the block's
worst path.

Release and hand-off views
--------------------------

``signoff run signoff/edec.toml --release`` and ``signoff run signoff/edec_rev2.toml --release``
then ran side by side in the same checkout, with the recorded figures::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS edec: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS edec_rev2: 31 passed; not applicable: rebuilt, levels, faults

``make views-all`` failed twice in the same checkout before it passed. OpenROAD crashed (signal 11)
on reading the stand-alone functional SDC, because the writer had put the value of the FIFO bound's
register variable, a list of object handles, into it (fixed in 1b5f7ee). The stand-alone shift SDC
then named ``clk`` before creating it, because the writer emitted the shift file's new reset delays
ahead of the common lines, and lost 486 port delays (fixed in f365cf2). With the writer of f365cf2
copied into the checkout, every view check of both revisions passed. The layouts and the sign-off
read neither file.
