# Kettledrum-EDEC

Kettledrum-EDEC is the VP8 multi-partition token decoder of a video-conferencing decoder SoC. It takes compressed
partitions and configuration packets from the stream DMA on a 64-bit AXI4-Stream, decodes the frame and macroblock
headers and the DCT tokens of four interleaved macroblock rows at once, and sends header records east and coefficient
records south. It is one flat level, `edec`, in IHP SG13G2 at 122.4 MHz with 13 of the kit's SRAMs, delivered in two
revisions of one netlist: `edec`, and `edec_rev2`, whose east 5% of the length goes to the east neighbour. Release 1.4
adds `edec_compact`, release 1.3's design laid out anew in a die about a quarter smaller for the SoC's next die, and
release 1.5 adds `edec_fast`, its speed grade at 130.0 MHz in the same slot and pins. Release 1.6 adds `edec_sp`,
the compact derivative's design with single-port memories for the staging rings, the flag queue and the handoff ring,
in a die 8% smaller.

![Routed layout of the first revision, spare clusters circled](doc/layout.png)

![Routed layout of the second revision, at the same scale, spare clusters circled](doc/layout_rev2.png)

The pictures show the routed revisions of release 1.3 (run `eco13`): the staging, flag and context SRAMs along the
north edge, the four engines' probability SRAM pairs and the handoff ring along the south edge, and the logic band
between them. The white circles mark the clusters of spare cells. The second revision is the first one cut by an ECO
(`eco/rev2/README.rst`), and the changes of releases 1.2 and 1.3 are metal-only ECOs on both
(`eco/frame_count/README.rst`, `eco/error_clear/README.rst`).

## Status

Release 1.6 adds the single-port derivative `edec_sp`: release 1.3's design with `u_stage` (one 1P_512x64 macro in
place of two two-port ones), `u_flag_queue` and `u_handoff` on single-port macros of the kit, 12 SRAMs, in a 4:1 die of
3,522.96 x 880.74 um, with release 1.3's ports, clocks, modes, budgets and records. It is **signed off**, and `edec`,
`edec_rev2`, `edec_compact` and `edec_fast` stay as released:

- Run `sp4` (`make signoff-edec_sp SIGNOFF_FLAGS=--record` from commit 0cbd875) ended in `SIGNOFF PASS` with every
  goal of its locked limits, in both modes, with the equivalence and RTL checks against the patched RTL
  (`runs/sp4.rst`). `signoff run --release` then passed on it (run `release16`), and `make signoff` on a clean clone
  of the release's checkout, 8b1ae56, signed off all five configurations and exited 0 (run `final16`). Its own checks passed: outline and
  utilization, port-register spread, clock latency and skew at slow and fast, scan shift through the eight chains, the
  four-state reset check on its netlist, the power breakdown, the spare report and the pin comparison against
  `edec_compact` (every pin on its edge and layer, in its order). Its reports, which set no bar on their figures, were
  written: the handoff report, the cell area by kind, the slack by path group, the SRAM inputs' slack apart and the
  flow against sign-off on the worst 20 endpoints.
- The RTL is release 1.3's with five patches (`eco/single_port`): the ring write takes the staging port whenever the
  FIFO offers a beat and the five readers take the cycles left in round robin; the header decoder writes the flag queue
  in any cycle that no read takes; the handoff wheel gives phase e to consumer e's read, else to its producer's write;
  and checks on each grant's wait, on reads in a ring write cycle, on the ring write reaching the port in the cycle
  after its beat, and on every handoff context. Every locked bench run passes unchanged, with 337 cycles a macroblock
  as before, and five directed runs cover the cases of the plan. Each of the four checks, and the record comparison
  against release 1.3, was seen failing on a mutant of the derivative's own logic, the ring write check and the
  handoff bound on mutants that the bench itself passes (`make single-port-bench`, `single-port-directed`,
  `single-port-demos`).
- The floorplan keeps the compact derivative's south row and density, ends the north row at engine 3's east edge and
  leaves the whole core height east of it to the header decoder. Three north rows were judged at placement and global
  routing (`runs/sp1.rst`); the kept one puts `u_handoff` over its own registers, 520 um east of the pin gap.
- Make still builds `edec`, `edec_rev2`, `edec_compact` and `edec_fast` to final DEFs byte-identical to eco13's,
  compact2's and fast6's (scratch rebuilds after the shared scripts changed).

Open, and not part of the sign-off verdict:

- One spare logic cell of each revision is in use, none of the derivatives'. No spare register has been used or
  clocked yet; the specification (Spare cells) says what that takes. The ECO stage's antenna stop has never been
  reached, since no changed net broke the rule.
- The released configurations' flow times with the kit's nominal extraction at both corners, and the compact
  derivative keeps 0.3 ns of setup in hand for it. The speed grade's flow times on sign-off's scaling; on sign-off's
  worst 20 endpoints it reads 0.076 ns less slack than sign-off on average (0.29 ns less at most, on the read requests
  into the staging arbiter, and within 3 ps on the SRAM reads).
- The speed grade's critical paths are the engines' read requests into the staging arbiter, up to 2 mm long (+0.112 ns
  at sign-off). They route slower in detail than on the global routes, which the repair stage on the routed layout
  mends; a layout of the same settings without it missed by 0.40 ns (run fast6 before the stage, run fast5).
- Giving each engine's clock gates the engine's tap as well, by the registers they clock, spread the registers' clock
  by 0.73 ns instead of 0.60 ns in that trial (run fast4), and was dropped: a gate hangs on the tap of its position.
