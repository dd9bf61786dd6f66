Run full5: both revisions signed off, and release 1.0
=====================================================

This run was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit ee64c3e, with a
copy of the specification's limits beside it. It built both revisions from synthesis to GDS and
started the two whole sign-offs side by side. ``make signoff`` itself took 83 minutes, and the
second revision's sign-off, run again as below, 66 minutes. The DRC deck's extra rules were the
longest part of each sign-off (78 and 66 minutes). The layouts carry
the outlets of route8, the balanced clock branches and hold margin of timing1, the ECO of eco2 and
the bench of mutants2.

The first revision's sign-off passed on this run, with its figures recorded::

  PASS  goals        2 of 2 items passed
  PASS  drc          3 of 3 items passed, 4673 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS edec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The second revision's sign-off was killed for want of memory about 20 minutes in, while run full4's
last DRC decks still ran beside it. It was started again alone in the same checkout, on the same
built layouts, and passed::

  PASS  frozen       5 of 5 items passed, 392 s
        note: pins: frozen.except allows 67 changes
  PASS  drc          3 of 3 items passed, 3958 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS edec_rev2: 30 passed; not applicable: rebuilt, levels, faults, record

Own checks
----------

``make signoff`` then ran the project's own checks. The four-state check and the scan shift of the
first revision passed, but its clock report failed at both corners::

  FAIL  port registers of clk within 0.300 ns of the clock's mean: worst 0.336 ns
  FAIL  port registers of clk within 0.300 ns of their own mean: worst 0.378 ns

The report had timed the final layout on parasitics estimated from the placement. The late port
registers hang on ``clk_tap_6``, whose branch the estimate put 0.3 ns after the others. On the
layout's own extracted parasitics the same report gives 0.128 ns, and on sign-off's slow SPEF
0.175 ns, which is also what sign-off's own window measured (``port_skew_ns`` 0.175). Commit
1cc7f67 gives each final layout its own extracted SPEF in ``make clock-report`` and
``clock-report-rev2``, and lets every own check run when one fails. It changes no file that the
layouts are built from. ``make own-checks`` at that commit, on the same build, passed for both
revisions in 4.5 minutes:

==================================  ======================================  ======================================
Check                               ``edec``                                ``edec_rev2``
==================================  ======================================  ======================================
four-state (RTL and synthesis)      0 unknown samples of 11,618             (same netlist)
scan shift, eight chains            19,662 bits, 0 chains failed            19,662 bits, 0 chains failed
clock report, slow and fast         pass (port registers 0.128 ns)          pass (port registers 0.152 ns)
outline and floorplan check         pass, 53.0% of the core                 pass, 55.8% of the cut core
==================================  ======================================  ======================================

The pin comparison of the two layouts (``make compare-pins``, on the pin files written from the
final databases, which equal the committed ones)::

  compare_pins: die of the first revision  4233.6 x 1058.4 um at (0, 0)
  compare_pins: die of the second revision 4021.92 x 1058.4 um at (0, 0)
  compare_pins: east edge moved by -211.68 um
  compare_pins: north   80 pins, 0 moved or changed
  compare_pins: south   67 pins, 0 moved or changed
  compare_pins: west    32 pins, 0 moved or changed
  compare_pins: east    67 pins, 67 moved with the edge, 0 not
  compare_pins: macros 13 in the first revision, 13 in the second, 0 moved or changed
  compare_pins: PASS, kept pins and macros in place, east pins moved with the edge

Hand-off views
--------------

``make -j4 views-all`` on the same build wrote the views of both revisions into
``build/views/edec`` and ``build/views/edec_rev2`` in 5.7 minutes, and every check of
``flow/check_views.tcl`` passed for each revision: the LEF against the DEF, the three Liberty
models, the six stand-alone SDC files (each read back with the same clocks, loads, exceptions and
482 port delays as the source constraints, and each port group's slack within 1 ps of theirs),
the netlists, the SPEF scaling and the pin file.

Paths that bound the layouts
----------------------------

The worst setup path of ``func`` at the slow corner is the bool decoder's loop in engine 1, in
both revisions (+0.333 ns in ``edec``, +0.375 ns in ``edec_rev2``). It is set by logic depth:
30 cells and 7.21 ns of data from ``u_token.node[1]`` to ``u_bool.split[7]``, with both registers
on ``clk_tap_2``'s tree::

  Startpoint: u_engine[1].u_core.u_token.node[1]$_DFFE_PP_
  Endpoint: u_engine[1].u_core.u_bool.split[7]$_DFFE_PP_
      3.0622 ^ u_engine[1].u_core.u_token.node[1]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_2)
     10.2722 ^ u_engine[1].u_core.u_bool.split[7]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
     10.9267 ^ u_engine[1].u_core.u_bool.split[7]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
      0.2652   10.9468   clock reconvergence pessimism
     -0.3416   10.6052   library setup time
      0.3331   slack (MET)

