Run sp4: the single-port derivative, signed off
===============================================

This run built ``edec_sp`` from commit 0cbd875: release 1.3's RTL with the five single-port
patches, synthesized with the derivative's memories and laid out by ``make sp`` with run sp2's
north row (``runs/sp1.rst``), then repaired once more on its routed extraction.
``make signoff-edec_sp SIGNOFF_FLAGS=--record`` ended in ``SIGNOFF PASS``::

  PASS  slack        42 of 42 items passed, 96 s
  PASS  clocks       16 of 16 items passed, 176 s
  PASS  power        4 of 4 items passed, 668 s
  PASS  drc          3 of 3 items passed, 2768 s
  PASS  goals        4 of 4 items passed, 0 s
  figures: bench_cycles_per_mb=337 synth_cells=40715 die_area_um2=3.1028e+06 core_area_um2=3.0054e+06
      cell_area_um2=1.1164e+06 wire_length_um=4.453e+06 power_mw=39.294 period_ns=8.169
      setup_slack_ns=0.35647 hold_slack_ns=0.12704 timed_endpoints=47994 exceptions=20
      excepted_endpoints=628 max_delays_ns=58.169
  SIGNOFF PASS edec_sp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The equivalence and RTL checks ran against the patched RTL, both modes were timed at the slow,
typical and fast corners, and every goal of the locked limits was met. The RTL check notes that 32
of its 31,936 compare points, the engines' ``u_bool.split`` registers, rest on 20,000 random
cycles rather than a proof; equivalence proved them. The mutants were 27 of 30 over all modules and
19 of 20 in control logic. The same layout had passed
every check but the record in a first whole sign-off before (``build/signoff/edec_sp_try1``), with
the same figures. ``make sp`` from the committed settings rebuilt the final DEF byte for byte
(MD5 80a14b21...), from synthesis to GDS in 1.5 minutes.

Netlist, placement and routing
------------------------------

Synthesis of the patched RTL gave 40,715 cells and 9,742 registers (compact2: 40,557 and 9,767).
Each memory's one port register set replaces its separate write and read registers, 25 bits
fewer in all. Placement put
910,023 µm² of cells in 1,734,128 µm² of free rows (52.5%; compact2 52.9%). Global routing ended
without overflow, with 0.99% of the routing cells outside the macros above 90% of their capacity,
the fullest south of ``u_ctx_above`` where the header decoder starts, as in compact2 and fast6::

  congestion: 397 cells (0.99%) above 90% of their capacity
  congestion: 0 cells (0.00%) above 100% of their capacity
  congestion:  100.0% at (3063.5, 550.8) um, 235 um south of u_hdr_dec.u_ctx_above.u_macro