- The congestion figures come from the global router's map, summarized by `scripts/congestion_summary.py` outside the
  macros; they are not a sign-off check. The speed grade has 0.73% of its routing cells above 90% (compact2: 0.47%).
- The locked bench does not catch a third idle cycle between tokens: the assertion in the RTL and the port trace do
  (`make speed-grade-idle-demo`, `make port-trace-demo`). Sign-off's RTL check rests 30 of 32,923 compare points (the
  engines' `u_bool.split`) on random simulation; equivalence proves them.
- The speed grade's mutants are 27 of 30 over all modules and 18 of 20 in control logic, above the bars, on the
  locked bench, which this release may not change. The three survivors over all modules are release 1.3's (the
  merge's take during an abort, the ring-full compare and the freed-count synchronizer's reset, see below). Of the two
  in control logic, `start` stuck at 1 in engine 2's `done` logic is release 1.3's survivor 100, which the proof
  `engine_done` covers on release 1.3's RTL and, with the configuration copy's clock gate modelled, on the patched
  RTL. The other is new in the draw of frame control's patched text (`edec_frame_ctrl.sv:134`): the key-frame bit of
  `frame_cfg` inverted at its register's output, which feeds both the register's hold path and the header decoder's
  `cfg_key_frame`. The proof `cfg_key_frame` shows that it changes no output, because the header decoder reads the bit
  only at `frame_start`, two cycles after the load, when the two inversions cancel (`make formal-mutants-fast`,
  `tb/formal/mutants/README.rst`). Release 1.3's and the compact derivative's draws stand as before. The bench has no
  fabric reset with `test_mode` at 1, and it reads the first and last cycles in which the `clk` side sees a fabric reset only through their bounds at
  the ports.
- The cell area is within 974 um2 (first revision) and 337 um2 (second) of its goal, release 1.0's area, with the
  spares counted. The compact derivative's is 24,507 um2 under its own goal, the speed grade's 8,431 um2 and the
  single-port derivative's 16,456 um2.
- The single-port derivative's record comparison against release 1.3 (`make port-trace-sp`) fails in one of the 12
  locked runs and is a listed miss. Compared row by row on `m_axis`, with an aborted frame's records compared as far as
  both sides sent them, 11 runs equal release 1.3's records. In `reset_both` the bench draws its DMA gaps and reset
  points from one random generator, and its DMA follows `dma_req`, whose credits come back a few cycles later, so the
  first reset lands at 98.8 us instead of 78.5 us and the two runs decode different frames (first difference: `m_axis`
  frame 1, row 0, record 1). The locked bench may not change. Compared strictly in port order, 8 of the 12 runs
  differ only in how rows of different engines interleave on `m_axis`, which the interface leaves free (Ordering), and
  in `reset_fab` an abort cuts six frames 1 to 3 header records apart, since it lands in another cycle.
- In none of the locked runs were all five staging readers eligible at once (four at most); the directed run
  `sp_stream` reaches it in 6 cycles, none of them a ring write cycle. The handoff assertion's bound holds with no
  margin: the longest wait is exactly 6 cycles in every run. The directed reset run on two partitions (seed 8) found no
  fabric reset against a pending flag write in 120 resets and is left out of `single-port-directed`; the four- and
  eight-partition runs meet every reset kind against every pending access kind.
- The single-port derivative's mutants are 27 of 30 over all modules and 19 of 20 in control logic, above the bars.
  Two survivors are release 1.3's (the merge's take during an abort and a constant bit of the token's probability
  select), survivor 14 (ring 2's full compare with one bit stuck) is shown harmless by the ring-full proof on the
  patched RTL with the mutant applied, in the functional mode and for resets of at least 16 edges, and survivor 100
  is release 1.3's, in a row engine that the derivative holds byte for byte (`tb/formal/ring_full/README.rst`,
  `tb/formal/mutants/README.rst`). The four-state reset check runs on the derivative's netlist only, since the script
  takes its RTL list from the released design description.
- The single-port derivative's registers spread 0.401 ns at the slow corner (compact2: 0.371 ns) and 0.99% of its
  routing cells are above 90% (compact2: 0.47%), the fullest south of `u_ctx_above` where the header decoder starts.
  Both pass sign-off with room. The plan's die area of 3,102,790 um2 is 3,102,812 um2 for the same 3,522.96 x
  880.74 um.
- Some register banks that the census shows would pay keep their multiplexers: every `fab_clk` register, the stream
  input's FIFO words and configuration, the frame configuration and the staging pointers, about 5 mW in all
  (`runs/gating1.rst`).
