Run gating1: clock gating by synthesis
======================================

Release 1.0 spent 44.0 mW of its 63.8 mW workload power in the flops and 17.0 mW in the clock
tree (run full6, typical corner). The register census (run census1) showed that most registers
load in a small share of the cycles, and that a gate pays for itself on power at any bank width
below an enable share of about 0.6. These runs turned the enables into gates in synthesis and
carried the gated netlist through the flow and a partial sign-off.

First attempt: no gate
----------------------

Synthesis with ``set_clock_gating`` on the functional constraints of release 1.0 built no gate at
all, for any minimum bank width (1, 2, 4 and 8 were tried)::

  module edec: 0 clock gates for 0 bits, of which 0 keep a multiplexer; no gate for 69 bits in small
  sets and 279 with a late or untimed enable

Only 348 of 7,490 enable bits were even candidates. Each unit synthesized alone, with its reset on a
port, did get gates (the row engine 64 gates for 352 bits, the merge 12 for 67), so the cause lay at
the top. Synthesis keeps the multiplexer of every register behind an asynchronous reset that it
cannot time. At the top every reset passes the test-mode bypass of ``edec_reset_sync``, a
multiplexer between the reset pin and the synchronizer, and the functional mode leaves both inputs
of that multiplexer untimed: ``test_mode`` is held by case analysis and the reset pins are bounded
by maximum delays. A copy of the RTL without the bypass gave 1,174 gates for 6,161 bits, which
confirmed the cause. A case analysis of ``test_mode`` alone, a mux cell instantiated for the bypass,
named reset inputs and asynchronous clock groups each still gave no gate.

Fix: constraints for synthesis
------------------------------

``constraints/edec_synth.sdc`` reads the functional mode, drops the case analysis of ``test_mode``
and the reset pins' maximum delays, and times ``rst_n``, ``fab_rst_n`` and ``test_mode`` as static
inputs. ``test_mode`` gets an input delay of minus half a ``clk`` period, because a delay timed to
``clk`` alone turned its reset paths into the ``fab_clk`` registers into cross-clock paths of about
1 ns, which synthesis missed by 0.79 ns. Layout and sign-off still read the functional and shift
modes unchanged. The minimum bank width is 2 bits: the census put the break-even on power at one
bit, and two bits is the smallest bank whose gate (30.8 um2) needs less area than the enable
multiplexers it replaces (2 x 18.1 um2 for ``mux2``). Synthesis splits a wider bank over several
gates by the gate's drive, so the gates hold 2 to 6 bits each, 44 for the partition slots.

======================================  ============  ============  ============
Synthesis                               release 1.0   gated         gated, new
                                                                    exceptions
======================================  ============  ============  ============
inferred gates                          0             1,128         1,088
bits behind inferred gates              0             5,897         5,662
cells                                   50,893        39,759        40,367
======================================  ============  ============  ============

The last column is the same synthesis after the narrowed timing exceptions of run exceptions1.
Their FIFO bound now names the registers that read the word, and the stream input's configuration
register (``u_stream_in.u_clk.cfg``, 235 bits) lost its gates with it.

Layout
------

The floorplan now takes the 274 rows of the frozen outline from the settings, since the smaller
netlist would give a smaller die. The scan stage connects the test enable of every inferred gate,
which synthesis ties low, to ``scan_en``. The first clock tree hung all gates on the untreed buffer
ahead of each tap, as release 1.0 did for its eight gates. With up to 288 gates on one such net the
tree builder was given that net too, and the gated branches then came out late: the slot gates'
branches at 3.58 to 3.76 ns and the narrow gates' at 3.21 ns (median) against 2.82 to 2.89 ns at
the taps (slow corner, estimated wires). The tree now keeps the slot gates and the channels on the
untreed ``clk_early_*``, hangs the narrow gates on ``clk_gates_*`` with a tree below, and pads every
branch up to the latest tap or the median narrow gate, whichever is later::

  clock tree: round 5, 1128 narrow gates, means 3.020, 3.151, 3.221 and 3.338 ns at 0, 10, 50 and
  90%,  up to 3.629 ns
  clock tree: round 5, branch means 3.020 to 3.629 ns, target 3.218 ns, padded: none
  clock tree: 171 pad buffers

Partial sign-off
----------------

``signoff run signoff/edec.toml --only power,slack,clocks,electrical,structure,crossings,equiv,rtl,size,goals``
on the first gated layout (commit 15fcb0f, before the new exceptions) passed every check it ran;
``goals`` failed only on figures that a partial run does not measure (die and cell area, cycles a
macroblock). The power goal passed::

  PASS  power        4 of 4 items passed, 374 s
  power_mw: 36.117 (at most 44.7)
  synth_cells: 39746 (at most 50880)

======================================  ============  ============
Figure                                  full6         gated, first
                                        (release 1.0) layout
======================================  ============  ============
workload power (mW)                     63.81         36.12
  sequential                            44.04         18.42
  clock                                 17.02         15.24
  combinational                         2.28          1.99
setup slack, slow, func (ns)            +0.333        +0.532
hold slack, fast (ns)                   +0.083        +0.090
clock latency (ns)                      2.92          3.14
clock skew (ns)                         0.435         0.584
port skew (ns)                          0.175         0.144
synthesized cells (sign-off count)      50,880        39,746
======================================  ============  ============

