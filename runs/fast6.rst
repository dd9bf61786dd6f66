Run fast6: the speed grade, signed off
======================================

This run built ``edec_fast`` from commit eaf0e1d: release 1.3's RTL with the five speed grade
patches, synthesized at 7.692 ns, laid out by ``make fast`` on the compact derivative's
floorplan and repaired once more on its routed extraction. ``make signoff-edec_fast
SIGNOFF_FLAGS=--record`` ended in ``SIGNOFF PASS``::

  PASS  slack        42 of 42 items passed, 110 s
  PASS  clocks       16 of 16 items passed, 195 s
  PASS  power        4 of 4 items passed, 735 s
  PASS  drc          3 of 3 items passed, 2467 s
  PASS  goals        4 of 4 items passed, 0 s
  figures: bench_cycles_per_mb=337 synth_cells=40575 die_area_um2=3.3749e+06 core_area_um2=3.2733e+06
      cell_area_um2=1.1333e+06 wire_length_um=4.3924e+06 power_mw=40.927 period_ns=7.692
      setup_slack_ns=0.11191 hold_slack_ns=0.082323 timed_endpoints=48820 exceptions=20
      excepted_endpoints=628 max_delays_ns=57.692
  SIGNOFF PASS edec_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The equivalence and RTL checks ran against the patched RTL, both modes were timed at the slow,
typical and fast corners, and every goal of the locked limits was met. The RTL check notes that 30
of its 32,923 compare points, the engines' ``u_bool.split`` registers, rest on 20,000 random
cycles rather than a proof; equivalence proved them.

Netlist, placement and global route
-----------------------------------

The patched RTL's synthesis gave 40,575 cells and 9,875 registers (compact2: 40,557 and 9,767).
The 108 more registers are the engines' configuration copies (264 bits), less the bits of
``frame_cfg`` that frame control no longer holds, and each engine's ``prob_next`` and
``first_bool``. Synthesis gave 1,074 gates of its own and kept the 12 instantiated ones. The four
engine fences held 3,368 to 3,586 cells each over their pairs, and the engines' cells ended with
their centres within 8 µm of their pairs' centres in x (handoff report). Global routing ended
without overflow, with 0.73% of the routing cells outside the macros above 90% of their capacity
(compact2: 0.47%), the fullest east of engine 3's pair where the header decoder starts::

  congestion: 291 cells (0.73%) above 90% of their capacity
  congestion: 0 cells (0.00%) above 100% of their capacity
  congestion:  100.0% at (3178.5, 270.0) um, 242 um east of u_engine\[3\].u_core.u_prob_hi.u_macro

The flow read +0.032 ns of setup on the global routes and −0.372 ns after detailed routing, on
one read request from engine 3's window to the staging arbiter, about 2 mm away
(``u_engine[3].u_core.u_window.ring[1]`` to ``u_stage_ctrl.rd_addr[6]``). The repair stage on
the routed extraction resized 11 cells and added one hold cell::

  timing: worst setup slack at the slow corner 0.051 ns
  timing: worst hold slack at the fast corner 0.088 ns

Clock
-----

No gate ended more than 0.15 ns after the target as the trees were built, so none moved; 760
pads balance the branches. The own clock report at the slow corner::

  registers    8893    2.687    2.787    2.896    0.208
  srams          17    2.275    2.364    2.489    0.214

and at the fast corner 1.192 to 1.295 ns for the registers and 1.025 to 1.115 ns for the SRAMs.
The SRAMs are clocked 0.42 ns ahead of the registers' mean at the slow corner (target 0.5 ns on
the placement's wires) and 0.17 ns at the fast one. The port registers are within 0.090 ns of
the clock's mean, and the clock pins' slew at typical is 126 ps (sign-off).

Flow against sign-off
---------------------