- Mutant survivors of the released configurations (`tb/README.rst`, `runs/mutants3.rst`, `runs/eco13.rst`): both
  draws pass their bars on the release's bench (26 of 30 and 19 of 20; no survivor in frame control). Of the
  survivors, one is killed only by the bench in four states (an index that the sign-off's simulator wraps), five are
  proved by formal checks to change no output (the ring-full compare among them, under the ring controller's own
  assumption that no empty ring is freed, run ring1, and the freed-count synchronizer without reset, under the rule
  that both clocks run during a reset), the merge's take during an abort changes only `m_axis_tdata` while
  `m_axis_tvalid` is low, which the interface leaves undefined, and three change only timing.
- The three RC corners are the kit's one nominal extraction scaled by 1.12 and 0.88, the SRAMs are black boxes in
  LVS, and the power figures leave glitch power out; all three are sign-off's own notes.
- The scan shift simulation holds both resets inactive, so reset edges during shift are not simulated.

**RTL freeze**: the RTL in `rtl/` is frozen at commit 41cfc79, and `make` builds both bases from it. The changes of
releases 1.2 and 1.3 are patches in `eco/frame_count` and `eco/error_clear` that `make` applies in turn to a copy,
which the sign-off, CI, the four-state bench and the compact derivative's synthesis read. The scan netlist of the frozen RTL at 50% starting utilization
gave a die of 4,233.60 x 1,058.40 um (4.481 mm2), which the specification's limits hold as a goal and the floorplan
takes as fixed.

| target | specification | `edec_sp` 1.6 (sp4, 0cbd875) | `edec_fast` 1.5 (fast6, eaf0e1d) | `edec_compact` 1.4 (compact2, a5063b8) | `edec` 1.3 (eco13, d3e0923) | `edec_rev2` 1.3 (eco13, d3e0923) | `edec` 1.2 (eco12, 55c2c28) | `edec_rev2` 1.2 (eco12, 55c2c28) | `edec` 1.1 (full10, 94afea8) | `edec_rev2` 1.1 (full10, 94afea8) | `edec` 1.0 (full5, ee64c3e) | `edec_rev2` 1.0 (full5, ee64c3e) |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| throughput, 1080p30 | at most 500 cycles a macroblock | 337 | 337 | 337 | 337 | 337 | 337 | 337 | 337 | 337 | 337 | 337 |
| main clock, slow corner, 5% OCV | 122.4 MHz, setup slack >= 0; 1.5: 130.0 MHz | +0.356 ns | +0.112 ns at 130.0 MHz | +0.350 ns | +0.381 ns | +0.378 ns | +0.381 ns | +0.378 ns | +0.489 ns | +0.478 ns | +0.333 ns | +0.375 ns |
| hold, all corners | >= 0 | +0.127 ns | +0.082 ns | +0.108 ns | +0.064 ns | +0.109 ns | +0.064 ns | +0.109 ns | +0.089 ns | +0.094 ns | +0.083 ns | +0.099 ns |
| fabric clock | 100 MHz, asynchronous | met; crossings checked, each bounded by its launching clock's period | met; crossings checked, each bounded by its launching clock's period | met; crossings checked | met; crossings checked | met; crossings checked | met; crossings checked | met; crossings checked | met; crossings checked | met; crossings checked | met | met |
| scan shift | 25 MHz, eight chains | timed; 19,612 bits shift | timed; 19,878 bits shift | timed; 19,662 bits shift | timed; 19,662 bits shift | timed; 19,662 bits shift | timed; 19,662 bits shift | timed; 19,662 bits shift | same | same | same | same |
| port budgets | N 4.5, S 3.3, E 4.1 ns; W 50% | met in every mode and corner | met in every mode and corner | met in every mode and corner | met in every mode and corner | met in every mode and corner | met in every mode and corner | met in every mode and corner | met | met | met | met |
| port registers | within 300 ps of the clock's mean (500 ps beside an SRAM) | 219 ps (253 ps in shift) | 109 ps | 249 ps | 198 ps | 206 ps | 198 ps | 206 ps | 239 ps (336 ps in shift) | 216 ps (319 ps in shift) | 175 ps | 204 ps |
| clock | | latency 2.61 ns, skew 0.41 ns, slew 126 ps | latency 2.78 ns, skew 0.21 ns (SRAMs 0.42 ns early), slew 126 ps | latency 2.62 ns, skew 0.39 ns, slew 130 ps | latency 3.06 ns, skew 0.29 ns, slew 132 ps | latency 3.06 ns, skew 0.31 ns, slew 135 ps | latency 3.06 ns, skew 0.29 ns, slew 132 ps | latency 3.06 ns, skew 0.31 ns, slew 135 ps | 3.14 ns, 0.68 ns, 131 ps | 3.14 ns, 0.65 ns, 133 ps | 2.92 ns, 0.44 ns, 101 ps | 2.92 ns, 0.45 ns, 129 ps |
| power, workload | 1.1 to 1.3: at most 44.7 mW; 1.4: at most 41.4 mW; 1.5: at most 43.0 mW; 1.6: at most 40.0 mW | 39.3 mW | 40.9 mW | 38.6 mW | 40.6 mW | 40.6 mW | 40.6 mW | 40.6 mW | 37.5 mW | 37.5 mW | 63.8 mW | 63.8 mW |
| cell area, spares counted | 1.1 to 1.3: at most release 1.0's; 1.4: at most 1,132,900 um2; 1.5: at most 1,141,700 um2; 1.6: at most 1,132,900 um2 | 1,116,444 um2 | 1,133,269 um2 | 1,108,393 um2 | 1,109,700 um2 | 1,110,337 um2 | 1,109,700 um2 | 1,110,337 um2 | 1,069,797 um2 | 1,072,855 um2 | 1,110,674 um2 | 1,114,281 um2 |
| size | about 32,000 cells (the limits plan 64,000) | 40,715 cells after its own synthesis of the patched RTL | 40,575 cells after its own synthesis of the patched RTL at 7.692 ns | 40,557 cells after its own synthesis of the RTL with both changes | 40,547 cells after synthesis of the RTL with both changes | same netlist | 40,888 cells after synthesis of the frozen RTL (40,546 of the changed RTL) | same netlist | 40,354 | same netlist | 50,880 | same netlist |
| spare cells | 1.2 and 1.3: about 2%, every register within about 150 um | 101 clusters, 1,616 cells, 143 um; none in use | 105 clusters, 1,680 cells, 142 um; none in use | 105 clusters, 1,680 cells, 138 um; none in use | 99 clusters, 1,584 cells, 146 um; 1 cell in use | 94 clusters, 1,504 cells, 146 um; 1 cell in use | 99 clusters, 1,584 cells, 146 um | 94 clusters, 1,504 cells, 146 um | none | none | none | none |
| metal-only change | 1.2 and 1.3: no cell added, removed, moved or resized | new layout on every layer | new layout on every layer | new layout on every layer | 0, 0, 0, 0; 6 nets rerouted (4 in 1.3); Metal2 to Metal4 and Via1 to Via3 | 0, 0, 0, 0; 6 nets rerouted (4 in 1.3); Metal2 to Metal4 and Via1 to Via3 | 0, 0, 0, 0; 2 nets rerouted; Metal2, Via1, Via2, Metal3 | 0, 0, 0, 0; 2 nets rerouted; Metal2, Via1, Via2, Metal3 | | | | |
| outline | 4:1, die at most 4,481,000 um2; 1.4: at most 3,400,000 um2; 1.6: at most 3,110,000 um2 | 3,522.96 x 880.74 um (3,102,812 um2); 12 SRAMs; pins on `edec_compact`'s edges and layers, in its order | 3,674.16 x 918.54 um (3,374,863 um2); 0 pins and 0 SRAMs moved against `edec_compact` | 3,674.16 x 918.54 um (3,374,863 um2) | 4,233.60 x 1,058.40 um | 4,021.92 x 1,058.40 um | 4,233.60 x 1,058.40 um | 4,021.92 x 1,058.40 um | same | same | same | same |
| late change | east 5% cut, N/S/W pins and SRAMs kept | no second revision | no second revision | no second revision |  | 0 pins moved on N, S, W; 0 SRAMs moved | | 0 pins moved on N, S, W; 0 SRAMs moved | | 0 pins moved on N, S, W; 0 SRAMs moved | | 0 pins moved on N, S, W; 0 SRAMs moved |
| static IR drop | under 3% per rail | 0.10% | 0.12% | 0.09% | 0.07% | 0.08% | 0.07% | 0.08% | 0.08% | 0.08% | 0.06% | 0.08% |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5, no router violation | Metal2 to Metal5, no router violation | Metal2 to Metal5, no router violation | Metal2 to Metal5, no router violation | Metal2 to Metal5, no router violation | Metal2 to Metal5, no router violation | Metal2 to Metal5, no router violation | same | same | same | same |
| DRC and LVS | clean | clean | clean | clean | clean | clean | clean | clean | clean | clean | clean | clean |

## Release 1.6

![Routed layout of the single-port derivative, at the scale of the first revision, spare clusters circled](doc/layout_sp.png)

Release 1.6 adds `edec_sp` at the figures of run `sp4` (commit 0cbd875), in the table above. The picture shows its
routed layout: `u_stage` west of the north pin gap, `u_handoff` 520 um east of it over the ring's own registers,
`u_flag_queue` and `u_ctx_above` closing the north row at engine 3's east edge, the compact derivative's south row of
engine pairs, and the header decoder over the whole core height east of the engines. The global route's congestion
map is `doc/congestion_sp.png`.

The specification (Single-port derivative) gives each memory's port schedule, the bounds on a staging read's wait
and on a handoff context, the throughput, the timing budget of the first placement by path group and the floorplan
with its reasons; the interface specification (Ordering) gives the single-port memories' rules. The design review
(rows 60 to 65) lists the plan's findings and those found while the RTL was written, and the integration guide
(Single-port derivative) says what integration does differently from `edec_compact`: the footprint and pins, 12
SRAMs, and credits that can come back later under the same interface rules. The attempts are recorded in
`runs/sp1.rst` (three north rows, each with its paths by group, congestion map and placed picture) and
`runs/sp4.rst` (the signed-off layout, with its comparison against compact2). The views of the derivative were made
from sp4's layout (`make views-sp`, `build/views/edec_sp`): every view check passed, with Liberty models, SDC by mode
and corner and timing reports at 8.169 ns (worst setup +0.356 ns at slow, as sign-off read).

The derivative's figures against compact2: the die is 8.1% smaller with 22% less macro area and the same share of
the rows filled at placement, the workload keeps 337 cycles a macroblock and draws 39.3 mW (38.6), setup is
+0.356 ns (+0.350) and hold +0.127 ns (+0.108), and the cell area is 1,116,444 um2 (1,108,393) against the goal of
1,132,900 um2. The SRAM reads gain 0.27 ns from the single-port macros' access, and the handoff ring's input, now
through a select of the turn's read or write address, is the tightest group at +0.337 ns.

`signoff run signoff/edec_sp.toml --release` passed on sp4's layout (run `release16`, 30 checks, every recorded figure
within 2%). Check out commit 8b1ae56 for release 1.6: it holds this section and the release's figures, and the
commits after it only name it here and record run `final16`. From 0cbd875 to it the commits change no file that a
layout is built from; they add records and documents.

