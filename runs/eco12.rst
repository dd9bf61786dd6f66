Run eco12: the status count ECO on both revisions, signed off
=============================================================

This run was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 55c2c28, with a
copy of the specification's limits beside it. It built both revisions' bases as run base12 did
(byte-identical final DEFs), the patched copy of the RTL and testbench (``eco/frame_count``), its
synthesis, the cone comparison and the patch on each base, and signed off both configurations of
release 1.2, which hold each layout to its base. It took 71 minutes to the end of both sign-offs.
Both passed, with every goal::

  PASS  frozen       7 of 7 items passed, 429 s
  PASS  equiv        6 of 6 items passed, 214 s
  PASS  rtl          7 of 7 items passed, 1598 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS edec: 30 passed; not applicable: rebuilt, levels, faults, record
  PASS  frozen       7 of 7 items passed, 422 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS edec_rev2: 30 passed; not applicable: rebuilt, levels, faults, record

The own checks then passed on both ECO layouts: the four-state reset check on the changed RTL and
its netlist, the scan shift through the eight chains, the clock report at both corners, the
outline check, the power breakdown, the spare reports, the pin comparison between the revisions (0
moved on the north, south and west edges) and against release 1.0. The last step, the mask
comparison, stopped because no step of ``make signoff`` had merged the bases' GDS files::

  compare_gds_layers: FAIL: missing GDS build/flow/final.gds

so the run ended with exit 2. Commit f71db9f makes the comparison build both bases' GDS first, and
``make frame-count-masks`` in the same checkout at that commit then passed (below). The figures
were written to ``runs/signoff.csv``.

The patch
---------

``make frame-count-cones`` compared the eight ``status_frames`` registers in each base with the
netlist of the changed RTL. In both, the registers have no clock gate and load through a shared
enable, and the new cones lose exactly the inputs of the abort term::

  u_frame_ctrl.status_frames[0]
    base: D: 1 buffer, 1 sg13g2_and2_1, 4 sg13g2_inv_1, 1 sg13g2_nand2_1, 1 sg13g2_nand3b_1, 4 sg13g2_nor2_1, ...
    new:  D: 1 sg13g2_inv_1, 1 sg13g2_nand4_1, 1 sg13g2_xnor2_1
    inputs of D only in the base: register u_coef_merge.aborted_sent, register u_frame_ctrl.hdr_abort_seen,
      register u_frame_ctrl.merge_abort_seen, register u_hdr_dec.aborted_sent
    inputs of D only in the new netlist: none
  cones: 8 registers compared, 8 with other inputs in the new netlist

The base's enable ``_06961_`` is the NOR of the close term ``_06960_`` and the abort term, and
reaches the counter alone through ``rebuffer6542``. The patch of each revision moves that buffer's
input from ``_06961_`` to ``_06960_`` (``eco/frame_count/patch_edec.tsv``, the same in both):

==================  =============================  ======================================
Item                edec                           edec_rev2
==================  =============================  ======================================
spare cells taken   none                           none
pins changed        ``rebuffer6542/A``             ``rebuffer6542/A``
nets changed        ``_06961_``, ``_06960_``       ``_06961_``, ``_06960_``
nets routed again   2 (the stage and sign-off)     2 (the stage and sign-off)
cells added,        0, 0, 0, 0                     0, 0, 0, 0
removed, moved,
resized
antenna violations  0                              0
==================  =============================  ======================================

Timing of the changed paths on each layout's own extraction, from the stage's report
(``reports/eco_paths.txt``) and, for the base, the same query on the base:

=======================================  ===========  ===========  ===========  ===========
Path                                     edec base    edec ECO     rev2 base    rev2 ECO
=======================================  ===========  ===========  ===========  ===========
into ``status_frames`` D, setup, slow    +3.503 ns    +4.210 ns    +3.407 ns    +4.121 ns
into ``status_frames`` D, hold, fast     +0.242 ns    +0.242 ns    +0.242 ns    +0.242 ns
through ``_06961_``, setup, slow                      +5.154 ns                 +5.156 ns
through ``_06961_``, hold, fast                       +0.500 ns                 +0.494 ns
=======================================  ===========  ===========  ===========  ===========

The counter's worst setup path now starts at ``state[1]`` and passes one gate fewer. Its worst hold
path is the counter's own increment, which the patch does not touch. The patched enable feeds no
clock gate, so there is no gate-enable path to time; the clock report's worst gate-enable paths
are the base's (+1.183 ns setup at slow, +0.201 ns hold at fast, first revision).

Changed masks
-------------

``make frame-count-masks`` compared each ECO GDS with its base's, layer by layer through the
hierarchy. In both revisions only metal and via layers differ::

  compare_gds_layers: changed masks: Metal2.drawing (10/0), Via1.drawing (19/0), Via2.drawing (29/0), Metal3.drawing (30/0)
  compare_gds_layers: PASS, 4 layers differing, all of them metal or via

==================  =======  ===========================  ===========================
Layer               GDS      differing shapes, edec       differing shapes, rev2
==================  =======  ===========================  ===========================
Metal2.drawing      10/0     12                           11
Via1.drawing        19/0     2                            2
Via2.drawing        29/0     4                            3
Metal3.drawing      30/0     9                            9
==================  =======  ===========================  ===========================

Activ, GatPoly, Cont, Metal1 and every other layer are the same as the base's. The comparison was
seen to fail on a copy of a GDS with one contact added (``make compare-masks-demo``).

Figures
-------

All sign-off figures of both revisions equal run base12's to the digits it prints: workload power
40.65 and 40.63 mW, setup slack +0.381 and +0.378 ns, hold slack +0.064 and +0.109 ns, cell area
1,109,700 and 1,110,337 um2, clock skew 0.287 and 0.306 ns, port skew 0.198 and 0.206 ns, clock
slew at typical 132 and 135 ps, static IR drop 0.074% and 0.078%. The synthesized netlist of the
changed RTL has 40,546 cells (``synth_cells``, against 40,888 of the frozen RTL). The testbench of
the release passed in every run (337 cycles a macroblock, 31.3 s of simulation in all), coverage
rose to 99.2% of lines and 98.4% of branches, and mutants stayed at 90% and 95% with the survivors
of release 1.1. The RTL check notes 29 of 32,599 compare points that rest on random cycles, the
bool loops' ``split`` registers, as in release 1.1.

The layout pictures (``doc/layout.png``, ``doc/layout_rev2.png``) and the congestion picture were
drawn from this checkout's layouts, and ``make views-all`` built both revisions' hand-off views
there with every view check passed. The ECO's LEF equals that of its base.