Detailed routing ended with no violation, and the repair stage on the routed extraction found
nothing to repair (setup +0.337 ns, hold +0.130 ns on the flow's own extraction). The tightest
path runs from engine 3's read request to the handoff ring's port address register, 1.27 mm away,
through the select between the turn's read and write address (handoff report)::

  handoff_report: engine 3 into the ring: 0.337 ns from u_engine[3].u_core.fetch_col[3]$_DFFE_PP0P_/Q to u_handoff.port_addr[7]$_DFF_P_/D

No SRAM clock was advanced: the SRAM reads keep +0.624 ns on the final extraction.

Flow against sign-off
---------------------

On sign-off's worst 20 setup endpoints the flow's own timing of the final layout reads 0.004 ns
less slack on average, from 0.033 ns less to 0.001 ns more (``make compare-slack-sp``). Here the
worst endpoints are the engines' handoff requests and the SRAM reads, on which the two agree; the
read requests into the staging arbiter, where the speed grade's flow read up to 0.29 ns less, are
not among them.

Against compact2
----------------

The groups are timed on each run's own final extraction with ``scripts/path_groups.tcl``. The SRAM
inputs' setup and hold are read apart from the rest in sign-off's own timing tables of the
functional mode (``timing/func/*/sta.tsv``); ``make sram-slack-sp`` reads the same on the flow's
extraction, within 3 ps.

=========================================  =====================  =====================
Figure                                     compact2               sp4
=========================================  =====================  =====================
macros                                     13, 1,200,434 µm²      12, 935,100 µm²
die                                        3,674.16 × 918.54 µm   3,522.96 × 880.74 µm
                                           (3,374,863 µm²)        (3,102,812 µm²)
cells in the free rows at placement        909,475 of 1,720,447   910,023 of 1,734,128
                                           µm² (52.9%)            µm² (52.5%)
cycles a macroblock, workload              337                    337
SRAM reads into capture registers          +0.350 ns              +0.624 ns
SRAM inputs, setup (slow, sign-off)        +4.253 ns              +3.988 ns
SRAM inputs, hold (fast, sign-off)         +0.108 ns              +0.127 ns
every other endpoint, hold (fast,          +0.117 ns              +0.135 ns
sign-off)
bool loop, first cycle                     +0.389 ns              +1.169 ns
bool loop, second cycle                    +1.124 ns              +1.296 ns
token start (capture registers)            +0.791 ns              +1.169 ns
handoff ring, in and out                   +0.559, +0.559 ns      +0.337, +0.907 ns
crossings                                  +3.830 ns              +5.462 ns
out of frame control                       not timed apart        +0.352 ns
ports N, S, E, W (worst of in and out)     +1.632, +1.490,        +1.543, +1.551,
                                           +1.235, +1.468 ns      +1.063, +1.251 ns
every path (sign-off's setup)              +0.350 ns              +0.356 ns
hold, fast corner (sign-off)               +0.108 ns              +0.127 ns
hold delay cells (count, area)             2,987, 37,977 µm²      3,274, 41,581 µm²
clock latency, slow (sign-off)             2.62 ns                2.61 ns
register skew, slow (own report)           0.371 ns               0.401 ns
clock skew, port skew (sign-off)           0.389, 0.249 ns        0.406, 0.253 ns
clock slew, typical (sign-off)             130 ps                 126 ps
power, workload                            38.60 mW               39.29 mW
  flops, tree, gates                       19.63, 14.27,          19.49, 15.04,
                                           2.28 mW                2.28 mW
  combinational, SRAMs, leakage            1.94, 0.48, 0.02 mW    1.98, 0.49, 0.02 mW
cell area, spares counted (sign-off)       1,108,393 µm²          1,116,444 µm²
  logic, hold, tree, repair, spares        918,644, 37,977,       918,537, 41,581,
  (own count)                              54,911, 73,582,        57,591, 77,469,
                                           24,005 µm²             23,090 µm²
static IR drop                             0.09%                  0.10%
routing cells above 90%                    0.47%                  0.99%
wire length                                3.745 m                4.453 m
flow minus sign-off, worst 20 endpoints    not compared           −0.004 ns on average
=========================================  =====================  =====================

The die is 8.1% smaller at the same density in the rows, and the design keeps its cycles. The
SRAM reads gain 0.27 ns from the single-port macros' faster access. The handoff ring's input group
falls to +0.337 ns, because its port address register now selects between the turn's read and
write address and engine 3 reads from 1.27 mm away. The workload draws 0.69 mW more, and the clock
tree alone 0.77 mW more. The wire is 19% longer than compact2's, close to fast6's 17% with the
same engine fences and tree settings. The cell area is 16,456 µm² under the goal, with 287 more
hold delay cells than compact2.

Own checks
----------

``make own-checks-sp`` passed: the outline, 4:1 at 3,522.96 × 880.74 µm, with every macro in its
row and orientation; the scan shift through the eight chains (19,612 bits); the clock report at
both corners (registers 2.469 to 2.870 ns at slow, 1.090 to 1.318 ns at fast; port registers
within 0.213 ns of the clock's mean); the spare report (101 clusters, 1,616 cells, 2.11%, every
register within 142.5 µm); the four-state reset check on the derivative's netlist; the power
breakdown; the handoff report (engines 0 to 3 at 1,587, 885, 566 and 1,268 µm from the ring's pin
edge); the cell area by kind; the slack by path group at both corners; the SRAM slack report; the
flow-against-sign-off comparison; and the pin comparison against ``edec_compact``, every pin on
its edge and layer, in its order, with its shape (``make compare-pins-sp``). ``make views-sp``
made the hand-off views with every view check passed.

Not checked here: the four-state reset check on the patched RTL itself (the script takes its RTL
list from the released design description, so only the netlist ran), the shift mode's slack by
group, and power at any workload other than the bench's.