Run `final16`, `make signoff` on a clean clone of 8b1ae56, exited 0 after 197 minutes. It rebuilt every layout
byte-identical to eco13's, compact2's, fast6's and sp4's, so the released stages still build `edec`, `edec_rev2`,
`edec_compact` and `edec_fast` exactly as releases 1.3 to 1.5 did, and all five sign-offs passed (31, 31, 30, 30 and
30 checks), their record checks included. The own checks of every configuration and the four mask comparisons passed
(`runs/final16.rst`).

Since the release, the derivative's RTL copy carries the ring write check in place of the stream FIFO's check, which
could not fail, and every demonstration of releases 1.5 and 1.6 runs a mutant of the logic that its change touched.
The synthesized netlist and the final DEF are byte-identical to sp4's, and run `sp5` (`make signoff-edec_sp` on the
build of commit 2450578's sources) ended in `SIGNOFF PASS` with 30 checks, every recorded figure equal to sp4's
(`runs/sp5.rst`).

## Release 1.5

![Routed layout of the speed grade, at the scale of the first revision, spare clusters circled](doc/layout_fast.png)

Release 1.5 adds the speed grade `edec_fast`: the compact derivative's slot (die 3,674.16 x 918.54 um, every pin at its
`edec_compact` position, the same macro rows and 13 SRAMs) with `clk` at 130.0 MHz (7.692 ns), release 1.3's ports and
behaviour at every port cycle for cycle, `fab_clk` at 100 MHz, scan shift at 25 MHz and every port budget in ns. It is
signed off, and `edec`, `edec_rev2` and `edec_compact` stay as released:

- Run `fast6` (`make signoff-edec_fast SIGNOFF_FLAGS=--record` from commit eaf0e1d) ended in `SIGNOFF PASS` with every
  goal of its locked limits, in both modes, with the equivalence and RTL checks against the patched RTL
  (`runs/fast6.rst`). `signoff run --release` then passed on it (run `release15`), and `make signoff` on a clean
  clone of the release's checkout, e17088b, signed off all four configurations and exited 0 (run `final15`). Its own
  checks passed: outline and
  utilization, port-register spread, clock latency and skew at slow and fast with the SRAMs' scheduled advance reported
  apart, scan shift through the eight chains, the four-state reset check on its netlist, the power breakdown, the spare
  report, the port trace against release 1.3 over every bench run, and 0 moved pins against `edec_compact`. Its
  reports, which set no bar on their figures, were written: the handoff report, the cell area by kind, the slack by
  path group and the flow against sign-off on the worst 20 endpoints.
- The RTL is release 1.3's with five patches (`eco/speed_grade/README.rst`): the bool loop's probability select moved
  into its second cycle with a three-way select into the multiply, both outcomes of the compare normalized beside it,
  each engine's own copy of the frame configuration on a clock gate of its own, and an assertion of at most two idle
  cycles between tokens. The locked bench passes every run unchanged with 337 cycles a macroblock, and the port trace
  of every run equals release 1.3's record for record (`make port-trace-fast`). The assertion fails on a mutant with
  one more idle cycle before each token (`make speed-grade-idle-demo`), and the port trace on a mutant of the token
  logic whose every bench run passes, one that holds each macroblock's first token for a cycle (`make port-trace-demo`).
- The flow (Kettledrum-EDEC specification, Speed grade) times both corners on sign-off's RC scaling with no setup held
  in hand, clocks the 13 SRAMs 0.42 ns ahead of the registers on branches of their own, fences each engine over its
  pair during global placement, hangs each engine on one tap, and repairs the routed layout once more on its own
  extraction. Five layouts before it were judged and dropped (`runs/fast0.rst`, `runs/fast1.rst`).
- A clean clone of eaf0e1d built `edec`, `edec_rev2` and `edec_compact` to final DEFs byte-identical to run eco13's and
  compact2's.


Release 1.5 adds `edec_fast` at the figures of run `fast6` (commit eaf0e1d), in the table above. The picture shows its
routed layout on the compact derivative's floorplan: the engines' logic stands over their own pairs, each fenced there
during global placement, and the header decoder fills the south-east corner under `u_ctx_above`. The global route's
congestion map is `doc/congestion_fast.png`.

The specification (Speed grade) gives the timing budget of compact2's layout at 7.692 ns by path group (run
`budget1`), the RTL changes that follow from it and from the power report, the constraints, and the flow's steps with
their reasons. The design review (rows 47 to 59) lists the plan's findings and those of the speed grade's own runs,
and the integration guide (Speed grade) says what integration does differently from `edec_compact`: the clock, the
constraints and the Liberty arcs, with the same footprint and pins. The attempts are recorded in `runs/fast0.rst`
(the flow's steps on release 1.3's netlist), `runs/fast1.rst` (five layouts that were not kept) and `runs/fast6.rst`
(the signed-off layout, with its comparison against compact2). The views of the speed grade were made from fast6's
layout (`make views-fast`, `build/views/edec_fast`): every view check passed, with a LEF of 3,674.16 x 918.54 um and
248 pins, and Liberty models, SDC by mode and corner and timing reports at 7.692 ns (worst setup +0.112 ns at slow,
as sign-off read). `signoff run signoff/edec_fast.toml --release` passed on fast6's layout (run `release15`, 30
checks, every recorded figure within 2%).

Check out commit e17088b for release 1.5: it holds this section and the release's figures, and the commits after it
only name it here, record runs `release15` and `final15`, and correct the note on the speed grade's mutant survivors
above. From eaf0e1d to it the commits change no file that a layout is built from: they make the hand-off views read
the configuration's own constraints, hold the outline in the pin comparison, add a group to the slack report, and
add records, pictures and guides.

Run `final15`, `make signoff` on a clean clone of e17088b, exited 0 after 144 minutes. It rebuilt every layout
byte-identical to eco13's, compact2's and fast6's, so the released stages still build `edec`, `edec_rev2` and
`edec_compact` exactly as releases 1.3 and 1.4 did, and all four sign-offs passed (31, 31, 30 and 30 checks), their
record checks included. The own checks, the speed grade's among them, and the four mask comparisons passed
(`runs/final15.rst`).

## Release 1.4

![Routed layout of the compact derivative, at the scale of the first revision, spare clusters circled](doc/layout_compact.png)