Power by unit and class (``make power-breakdown``, mW, typical corner, workload):

==============  ==================================  ==================================
Unit            full6: flops, tree, gates, total    gated: flops, tree, gates, total
==============  ==================================  ==================================
u_stream_in     5.35, 2.06, 0.00, 7.46              4.21, 1.91, 0.07, 6.24
u_stage_ctrl    2.10, 1.20, 0.00, 3.35              2.09, 1.18, 0.00, 3.32
u_hdr_dec       15.58, 5.03, 0.00, 20.73            1.21, 2.35, 1.12, 4.79
u_flag_queue    0.65, 0.20, 0.00, 0.93              0.40, 0.21, 0.03, 0.71
u_engine[0]     4.03, 1.93, 0.00, 6.51              1.69, 1.25, 0.25, 3.67
u_engine[1]     4.03, 1.74, 0.00, 6.26              1.69, 1.25, 0.25, 3.60
u_engine[2]     4.02, 1.64, 0.00, 6.15              1.69, 1.33, 0.25, 3.68
u_engine[3]     4.03, 1.66, 0.00, 6.21              1.69, 1.48, 0.25, 3.86
u_handoff       1.65, 0.59, 0.00, 2.25              1.12, 0.72, 0.04, 1.89
u_coef_merge    0.74, 0.22, 0.00, 1.07              0.74, 0.17, 0.17, 1.17
u_frame_ctrl    1.31, 0.52, 0.00, 1.83              1.32, 0.65, 0.00, 1.96
edec            0.57, 0.22, 0.00, 1.09              0.58, 0.30, 0.00, 1.23
all             44.03, 17.00, 0.02, 63.81           18.41, 12.79, 2.45, 36.12
==============  ==================================  ==================================

The engines' gates in full6 are the eight slot gates (4 uW each engine); the totals include
combinational cells, SRAMs and leakage, which the columns leave out. The header decoder, whose saved
probability sets, frame header fields and update registers load in under 1% of the cycles, went from
20.7 to 4.8 mW. The frame control's configuration (235 bits), the stream FIFO's words (552 bits on
``fab_clk``) and the staging control kept their multiplexers (see the census after gating below).

The clock report on this layout's own extraction counted 1,136 gates (586 in the header decoder, 112
in each engine, 40 in the stream input, 25 in the handoff, 22 in the merge and 15 in the flag queue),
the ``clk`` registers at 2.809 to 3.335 ns at the slow corner, and the port registers within 0.124
ns of the clock's mean. The worst register path into a gate enable was +1.207 ns of setup at the
slow corner (from ``u_engine[3].u_core.u_bool.split[0]``) and +0.229 ns of hold at the fast one.

Census after gating
-------------------

``make census CENSUS_RECORD=build/synth/registers.tsv`` on the synthesis with the new exceptions
(1,088 inferred gates) gave 6,014 bits behind a gate, of which 8 the census's own elaboration
finds constant and 64 are words of an array in ``u_hdr_dec.u_mb.u_nearmv`` that it matches by
variable only. By unit:

==============  =====  ======  =====
Unit            Bits   No en.  Gated
==============  =====  ======  =====
u_stream_in     1373   346     0
u_stage_ctrl    463    287     0
u_hdr_dec       3164   185     2942
u_flag_queue    139    64      75
u_engine[0..3]  949    265     668 each
u_handoff       365    243     122
u_coef_merge    138    3       131
u_frame_ctrl    258    7       0
edec            110    110     0
total           9809   2308    5942
==============  =====  ======  =====

Not gated, though the census says they would pay: the stream FIFO's words and the stream input's
configuration (named by the crossing constraints), the frame control's configuration and the
staging control's enables (synthesis gives no reason beyond its count of untimed or excepted
enables). The merge's output registers got gates though they load in 98% of the cycles, where the
gates cost about 0.17 mW more than they save. Both are left as they are, since the power goal is
met with 8.6 mW to spare.

Second layout, with the narrowed exceptions
-------------------------------------------

The narrowed exceptions change the layout's inputs, so the flow and a partial sign-off ran again on
the merge of run exceptions1 (``--only timing,crossings,power,equiv,rtl,structure,size``, all passed;
SIGNOFF PARTIAL as any ``--only`` run ends)::

  PASS  slack        42 of 42 items passed, 290 s
  PASS  clocks       16 of 16 items passed, 508 s
  PASS  power        4 of 4 items passed, 661 s

======================================  ============  ============
Figure                                  first gated   second gated
                                        layout        layout
======================================  ============  ============
workload power (mW)                     36.12         37.49
  sequential                            18.42         19.61
  clock                                 15.24         15.42
setup slack, slow (ns)                  +0.532        +0.489
hold slack, fast (ns)                   +0.090        +0.089
clock skew (ns)                         0.584         0.684
port skew (ns)                          0.144         0.336
clock slew, typical (ps)                146.9         131.4
excepted endpoints                      5,990         628
synthesized cells (sign-off count)      39,746        40,354
======================================  ============  ============

Power rose by 1.4 mW with the 235 configuration bits that lost their gates. The port skew rose
because the shift mode now times both reset pins as inputs (run exceptions1), so every flop whose
reset they reach counts as a port register there; sign-off's window held. The layout of record is
built from this state by run full8.
