# Kettledrum-EDEC

Kettledrum-EDEC is the VP8 multi-partition token decoder of a video-conferencing decoder SoC. It takes compressed
partitions and configuration packets from the stream DMA on a 64-bit AXI4-Stream, decodes the frame and macroblock
headers and the DCT tokens of four interleaved macroblock rows at once, and sends header records east and coefficient
records south. It is one flat level, `edec`, in IHP SG13G2 at 122.4 MHz with 13 of the kit's SRAMs, delivered in two
revisions of one netlist: `edec`, and `edec_rev2`, whose east 5% of the length goes to the east neighbour. Release 1.4
adds `edec_compact`, release 1.3's design laid out anew in a die about a quarter smaller for the SoC's next die.

![Routed layout of the first revision, spare clusters circled](doc/layout.png)

![Routed layout of the second revision, at the same scale, spare clusters circled](doc/layout_rev2.png)

The pictures show the routed revisions of release 1.3 (run `eco13`): the staging, flag and context SRAMs along the
north edge, the four engines' probability SRAM pairs and the handoff ring along the south edge, and the logic band
between them. The white circles mark the clusters of spare cells. The second revision is the first one cut by an ECO
(`eco/rev2/README.rst`), and the changes of releases 1.2 and 1.3 are metal-only ECOs on both
(`eco/frame_count/README.rst`, `eco/error_clear/README.rst`).

## Status

Release 1.4 adds the compact derivative `edec_compact`: release 1.3's RTL, synthesized on its own, laid out anew on
every layer in a 4:1 die of 3,674.16 x 918.54 um (3,374,863 um2, against 4,480,842 um2), with every port, clock, mode,
port budget, SRAM and test of release 1.3. It is **signed off**, and `edec` and `edec_rev2` stay at release 1.3:

- Run `compact2` (`make signoff-edec_compact SIGNOFF_FLAGS=--record` from commit a5063b8) ended in `SIGNOFF PASS` with
  every goal of its locked limits, in both modes, with the equivalence and RTL checks against release 1.3's RTL
  (`runs/compact2.rst`). `signoff run --release` then passed on it (run `release14`), and `make signoff` on a clean
  clone of the release's checkout, f407491, signed off all three configurations and exited 0 (run `final14`). Its own checks passed: outline
  4:1 and utilization, port-register spread and clock latency and skew at slow and fast, scan shift through the eight
  chains, the four-state reset check on its netlist, the power breakdown, the spare report, the handoff report and the
  cell area by kind.
