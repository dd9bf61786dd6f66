# Kettledrum-EDEC

Kettledrum-EDEC is the VP8 multi-partition token decoder of a video-conferencing decoder SoC. It takes compressed
partitions and configuration packets from the stream DMA on a 64-bit AXI4-Stream, decodes the frame and macroblock
headers and the DCT tokens of four interleaved macroblock rows at once, and sends header records east and coefficient
records south. It is one flat level, `edec`, in IHP SG13G2 at 122.4 MHz with 13 of the kit's SRAMs, delivered in two
revisions of one netlist: `edec`, and `edec_rev2`, whose east 5% of the length goes to the east neighbour.

![Routed layout of the first revision](doc/layout.png)

![Routed layout of the second revision, at the same scale](doc/layout_rev2.png)

The pictures show the routed revisions: the staging, flag and context SRAMs along the north edge, the four engines'
probability SRAM pairs and the handoff ring along the south edge, and the logic band between them. The second revision
is the first one cut by an ECO (`eco/rev2/README.rst`).

## Status

Both revisions are **signed off**. Run `full5` (`make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit
ee64c3e) ended in `SIGNOFF PASS` for `edec` (29 checks passed) and, run again alone in the same checkout after it was
killed for want of memory, for `edec_rev2` (30 checks passed, the frozen logic and pins among them). The project's own
checks passed on both layouts once the clock report read the layouts' extracted parasitics (commit 1cc7f67, which
changes no file that the layouts are built from). `signoff run --release` then passed on both configurations. The
pin comparison shows 0 moved pins on the north, south and west edges and 0 moved SRAMs. Run `full6` repeated
`make signoff` on a clean clone of commit d9d60cd, with the bench of run mutants3: both revisions passed again, with
final layouts byte-identical to full5's, and so did the own checks and the pin comparison. Each run is recorded in
`runs/` (`runs/full5.rst` and `runs/full6.rst` for these).

Open, and not part of the sign-off verdict:

- Mutant survivors (`tb/README.rst`, `runs/mutants3.rst`). Both draws pass their bars (default 27 of 30 and 19 of 20,
  `--seed 2` 26 of 30 and 19 of 20). Of the survivors, one is killed only by the bench in four states (an index that
  the sign-off's simulator wraps), four are proved by formal checks to change no output (the ring-full compare among
  them, under the ring controller's own assumption that no empty ring is freed, run ring1), the merge's take during an
  abort changes only `m_axis_tdata` while `m_axis_tvalid` is low, which the interface leaves undefined, and three
  change only timing (the direct handoff from engine 3 to engine 0, the staging arbiter's order and the
  update pass starting one cycle late).
- The three RC corners are the kit's one nominal extraction scaled by 1.12 and 0.88, and the SRAMs are black boxes in
  LVS; both are sign-off's own notes.

**RTL freeze**: the RTL is frozen at commit 41cfc79. Later commits reworded only its comments (citations by title), and
synthesis gives the same netlist byte for byte. The scan netlist of that RTL at 50% starting utilization gives a die
of 4,233.60 x 1,058.40 um (4.481 mm2), which the specification's limits now hold as a goal.

| target | specification | `edec` (full5, ee64c3e) | `edec_rev2` (full5, ee64c3e) |
|---|---|---|---|
| throughput, 1080p30 | at most 500 cycles a macroblock | 337 (bench run `test=workload`) | 337 (same RTL) |
| main clock, slow corner, 5% OCV | 122.4 MHz, setup slack >= 0 | +0.333 ns | +0.375 ns |
| hold, all corners | >= 0 | +0.083 ns (fast) | +0.099 ns (fast) |
| fabric clock | 100 MHz, asynchronous | met; crossings listed and checked | met; crossings listed and checked |
| scan shift | 25 MHz, eight chains | timed; 8 chains shift 19,662 bits | timed; 8 chains shift 19,662 bits |
| port budgets | N 4.5, S 3.3, E 4.1 ns; W 50% | met in every mode and corner | met in every mode and corner |
| port registers | within 300 ps of the clock's mean | 0.175 ns | 0.204 ns |
| clock | | latency 2.92 ns, skew 0.435 ns, slew 101 ps (typical) | latency 2.92 ns, skew 0.453 ns, slew 129 ps |
| size | about 32,000 cells (the limits plan 64,000) | 50,880 cells after synthesis | same netlist, buffers and sizes aside |
| outline | 4:1, 50% starting utilization, die at most 4,481,000 um2 | 4,233.60 x 1,058.40 um, 4,480,842 um2; 53.0% after routing | 4,021.92 x 1,058.40 um, 4,256,800 um2; 55.8% after routing |
| late change | east 5% cut, N/S/W pins and SRAMs kept | | 0 pins moved on N, S, W; 67 east pins moved with the edge; 0 SRAMs moved |
| static IR drop | under 3% per rail | 0.06% | 0.08% |
| power, workload | | 63.8 mW | 63.8 mW |
| signal layers | Metal1 to Metal5 | routed on Metal2 to Metal5, no router violation | routed on Metal2 to Metal5, no router violation |
| DRC and LVS | clean | clean | clean |

## Release 1.0

Release 1.0 holds both revisions at the figures above. They come from the clean-checkout `make signoff` of commit
ee64c3e (run `full5`); the records, the recorded figures in `runs/signoff.csv` and the clock report's parasitics followed
in later commits, none of which changes the RTL, the constraints, the flow or the ECO. `signoff run signoff/edec.toml
--release` and `signoff run signoff/edec_rev2.toml --release` both ended in `SIGNOFF PASS` in that checkout, with every
recorded figure within its 2% (the release leaves out the DRC deck's extra rules, which the whole runs passed). The
hand-off views of each revision (`make views-all`) are described in `doc/integration.rst`.

## Using it

The block's behaviour at its ports is in `doc/interface.rst`, its design and floorplan in `doc/spec.rst`, what chip
integration needs in `doc/integration.rst`, and the review of the plan in `doc/design_review.rst`.

You need the machine's EDA tools and the IHP SG13G2 kit in `$PDK_ROOT`. `tools/README.rst` names the tools, their
versions and which one runs each step. The sign-off command `signoff` judges the results; only its `SIGNOFF PASS` signs
the design off.

| command | what it does |
|---|---|
| `make ci` | the test command: model and table checks, sign-off of lock, design, bench, coverage and mutants, the bench in four states, the formal checks of the surviving mutants and the ring-full proof, then the flow through placement with its floorplan check, equivalence and early sign-off |
| `make bench-four-state`, `formal-mutants` | the bench in four states, and the formal checks of surviving mutants (`tb/formal/`) |
| `make formal-ring`, `formal-ring-all` | the proof that a staging ring is never written while full, for ring 2 or for all nine (`tb/formal/ring_full/`) |
| `make bench` | the twelve testbench runs under sign-off |
| `make model-check` | regenerates tables and cases and compares them with the committed ones, and checks the model |
| `make synth`, `floorplan`, `scan`, `pdn`, `global-place`, `place`, `stitch`, `cts`, `route-global`, `route-detail`, `finish`, `gds` | the first revision's stages, each restarting from its inputs (`flow/README.rst`) |
| `make rev2` | the second revision by ECO on the first one's routed layout, to `build/rev2/flow/final.gds` |
| `make views-all` | the hand-off views of both revisions in `build/views/edec` and `build/views/edec_rev2`: GDS, LEF, Liberty at slow, typical and fast, netlists, SPEF, SDC by mode and corner, timing reports and the pin file |
| `make pins pins-rev2 compare-pins` | the pin files of both revisions in `pins/` and their comparison |
| `make compare-pins-release` | each revision's pin file, SRAMs and die against release 1.0's |
| `make power-breakdown`, `power-breakdown-rev2` | power by unit and class from a whole sign-off's power table |
| `make census` | the register census of the workload: flops by enable, bank width and enable share (`CENSUS_RECORD=build/synth/registers.tsv` marks the gated bits) |
| `make exception-endpoints` | the endpoints that each timing exception takes, by mode |
| `make signoff` | both revisions to GDS, the whole sign-off of each, then the own checks on each layout, the power breakdown and the pin comparisons |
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
| `flow/` | layout stages in Tcl |
| `eco/rev2/` | the second revision's ECO and its make rules |
| `pins/` | the pin files of both revisions, generated from their routed layouts |
| `tools/` | the tool-specific scripts and make include |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of both revisions and the locked limits |
| `doc/` | specification and guides |
| `runs/` | the table of runs and their records |
