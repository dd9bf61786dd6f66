Run compact2: the compact derivative, signed off
=================================================

This run built ``edec_compact`` from commit a5063b8 with the three fixes that run compact1
showed: a synthesis of its own with release 1.3's clock gating, setup repaired with 0.3 ns in
hand, and spare points in the gaps of the north row. ``make compact`` took it from synthesis to
GDS in about a minute, and ``make signoff-edec_compact SIGNOFF_FLAGS=--record`` ended in
``SIGNOFF PASS`` after 49 minutes, 45 of them in DRC::

  PASS  slack        42 of 42 items passed, 104 s
  PASS  clocks       16 of 16 items passed, 182 s
  PASS  drc          3 of 3 items passed, 2675 s
  PASS  goals        4 of 4 items passed, 0 s
  figures: bench_cycles_per_mb=337 synth_cells=40557 die_area_um2=3.3749e+06 core_area_um2=3.2733e+06
    cell_area_um2=1.1084e+06 wire_length_um=3.7455e+06 power_mw=38.603 period_ns=8.169 setup_slack_ns=0.35024
    hold_slack_ns=0.10779 ...
  SIGNOFF PASS edec_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The equivalence and RTL checks ran against release 1.3's RTL, both modes were timed at the slow,
typical and fast corners, and every goal of the locked limits was met. A clean clone of a5063b8
built ``edec`` and ``edec_rev2`` to final DEFs byte-identical to run eco13's, and the derivative
byte-identical to this run's.

Netlist, floorplan and global route
-----------------------------------

