Runs fast1 to fast5: the speed grade's layouts that were not kept
==================================================================

These layouts of the patched RTL went to GDS with the speed grade's flow and were judged by
sign-off (``signoff run signoff/edec_fast.toml``, in full or its timing group), by the clock
report or by the flow's own timing. The kept layout is run fast6's.

Run fast1: late gates on one buffer
-----------------------------------

Commit 86d0fbc. The patched RTL's synthesis gave 41,237 cells and 9,875 registers. Global
routing ended without overflow at +0.047 ns of setup by the flow's estimate, and the slack by
group (``make fast-groups``) showed both loop cycles well clear at the speed grade's period::

  sram_read            0.327       0      77  SRAM reads into their capture registers
  loop_first           0.746       0       0  bool loop, first cycle (into split)
  loop_second          1.038       0       0  bool loop, second cycle (out of split)
  token_start          0.746       0       0  probability word at a token's start (out of the capture registers)
  all                  0.231       0     102  every path

against −0.074 and +0.662 ns for the two loop cycles in compact2's layout (run budget1). The
flow read −0.016 ns of setup on the final layout, and sign-off::

  FAIL  electrical   13 of 19 items passed, 97 s
        fail fanout/func/slow_1p08V_125C: 1 pins over; worst clk_late2_3/X 64 (at most 8)
  PASS  slack        42 of 42 items passed, 100 s
  figures: period_ns=7.692 setup_slack_ns=0.038851 hold_slack_ns=0.1012 ...

The 64 gates of tap 3 that the tree stage moved one trunk stage earlier all hung on one buffer.
Fix: a late gates' buffer takes as many gates as the fanout limit, and the next one starts beside
it.

Run fast2: the trunk net full
-----------------------------

The eight buffers for tap 3's late gates and the SRAM branches hung on the trunk net two stages
before taps 0 to 3::

  fail fanout/func/slow_1p08V_125C: 1 pins over; worst clk_arm_w_4/X 12 (at most 8)

Every other check that ran before the run was stopped passed (design, bench, structure,
crossings, equivalence, slack, clocks, constraints, coverage, macros, routing). Fix: a buffer
that leaves the trunk more than one stage before its tap climbs further up the trunk while the
net there already drives as many loads as the fanout limit. The flow read +0.240 ns on the final
layout.

Run fast3: timing met, power over its goal
------------------------------------------

Commit 0492e17. Sign-off's timing group passed at 7.692 ns::

  PASS  electrical   19 of 19 items passed, 116 s
  PASS  slack        42 of 42 items passed, 116 s
  PASS  clocks       16 of 16 items passed, 197 s
  figures: period_ns=7.692 setup_slack_ns=0.3294 hold_slack_ns=0.10348 ...

and the whole run passed every check up to power and IR drop, with the workload at 43.28 mW
against the goal of 43.0 mW (``make power-breakdown-fast``). Against compact2's 38.60 mW scaled
to 130 MHz (41.0 mW), the clock tree below the taps drew 1.23 mW more, the trunk and its leads
0.59 mW more (the SRAM branches and the late gates' buffers), and the flops 0.32 mW more. The four
engines' copies of the configuration, 264 ungated bits, drew 1.45 mW: synthesis gave them no gate,
since their load enable comes from frame control, as it gave none to release 1.3's 235 bits of
``frame_cfg``. The run was stopped during DRC.

Fix carried into fast6: a clock gate on each copy's load (``engine_config_gate.patch``).

Run fast4: engine gates on the engine's tap
-------------------------------------------

Tried after fast3 and not kept. Synthesis names the clock gates by number, so the tree stage
hangs a gate on the tap of its own position, and an engine's gates near the edge of its eighth
hang on the neighbouring tap. fast4 gave each gate whose registers all belong to one engine that
engine's tap. The clock report read worse than fast3 at the slow corner:

=============================  =========  =========
Figure                         fast3      fast4
=============================  =========  =========
register skew, slow            0.604 ns   0.727 ns
ungated registers of tap 3     2.916 ns   3.025 ns
clock pads                     680        893
cell area (own count)          1,124,260  1,136,852
flow setup, hold (final)       +0.251,    +0.042,
                               +0.110     +0.044
=============================  =========  =========

Tap 3 lost 114 of its gates and then came out 0.1 ns late once extracted, after padding to a
target that the placement estimate had set. The change was dropped; the weakness stands in the
specification (Speed grade, Flow).

Run fast5: a looser slew target
-------------------------------

The tree was built to 0.22 ns of slew instead of 0.20 ns, for less tree power. The global route
read +0.054 ns, the final layout −0.280 ns by the flow (``u_stage_ctrl.rd_addr[4]``, a read
request from an engine), with 911 pads against 680. The target went back to 0.20 ns.

Run fast6 (the kept layout) showed the cause of that miss: the read requests from the engines'
windows to the staging arbiter run up to 2 mm, and their nets route slower in detail than on the
global routes.