On sign-off's worst 20 setup endpoints the flow's own timing of the final layout (its extraction
with sign-off's scaling) reads 0.076 ns less slack on average, from 0.286 ns less to 0.003 ns more
(``make compare-slack-fast``). On the SRAM reads the two agree within 3 ps; the difference is on
the read requests into the staging arbiter, where the flow reads 0.07 to 0.29 ns less.

Against compact2
----------------

The groups are timed on each run's own sign-off extraction with ``scripts/path_groups.tcl``.

=========================================  ====================  ====================
Figure                                     compact2 (8.169 ns)   fast6 (7.692 ns)
=========================================  ====================  ====================
SRAM reads into capture registers          +0.350 ns             +0.343 ns
SRAM inputs                                +4.253 ns             +3.837 ns
bool loop, first cycle                     +0.389 ns             +1.156 ns
bool loop, second cycle                    +1.124 ns             +1.191 ns
token start (capture registers)            +0.791 ns             +1.156 ns
handoff ring, in and out                   +0.559, +0.559 ns     +0.608, +0.519 ns
crossings                                  +3.830 ns             +2.276 ns
out of frame control                       not timed apart       +0.926 ns
ports N, S, E, W (worst of in and out)     +1.632, +1.490,       +1.724, +1.703,
                                           +1.235, +1.468 ns     +0.796, +1.370 ns
every path (sign-off's setup)              +0.350 ns             +0.112 ns
hold, fast corner (sign-off)               +0.108 ns             +0.082 ns
SRAM clock advance, slow and fast          none                  0.42 and 0.17 ns
hold at the SRAM inputs, fast              +0.108 ns             +0.082 ns
hold delay cells (count, area)             2,987, 37,977 µm²     2,533, 26,331 µm²
delay cells at loop registers' data pins   10                    1
clock latency, slow (sign-off)             2.62 ns               2.78 ns
register skew, slow (own report)           0.371 ns              0.208 ns
clock skew, port skew (sign-off)           0.389, 0.249 ns       0.21, 0.109 ns
power, workload                            38.60 mW              40.93 mW
  flops, tree, gates                       19.63, 14.27,         19.71, 16.10,
                                           2.28 mW               2.49 mW
  combinational, SRAMs, leakage            1.94, 0.48, 0.02 mW   2.12, 0.50, 0.02 mW
cell area, spares counted                  1,108,393 µm²         1,133,269 µm²
  logic, hold, tree, repair, spares        918,644, 37,977,      928,395, 26,331,
  (own count)                              54,911, 73,582,       70,629, 85,845,
                                           24,005 µm²            24,005 µm²
static IR drop                             0.09%                 0.12%
routing cells above 90%                    0.47%                 0.73%
wire length                                3.745 m               4.392 m
flow minus sign-off, worst 20 endpoints    not compared          −0.076 ns on average
=========================================  ====================  ====================

The row "hold at the SRAM inputs, fast" was checked again with ``scripts/sram_slack.tcl``, which
times the SRAM inputs apart from every other endpoint (``make sram-slack-fast``). In both layouts
the block's worst hold path ends at an SRAM input (``u_ctx_above`` ``A_DIN[0]`` in compact2,
``A_DIN[2]`` in fast6), so the row equals the block's worst hold and stands as written. Away from
the SRAM inputs sign-off's own report reads +0.117 ns (compact2) and +0.131 ns (fast6).

Compact2's 38.60 mW scaled to 130 MHz is 41.0 mW. Against that, the clock tree draws 0.94 mW
more (the 0.20 ns slew target and the SRAM branches) and the flops 1.14 mW less, since the
configuration copies are gated and frame control no longer holds the partition sizes. The hold
delay cells fell by a third, because the SRAMs' inputs see a clock 0.42 ns earlier. The cell area
is 8,431 µm² under the goal, most of the growth in the tree and the repair, and the wire length
grew by 17%, with the engines held over their pairs and the logic of the other units packed
around the fences.

Own checks
----------

``make own-checks-fast`` passed: the outline, 4:1 at 3,674.16 × 918.54 µm; the scan shift through
the eight chains (982 bits on chain 0, 1,270 or 1,271 on the others); the clock report at both
corners; the spare report (105 clusters, every register within 141.6 µm); the four-state reset
check on the speed grade's netlist; the power breakdown; the handoff report; the cell area by
kind; the slack by path group; the flow-against-sign-off comparison; the port trace against
release 1.3 (12 runs, 7,189,580 records equal); and the pin comparison against ``edec_compact``,
0 moved pins on every edge and 0 moved macros.

Not checked here: the shift mode's slack by group, and power at any workload other than the
bench's.