The derivative's synthesis gives release 1.3's 1,066 clock gates for 5,531 bits, and 40,557
cells (release 1.3's netlist of the same RTL has 40,547). The floorplan is compact1's. The
placement was timed at +0.337 ns on ``clk`` and +0.297 ns on ``fab_clk`` with ideal clocks, and
the global route at +0.292 ns of setup and +0.149 ns of hold, with no overflow. The worst setup
paths on the global routes are the reads of ``u_stage_hi``, from the macro to its capture
registers (``rd_data[3]`` and ``rd_data[0]``), which carry the SRAM's 6.56 ns access; the bool
loop of compact1 is no longer among them. The congestion
summary of the global route (``make compact-congestion``)::

  congestion: 186 cells (0.47%) above 90% of their capacity
  congestion: 0 cells (0.00%) above 100% of their capacity
  congestion:  100.0% at (3157.5, 399.6) um, 238 um north of u_engine\[3\].u_core.u_prob_hi.u_macro
  congestion:  100.0% at (3106.5, 385.2) um, 185 um north of u_engine\[3\].u_core.u_prob_hi.u_macro
  congestion:  100.0% at (2854.5, 421.2) um, 110 um north of u_engine\[3\].u_core.u_prob_hi.u_macro

The fullest routing cells lie in the band where engine 3 meets the header decoder, east of and
over engine 3's pair, where 476 cells stand in a box of 100 × 70 µm, most of them synthesized
logic with 81 repair buffers. The strip over the ``u_prob_hi`` macros, where their pins face the
band, is the other crowded place. Fewer cells are crowded than in compact1 (0.47% against
1.10% above 90%) and than in release 1.3's first revision (0.59%).

Own checks
----------

The floorplan check of the final layout, the scan shift through the eight chains (982 bits on
chain 0 and 1,255 on each of the others), the clock report at both corners, the spare report,
the four-state reset check on the derivative's netlist, the power breakdown and the handoff
report all passed (``make own-checks-compact``). The clock report puts ``fab_clk``'s port
registers within 0.014 ns of the clock's mean at the slow corner (0.928 ns in compact1). The
hand-off views (``make views-compact``) passed every view check: the LEF is 3,674.16 ×
918.54 µm with 248 pins, and each Liberty model has 246 pins with clock-to-output arcs from 1.47 to
4.70 ns at slow, 0.92 to 2.90 at typical and 0.62 to 1.94 ns at fast.

Against release 1.3's first revision
------------------------------------

The first revision's figures are run eco13's sign-off, and its congestion, handoff and cell area
figures come from the same scripts on eco13's layouts.

=============================================  ==========================  ==========================
figure                                         ``edec`` 1.3 (eco13)        ``edec_compact`` (compact2)
=============================================  ==========================  ==========================
die (µm)                                       4,233.60 × 1,058.40         3,674.16 × 918.54
die area (µm²)                                 4,480,842                   3,374,863
core (µm)                                      4,213.44 × 1,035.72         3,653.76 × 895.86
utilization, cells and macros over the core    52.9%                       70.5%
free-row fill at global placement, target      32.4%, 0.45                 52.9%, 0.72
global route, routing cells above 90%          0.59%                       0.47%
worst routing cell                             100%, over engine 3's       100%, east of engine 3's
                                               ``u_prob_hi``               pair
wire length (µm)                               4,542,706                   3,745,482
setup slack, slow (ns)                         +0.381                      +0.350
setup path                                     engine 3 ``u_prob_lo`` read ``u_stage_hi`` read data to
                                               to ``u_bool.split[7]``      its capture register
hold slack, fast (ns)                          +0.064                      +0.108
hold path                                      ``u_handoff`` write data    ``u_hdr_dec`` context write
                                               to ``u_handoff``            data to ``u_ctx_above``
clock latency, slow (ns)                       3.06                        2.62
clock skew, port-register spread (ns)          0.287, 0.198                0.389, 0.249
clock slew, typical (ps)                       132                         130
power, workload (mW)                           40.65                       38.60
flops, clock tree, gates (mW)                  19.62, 16.28, 2.28          19.63, 14.27, 2.28
combinational, SRAMs, leakage (mW)             1.98, 0.48, 0.02            1.94, 0.48, 0.02
cell area, sign-off (µm²)                      1,109,700                   1,108,393
logic, hold, tree (µm²)                        919,380, 34,327, 51,993     918,644, 37,977, 54,911
repair, spares (µm²)                           81,859, 22,633              73,582, 24,005
static IR drop                                 0.074%                      0.090%
=============================================  ==========================  ==========================

The cell areas by kind are ``make cell-area`` on the final netlists, with the areas of the
typical Liberty and the fillers left out. They add up to 1,110,193 and 1,109,119 µm², within
0.1% of sign-off's figures, which count the cells of the DEF. Power by class is ``make
power-breakdown`` on sign-off's table.

The handoff ring moved from the south row beside engines 1 and 2 to the north row, across the
band. The handoff report (``make handoff-report``, slow and fast corners, each layout's own
extraction) gives the distance from the middle of the ring's pin edge to the centroid of each
engine's cells, along x and y, and the worst path each way:

======  =================  ================  ==================  ================
engine  distance, eco13    distance,         setup into / out    setup into / out
        (µm)               compact2 (µm)     of the ring, eco13  of the ring,
                                             (ns)                compact2 (ns)
======  =================  ================  ==================  ================
0       840                1,083             4.60 / 2.47         6.37 / 2.36
1       424                748               3.17 / 3.07         3.28 / 2.91
2       824                377               2.86 / 3.04         3.43 / 2.85
3       1,220              709               4.96 / 3.60         2.18 / 3.73
======  =================  ================  ==================  ================

Hold on these paths is at least 0.144 ns at the fast corner in compact2 and 0.147 ns in eco13.
The worst path into the ring starts at engine 3's row register and ends at the ring's read
address, 2.18 ns of setup in hand.

The clock skew rose from 0.29 to 0.39 ns. The own clock report at the slow corner puts the latest
registers behind two of the engines' wide slot gates, engine 1's and engine 2's second ones,
which hang on the buffer beside tap 4 and reach their 44 registers at 2.72 to 2.75 ns, against
2.38 to 2.67 ns for every tap's tree and narrow gate. No register on a port path is among them,
and sign-off's port-register window passed at 0.25 ns against its bound of 0.3 ns.

Not checked in this run: the ``--release`` bars, which run release14 checks. The mutants over
all modules are 26 of 30, release 1.3's figure, with the same survivor, and the control mutants
19 of 20.