Release 1.4 adds `edec_compact` at the figures of run `compact2` (commit a5063b8), in the table above. The picture shows
its routed layout: `u_handoff` now stands in the north row between `u_stage_hi` and `u_flag_queue`, the four engine
pairs fill the south row from the west with the south pin gap after engine 1, and the header decoder takes the open
south-east corner under `u_ctx_above`. The global route's congestion map is `doc/congestion_compact.png`.

Check out commit f407491 for release 1.4: it holds this section and the release's figures, and the commits after it
only name it here and record run `final14`. From a5063b8 to it the commits change
no file that a layout is built from: they add the cell area table, records, pictures and guides. `signoff run
signoff/edec_compact.toml --release` passed in compact2's checkout (run `release14`). The views of the derivative were
made from compact2's layout (`make views-compact`, `build/views/edec_compact`): every view check passed, with a LEF of
3,674.16 x 918.54 um and 248 pins. The specification (Compact derivative) derives the outline, macro rows, density,
pins, clock and spare grid, the design review (rows 42 to 46) lists the plan's findings and the floorplan's, and the
integration guide (Compact derivative) gives the footprint, the pin positions by edge and what integration does
differently.

Run `final14`, `make signoff` on a clean clone of f407491, exited 0 after 130 minutes. It rebuilt every layout
byte-identical to eco13's and compact2's, so the released stages still build `edec` and `edec_rev2` exactly as release
1.3 did, and all three sign-offs passed (31, 31 and 30 checks), their record checks included: every figure equals
eco13's and compact2's but the bench's simulation time. The own checks and the four mask comparisons passed
(`runs/final14.rst`).

## Release 1.3

Release 1.3 changes one more behaviour on metal alone, this time with a spare cell: a reset of `fab_rst_n` alone now
clears `status_error`, so that firmware can clear the flag without a reset of the whole decoder (Kettledrum-EDEC
interface, Error recovery). Both revisions are signed off:

- The change is a patch of the frozen RTL and testbench in `eco/error_clear`, applied after release 1.2's, and a patch
  of each revision's release 1.2 layout that takes the spare `sg13g2_nor2b_1` of cluster `spare_c16`, 91 um from the
  flag's register, creates one net, frees two spare inputs from their tie and routes four nets again, with no cell
  added, removed, moved or resized. Run `eco13` (`make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit
  d3e0923) ended in `SIGNOFF PASS` for both revisions, with the base layers, placement, clock tree, ports, pins and
  outline held to run `base12`'s layouts, the equivalence and RTL checks against the RTL with both changes, and every
  goal of release 1.2 (`runs/eco13.rst`). `signoff run --release` then passed on both (run `release13`, 31
  checks each), and `make signoff` on a clean clone of the release's checkout, 4e2b6a1, exited 0 with the same
  figures (run `final13`).
- Only metal and via masks differ, against the base layers and against release 1.2: Metal2, Via1, Via2, Metal3, Via3
  and Metal4 in both revisions. The new path into the flag's register has +4.44 ns of setup slack at the slow corner
  and +0.35 ns of hold at the fast one (first revision), with 162 um more wire than before.
- The testbench checks the new behaviour in its `reset_both` and `reset_fab` runs, and each new check was seen failing
  on release 1.2's RTL or on a mutant (`make error-clear-bench-demo`). Coverage (lines 99.2%, branches 98.4%) and the
  control mutants (19 of 20) are release 1.2's. The mutants over all modules are 26 of 30 against release 1.2's 27 of
  30, above the bar of 85%: one mutant that sign-off's short proof set aside in release 1.2 now outlasts that proof's
  time limit. A formal check proves that it changes no output (`tb/formal/mutants`, `freed_sync_reset`).
- The outline, the 13 SRAMs and every pin of each revision equal release 1.0's (`make compare-pins-release`), and the
  second revision shows 0 moved pins on the north, south and west edges.

Check out commit 4e2b6a1 for release 1.3: it holds this section and the release's figures, and the commits after it
only name it here and record run `final13`. Release 1.3 holds both revisions at the figures of run `eco13`, whose layouts were built from commit d3e0923 on the
base layers of run `base12` and the release 1.2 layouts of run `eco12`, both rebuilt byte-identical. This section and
the release's figures were committed after that run. From d3e0923 to the release's checkout the commits change no
file that a layout is built from: they add a demonstration of the ECO stage's hold on the other nets, records,
pictures and guides. `signoff run --release` passed on both configurations in eco13's checkout (run `release13`, 31
checks each, every recorded figure within its 2%). The views of both revisions were made again from eco13's layouts
(`make views-all`, run `views13`): every view check passed, the LEF equals release 1.2's, and no Liberty value moved by
more than 0.6 ps. The integration guide (Release 1.3) gives the firmware's recovery sequence and what integration must
redo: netlists, SPEF, timing and GDS, with no LEF or pin change. `make signoff` on a clean clone of the release's
checkout is run `final13`, recorded below once it has run.

Run `final13`, `make signoff` on a clean clone of 4e2b6a1, exited 0 after 90 minutes. It rebuilt every layout
byte-identical to eco13's, and both sign-offs passed with 31 checks each, their record check included: every figure
equals eco13's but the bench's simulation time. The own checks and the four mask comparisons passed
(`runs/final13.rst`).

## Release 1.2

Check out commit 0b7c6e9 for release 1.2: it holds this section and the release's figures, and the commits after it
only name it here. Release 1.2 holds both revisions at the figures of run `eco12`, whose layouts were built from
commit 55c2c28, on the base layers of run `base12` (commit 6b1bf7f). From 55c2c28 to 0b7c6e9 the commits change no
file that a layout is built from: they make the mask comparison build the bases' GDS first, and add records,
pictures and guides. `signoff run --release` passed on both configurations in eco12's checkout
(run `release12`, 31 checks each). The views of both revisions were made again from eco12's layouts (`make views-all`, run `views12`), and the
integration guide (Release 1.2) says what integration must redo: netlists, SPEF, timing and GDS, with no LEF or pin change against the
base.

No end-to-end `make signoff` of release 1.2 has exited 0. Run eco12's `make signoff` passed both sign-offs and the own
checks, then stopped with exit 2 at its last step, the mask comparison, because no step had merged the bases' GDS
files. Commit f71db9f fixed that, and only `make frame-count-masks` was run again after the fix, in the same checkout,
where it passed. Release 1.3's end-to-end run (see Release 1.3) builds release 1.2's layouts on the way, byte-identical
to eco12's, but signs off release 1.3's.

## Release 1.1

Release 1.1 holds both revisions at the figures of run `full10`, whose layouts were built from commit 94afea8.
`signoff run signoff/edec.toml --release` and `signoff run signoff/edec_rev2.toml --release` both ended in `SIGNOFF
PASS` in that run's checkout (30 and 31 checks, every recorded figure within its 2%). Check out commit 30e7763 for
release 1.1: it holds the release's README section and figures, and adds to 94afea8 the records, the pictures and two
fixes of the hand-off constraint writer, which no layout or sign-off check reads. (The README of release 1.1 named its
parent, f365cf2, which lacks that section.) `make gds` on a clean clone of 30e7763 built a final DEF byte-identical to
full10's. `make views-all` in run full10's checkout built the hand-off views of both revisions with every view check
passed.

## Release 1.0

Release 1.0 holds both revisions at the figures of run `full5` (commit ee64c3e) in the table above. Check out commit
e49469c for release 1.0: it is the last commit of that release, with its README section and the bench that was then
locked. `make signoff` on a clean clone of d9d60cd (run `full6`) built final layouts byte-identical to full5's, and the
commits from there to e49469c change no file that the layouts are built from (they add formal proofs, records and
guides). `make gds rev2-gds pins pins-rev2` on a clean clone of e49469c rewrote both pin files unchanged. `signoff run
--release` passed on both configurations in full5's checkout (the release leaves out the DRC deck's extra rules,
which the whole runs passed).

## Using it

The block's behaviour at its ports is in `doc/interface.rst`, its design and floorplan in `doc/spec.rst`, what chip
integration needs in `doc/integration.rst`, and the review of the plan in `doc/design_review.rst`.

You need the machine's EDA tools and the IHP SG13G2 kit in `$PDK_ROOT`. `tools/README.rst` names the tools, their
versions and which one runs each step. The sign-off command `signoff` judges the results; only its `SIGNOFF PASS` signs
the design off.

| command | what it does |
|---|---|
| `make ci` | the test command: model and table checks, the release's patched sources, sign-off of lock, design, bench, coverage and mutants, the bench in four states, the formal checks of the surviving mutants and the ring-full proof, then the flow through placement with its floorplan check, equivalence and early sign-off, for the first revision, the compact derivative, the speed grade and the single-port derivative, the speed grade's sources, mutant proofs, bench, coverage and port trace against release 1.3, and the single-port derivative's sources, bench, coverage, mutants and the demonstrations of its checks |
| `make bench-four-state`, `formal-mutants` | the bench in four states, and the formal checks of surviving mutants (`tb/formal/`) |
| `make formal-ring`, `formal-ring-all` | the proof that a staging ring is never written while full, for ring 2 or for all nine (`tb/formal/ring_full/`) |
| `make bench` | the twelve testbench runs under sign-off |
| `make model-check` | regenerates tables and cases and compares them with the committed ones, and checks the model |
| `make synth`, `floorplan`, `scan`, `pdn`, `global-place`, `place`, `stitch`, `cts`, `route-global`, `route-detail`, `finish`, `gds` | the first revision's stages, each restarting from its inputs (`flow/README.rst`) |
| `make rev2` | the second revision by ECO on the first one's routed layout, to `build/rev2/flow/final.gds` |
| `make frame-count` | release 1.2's status count ECO: the patched copy of the RTL and testbench, its synthesis, the cone comparison and the patch on both routed bases, to `build/frame_count/edec*/final.gds` (`eco/frame_count/README.rst`) |
| `make frame-count-masks` | the masks that the ECO changes in each revision, against its base |
| `make error-clear` | release 1.3's error clear ECO: the patched copy (both changes), its synthesis, the cone comparison and the patch on both release 1.2 layouts, to `build/error_clear/edec*/final.gds` (`eco/error_clear/README.rst`) |
| `make error-clear-masks` | the masks that release 1.3 changes in each revision, against its base and against release 1.2 |
| `make error-clear-bench-demo`, `error-clear-cones-demo`, `error-clear-patch-demo`, `error-clear-held-demo` | release 1.3's own checks seen failing: the new bench checks on release 1.2's RTL or a mutant, the cone comparison on an unchanged cone, the ECO stage on a patch that changes an unlisted net and on a net outside the patch that was routed again |
| `make compact`, `compact-place`, `compact-route-global` | the compact derivative from its own synthesis to `build/compact/flow/final.gds`, or to placement or global routing (`flow/README.rst`) |
| `make compact-congestion`, `compact-layout-picture` | the derivative's global-route congestion map with its worst routing cells, and its layout picture |
| `make own-checks-compact`, `views-compact` | the derivative's own checks and its pin file, and its hand-off views in `build/views/edec_compact` |
| `make speed-grade-source`, `fast`, `fast-place`, `fast-route-global` | the speed grade's patched sources (`eco/speed_grade/README.rst`), and its layout from its own synthesis to `build/fast/flow/final.gds`, or to placement or global routing |
| `make fast-groups`, `fast-groups-final`, `fast-congestion`, `fast-layout-picture` | the speed grade's slack by path group at global routing and on the final layout, its congestion map and its layout picture |
| `make own-checks-fast`, `views-fast`, `port-trace-fast`, `compare-slack-fast` | the speed grade's own checks, its hand-off views in `build/views/edec_fast`, the port trace against release 1.3 over every bench run, and the flow's slack against sign-off's |
| `make speed-grade-idle-demo`, `port-trace-demo` | the idle-cycle assertion and the port trace seen failing on mutants of the speed grade's token logic |
| `make single-port-source`, `sp`, `sp-place`, `sp-route-global` | the single-port derivative's patched sources (`eco/single_port`), and its layout from its own synthesis to `build/sp/flow/final.gds`, or to placement or global routing |
| `make single-port-bench`, `single-port-directed`, `single-port-demos`, `port-trace-sp` | every locked bench run on the patched RTL with its figures, the directed runs, the four new checks and the record comparison seen failing on mutants of the derivative's own logic, and the record comparison itself against release 1.3 |
| `make formal-ring-sp-all`, `formal-ring-sp-survivor`, `formal-mutants-fast` | the ring-full proof on the single-port RTL and on its mutant survivor 14, and the mutant proofs on the speed grade's RTL |
| `make sp-groups`, `sp-groups-final`, `sp-congestion`, `sp-layout-picture`, `own-checks-sp`, `views-sp` | the derivative's slack by path group, congestion map, layout picture, own checks (`compare-slack-sp`, `sram-slack-sp`, `compare-pins-sp` among them) and hand-off views in `build/views/edec_sp` |
| `make sram-slack`, `sram-slack-fast` | worst setup and hold at the SRAM inputs of a routed layout, apart from the rest, at both corners |
| `make handoff-report`, `cell-area`, `congestion-global` | the handoff ring's distance to each engine and the slack each way, the cell area by kind, and the congestion summary of a layout |
| `make spare-report`, `spare-report-rev2` | the spare cells of each routed revision by type and region, and each register's distance to a cluster |
| `make views-all` | the hand-off views of both revisions in `build/views/edec` and `build/views/edec_rev2`: GDS, LEF, Liberty at slow, typical and fast, netlists, SPEF, SDC by mode and corner, timing reports and the pin file |
| `make pins pins-rev2 compare-pins` | the pin files of both revisions in `pins/` and their comparison |
| `make compare-pins-release` | each revision's pin file, SRAMs and die against release 1.0's |
| `make compare-masks ECO_GDS=FILE` | the masks that a metal-only ECO changes, layer by layer against `BASE_GDS` (`build/flow/final.gds` unless named), failing where a layer other than metal or via differs |
| `make power-breakdown`, `power-breakdown-rev2` | power by unit and class from a whole sign-off's power table |
| `make census` | the register census of the workload: flops by enable, bank width and enable share (`CENSUS_RECORD=build/synth/registers.tsv` marks the gated bits) |
| `make exception-endpoints` | the endpoints that each timing exception takes, by mode |
| `make signoff` | both revisions' bases and both ECOs, the compact derivative, the speed grade and the single-port derivative to GDS, the whole sign-off of each revision's release 1.3 layout and of the three derivatives, two at a time, then the own checks on each, the power breakdown, the pin comparisons and the mask comparisons |
| `make layout-picture`, `layout-picture-rev2`, `congestion-picture` | the pictures above and `doc/congestion.png` |

Build results go under `build/`, which you can make a link to a larger disk. Two whole sign-offs side by side took up
to 33 GB of memory here.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench, and formal checks of surviving mutants and the ring-full proof in `tb/formal/` |
| `model/` | the Python reference model, VP8 tables and stream generator |
| `tests/cases/` | generated test streams and expected records |
| `constraints/` | SDC by mode, and the constraints that synthesis alone reads |
| `flow/` | layout stages in Tcl, with the settings of the compact derivative in `flow/compact.tcl`, of the speed grade in `flow/fast.tcl` and of the single-port derivative in `flow/sp.tcl`, and their make rules in `flow/compact.mk`, `flow/fast.mk` and `flow/sp.mk` |
| `eco/rev2/` | the second revision's ECO and its make rules |
| `eco/apply.tcl`, `eco/cones.py` | the ECO stage that applies a patch list to a routed layout, and the cone comparison, shared by the changes after the freeze |
| `eco/frame_count/` | release 1.2's status count ECO: patches of the RTL and testbench, and the patch lists of both revisions |
| `eco/error_clear/` | release 1.3's error clear ECO: patches of the RTL and testbench, and the patch lists of both revisions |
| `eco/speed_grade/` | release 1.5's speed grade: patches of release 1.3's RTL that make applies to a copy |
| `eco/single_port/` | release 1.6's single-port derivative: patches of release 1.3's RTL that make applies to a copy, its model list, the directed runs' bench patch, probe and case generator, and the demonstration mutants |
| `pins/` | the pin files of both revisions and of the three derivatives, generated from their routed layouts |
| `tools/` | the tool-specific scripts and make include |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of both revisions and of the three derivatives, and the locked limits |
| `doc/` | specification and guides |
| `runs/` | the table of runs and their records |