The capture clock arrives 0.30 ns before the launch clock, and 0.04 ns before it after the
reconvergence credit, so skew inside one tap's tree costs this path a little. The header decoder's own bool loop follows
at +0.348 ns. The worst ``shift`` path at the slow corner starts at a ``s_axis`` input
(``s_axis_tdata[60]`` to ``u_stream_in.u_fab.give_beats[2]``, +25.36 ns), set by the 10 ns input
budget of shift mode.

The worst hold path at the fast corner ends at an SRAM input in both modes: a write address of
``u_handoff`` in ``edec`` (+0.083 ns) and a read address of it in ``edec_rev2`` (+0.099 ns). It is
set by the macro's hold time of 0.30 ns against 0.42 ns of data, and by the hold repair margin,
not by skew::

  Startpoint: u_handoff.sram_wr_addr[6]$_DFF_P_
  Endpoint: u_handoff.u_handoff.u_macro
      1.2631 ^ u_handoff.sram_wr_addr[6]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      1.6162 ^ rebuffer4418/X (sg13g2_dlygate4sd1_1)
      1.6839 ^ u_handoff.u_handoff.u_macro/A_ADDR[6] (RM_IHPSG13_2P_512x32_c2_bm_bist)
      1.3577 ^ u_handoff.u_handoff.u_macro/A_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
     -0.1081    1.2996   clock reconvergence pessimism
      0.3012    1.6008   library hold time
      0.0831   slack (MET)

The repair margin of 0.15 ns (flow settings) is what sign-off's extraction leaves +0.08 to
+0.10 ns of.

Release
-------

After the whole runs, ``signoff run --release`` was run on each configuration in the same
checkout, with the recorded figures in ``runs/signoff.csv``. Both passed, with the record check
comparing every main figure. A release of over 10,000 cells leaves out the DRC deck's extra rules,
which the whole runs above had passed::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS edec: 30 passed; not applicable: frozen, rebuilt, levels, faults

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS edec_rev2: 31 passed; not applicable: rebuilt, levels, faults

They took 16 and 15 minutes.

Figures
-------

=====================================  ==============  ==============  ==============
Figure                                 full3 (edec)    full5 edec      full5 edec_rev2
=====================================  ==============  ==============  ==============
verdict                                PASS            PASS            PASS
die (um)                               4,233.60 x      4,233.60 x      4,021.92 x
                                       1,058.40        1,058.40        1,058.40
die area (um2)                         4,480,842       4,480,842       4,256,800
utilization after routing (%)          52.8            53.0            55.8
setup slack, worst (ns)                +0.360          +0.333          +0.375
hold slack, worst (ns)                 +0.025          +0.083          +0.099
clock latency, clk, slow (ns)          2.890           2.918           2.920
clock skew, clk (ns)                   0.522           0.435           0.453
port skew (ns)                         0.151           0.175           0.204
clock-pin slew at typical (ps)         105             101             129
static IR drop (%)                     0.07            0.06            0.08
power, workload (mW)                   63.4            63.8            63.8
cell area (um2)                        1,105,620       1,110,674       1,114,281
wire length (um)                       4,810,730       4,796,862       4,759,436
cells added, resized, moved (ECO)                                      474, 1,068, 33,075
=====================================  ==============  ==============  ==============

Not judged here: the RC corners are the kit's one nominal extraction scaled by 1.12 and 0.88, the
activity for power comes from a run without cell delays, the SRAMs are black boxes in LVS, and
the release runs left out the DRC deck's extra rules. Setup slack is 27 ps below full3's, while
skew and hold improved. In full3 the worst setup path was engine 0's bool loop with a 0.6 ns hold
delay cell at its end (run record timing1); in full5 it is engine 1's, without one.