- The floorplan is the plan's (Kettledrum-EDEC specification, Compact derivative): 237 rows, `u_handoff` moved to the
  north row between `u_stage_hi` and `u_flag_queue`, the first revision's channels and outlets, a placement density of
  0.72 derived from the free rows, and every register within 138.4 um of one of 105 spare clusters. The global route
  had no overflow and 0.47% of its routing cells above 90% of their capacity (release 1.3's first revision: 0.59%).
- The first attempt (run `compact1`) missed setup by 7 ps on an engine's bool loop, put `fab_clk`'s port registers
  0.94 ns apart, because the synthesis of the changed RTL alone gated the stream input's spare beat, and left registers
  up to 187 um from a spare cluster. The second attempt has a synthesis of its own with release 1.3's clock gating,
  repairs setup with 0.3 ns in hand, and a spare grid with points in the north row's gaps.
- A clean clone of a5063b8 built `edec` and `edec_rev2` to final DEFs byte-identical to release 1.3's (run `eco13`),
  and the derivative byte-identical to compact2's.

Open, and not part of the sign-off verdict:

- One spare logic cell of each revision is in use, none of the derivative's. No spare register has been used or clocked
  yet; the specification (Spare cells) says what that takes. The ECO stage's antenna stop has never been reached, since
  no changed net broke the rule.
- The flow times its layouts with the kit's nominal extraction at both corners, where sign-off's slow corner takes the
  maximum RC. The derivative's first layout read 0.26 ns apart on one path, so its repairs keep 0.3 ns of setup in hand;
  the released revisions keep their settings. The derivative's clock skew is 0.39 ns against 0.29 ns in release 1.3,
  set by two engine slot gates; the port-register window passes at 0.25 ns against 0.3 ns.
- The derivative's congestion figures come from the global router's map, summarized by `scripts/congestion_summary.py`
  outside the macros; they are not a sign-off check.
- The mutants over all modules fell from 27 of 30 to 26 of 30 in release 1.3 (see Release 1.3). The bench has no fabric reset with
  `test_mode` at 1, and it reads the first and last cycles in which the `clk` side sees a fabric reset only through
  their bounds at the ports.
- The cell area is within 974 um2 (first revision) and 337 um2 (second) of its goal, release 1.0's area, with the
  spares counted. The derivative's is 24,507 um2 under its own goal.
- Some register banks that the census shows would pay keep their multiplexers: every `fab_clk` register, the stream
  input's FIFO words and configuration, the frame configuration and the staging pointers, about 5 mW in all
  (`runs/gating1.rst`).
- Mutant survivors (`tb/README.rst`, `runs/mutants3.rst`, `runs/eco13.rst`), the same for the derivative, whose
  sign-off runs the same bench and RTL. Both draws pass their bars on the release's bench (default 26 of 30 and 19 of 20; no survivor in frame control). Of the survivors, one is killed only
  by the bench in four states (an index that the sign-off's simulator wraps), five are proved by formal checks to
  change no output (the ring-full compare among them, under the ring controller's own assumption that no empty ring
  is freed, run ring1, and the freed-count synchronizer without reset, under the rule that both clocks run during a
  reset), the merge's take during an abort changes only `m_axis_tdata` while `m_axis_tvalid` is low, which the
  interface leaves undefined, and three change only timing.
- The three RC corners are the kit's one nominal extraction scaled by 1.12 and 0.88, the SRAMs are black boxes in
  LVS, and the power figures leave glitch power out; all three are sign-off's own notes.
- The scan shift simulation holds both resets inactive, so reset edges during shift are not simulated.

**RTL freeze**: the RTL in `rtl/` is frozen at commit 41cfc79, and `make` builds both bases from it. The changes of
releases 1.2 and 1.3 are patches in `eco/frame_count` and `eco/error_clear` that `make` applies in turn to a copy,
which the sign-off, CI, the four-state bench and the compact derivative's synthesis read. The scan netlist of the frozen RTL at 50% starting utilization
gave a die of 4,233.60 x 1,058.40 um (4.481 mm2), which the specification's limits hold as a goal and the floorplan
takes as fixed.

| target | specification | `edec_compact` 1.4 (compact2, a5063b8) | `edec` 1.3 (eco13, d3e0923) | `edec_rev2` 1.3 (eco13, d3e0923) | `edec` 1.2 (eco12, 55c2c28) | `edec_rev2` 1.2 (eco12, 55c2c28) | `edec` 1.1 (full10, 94afea8) | `edec_rev2` 1.1 (full10, 94afea8) | `edec` 1.0 (full5, ee64c3e) | `edec_rev2` 1.0 (full5, ee64c3e) |
|---|---|---|---|---|---|---|---|---|---|---|
| throughput, 1080p30 | at most 500 cycles a macroblock | 337 | 337 | 337 | 337 | 337 | 337 | 337 | 337 | 337 |
| main clock, slow corner, 5% OCV | 122.4 MHz, setup slack >= 0 | +0.350 ns | +0.381 ns | +0.378 ns | +0.381 ns | +0.378 ns | +0.489 ns | +0.478 ns | +0.333 ns | +0.375 ns |
| hold, all corners | >= 0 | +0.108 ns | +0.064 ns | +0.109 ns | +0.064 ns | +0.109 ns | +0.089 ns | +0.094 ns | +0.083 ns | +0.099 ns |
| fabric clock | 100 MHz, asynchronous | met; crossings checked | met; crossings checked | met; crossings checked | met; crossings checked | met; crossings checked | met; crossings checked | met; crossings checked | met | met |
| scan shift | 25 MHz, eight chains | timed; 19,662 bits shift | timed; 19,662 bits shift | timed; 19,662 bits shift | timed; 19,662 bits shift | timed; 19,662 bits shift | same | same | same | same |
| port budgets | N 4.5, S 3.3, E 4.1 ns; W 50% | met in every mode and corner | met in every mode and corner | met in every mode and corner | met in every mode and corner | met in every mode and corner | met | met | met | met |
| port registers | within 300 ps of the clock's mean (500 ps beside an SRAM) | 249 ps | 198 ps | 206 ps | 198 ps | 206 ps | 239 ps (336 ps in shift) | 216 ps (319 ps in shift) | 175 ps | 204 ps |
| clock | | latency 2.62 ns, skew 0.39 ns, slew 130 ps | latency 3.06 ns, skew 0.29 ns, slew 132 ps | latency 3.06 ns, skew 0.31 ns, slew 135 ps | latency 3.06 ns, skew 0.29 ns, slew 132 ps | latency 3.06 ns, skew 0.31 ns, slew 135 ps | 3.14 ns, 0.68 ns, 131 ps | 3.14 ns, 0.65 ns, 133 ps | 2.92 ns, 0.44 ns, 101 ps | 2.92 ns, 0.45 ns, 129 ps |
| power, workload | 1.1 to 1.3: at most 44.7 mW; 1.4: at most 41.4 mW | 38.6 mW | 40.6 mW | 40.6 mW | 40.6 mW | 40.6 mW | 37.5 mW | 37.5 mW | 63.8 mW | 63.8 mW |
| cell area, spares counted | 1.1 to 1.3: at most release 1.0's; 1.4: at most 1,132,900 um2 | 1,108,393 um2 | 1,109,700 um2 | 1,110,337 um2 | 1,109,700 um2 | 1,110,337 um2 | 1,069,797 um2 | 1,072,855 um2 | 1,110,674 um2 | 1,114,281 um2 |
| size | about 32,000 cells (the limits plan 64,000) | 40,557 cells after its own synthesis of the RTL with both changes | 40,547 cells after synthesis of the RTL with both changes | same netlist | 40,888 cells after synthesis of the frozen RTL (40,546 of the changed RTL) | same netlist | 40,354 | same netlist | 50,880 | same netlist |
| spare cells | 1.2 and 1.3: about 2%, every register within about 150 um | 105 clusters, 1,680 cells, 138 um; none in use | 99 clusters, 1,584 cells, 146 um; 1 cell in use | 94 clusters, 1,504 cells, 146 um; 1 cell in use | 99 clusters, 1,584 cells, 146 um | 94 clusters, 1,504 cells, 146 um | none | none | none | none |
| metal-only change | 1.2 and 1.3: no cell added, removed, moved or resized | new layout on every layer | 0, 0, 0, 0; 6 nets rerouted (4 in 1.3); Metal2 to Metal4 and Via1 to Via3 | 0, 0, 0, 0; 6 nets rerouted (4 in 1.3); Metal2 to Metal4 and Via1 to Via3 | 0, 0, 0, 0; 2 nets rerouted; Metal2, Via1, Via2, Metal3 | 0, 0, 0, 0; 2 nets rerouted; Metal2, Via1, Via2, Metal3 | | | | |
| outline | 4:1, die at most 4,481,000 um2; 1.4: at most 3,400,000 um2 | 3,674.16 x 918.54 um (3,374,863 um2) | 4,233.60 x 1,058.40 um | 4,021.92 x 1,058.40 um | 4,233.60 x 1,058.40 um | 4,021.92 x 1,058.40 um | same | same | same | same |
| late change | east 5% cut, N/S/W pins and SRAMs kept | no second revision |  | 0 pins moved on N, S, W; 0 SRAMs moved | | 0 pins moved on N, S, W; 0 SRAMs moved | | 0 pins moved on N, S, W; 0 SRAMs moved | | 0 pins moved on N, S, W; 0 SRAMs moved |
| static IR drop | under 3% per rail | 0.09% | 0.07% | 0.08% | 0.07% | 0.08% | 0.08% | 0.08% | 0.06% | 0.08% |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5, no router violation | Metal2 to Metal5, no router violation | Metal2 to Metal5, no router violation | Metal2 to Metal5, no router violation | Metal2 to Metal5, no router violation | same | same | same | same |
| DRC and LVS | clean | clean | clean | clean | clean | clean | clean | clean | clean | clean |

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
| `make ci` | the test command: model and table checks, the release's patched sources, sign-off of lock, design, bench, coverage and mutants, the bench in four states, the formal checks of the surviving mutants and the ring-full proof, then the flow through placement with its floorplan check, equivalence and early sign-off, for the first revision and for the compact derivative |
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
| `make handoff-report`, `cell-area`, `congestion-global` | the handoff ring's distance to each engine and the slack each way, the cell area by kind, and the congestion summary of a layout |
| `make spare-report`, `spare-report-rev2` | the spare cells of each routed revision by type and region, and each register's distance to a cluster |
| `make views-all` | the hand-off views of both revisions in `build/views/edec` and `build/views/edec_rev2`: GDS, LEF, Liberty at slow, typical and fast, netlists, SPEF, SDC by mode and corner, timing reports and the pin file |
| `make pins pins-rev2 compare-pins` | the pin files of both revisions in `pins/` and their comparison |
| `make compare-pins-release` | each revision's pin file, SRAMs and die against release 1.0's |
| `make compare-masks ECO_GDS=FILE` | the masks that a metal-only ECO changes, layer by layer against `BASE_GDS` (`build/flow/final.gds` unless named), failing where a layer other than metal or via differs |
| `make power-breakdown`, `power-breakdown-rev2` | power by unit and class from a whole sign-off's power table |
| `make census` | the register census of the workload: flops by enable, bank width and enable share (`CENSUS_RECORD=build/synth/registers.tsv` marks the gated bits) |
| `make exception-endpoints` | the endpoints that each timing exception takes, by mode |
| `make signoff` | both revisions' bases and both ECOs and the compact derivative to GDS, the whole sign-off of each revision's release 1.3 layout and of the derivative, two at a time, then the own checks on each, the power breakdown, the pin comparisons and the mask comparisons |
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
| `flow/` | layout stages in Tcl, with the settings of the compact derivative in `flow/compact.tcl` and its make rules in `flow/compact.mk` |
| `eco/rev2/` | the second revision's ECO and its make rules |
| `eco/apply.tcl`, `eco/cones.py` | the ECO stage that applies a patch list to a routed layout, and the cone comparison, shared by the changes after the freeze |
| `eco/frame_count/` | release 1.2's status count ECO: patches of the RTL and testbench, and the patch lists of both revisions |
| `eco/error_clear/` | release 1.3's error clear ECO: patches of the RTL and testbench, and the patch lists of both revisions |
| `pins/` | the pin files of both revisions and of the derivative, generated from their routed layouts |
| `tools/` | the tool-specific scripts and make include |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of both revisions and of the derivative, and the locked limits |
| `doc/` | specification and guides |
| `runs/` | the table of runs and their records |
