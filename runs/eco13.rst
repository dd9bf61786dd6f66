Run eco13: the error clear ECO on both revisions, signed off
============================================================

This run was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit d3e0923, with a
copy of the specification's limits beside it. It built both revisions' bases (final DEFs
byte-identical to run base12's), release 1.2's layouts (byte-identical to run eco12's), the copy of
the RTL and testbench with both changes (``eco/error_clear``), its synthesis, the cone comparison
and the patch on each release 1.2 layout, and signed off both configurations of release 1.3, which
hold each layout to the base layers of its revision's routed base. The build to GDS took 3
minutes. The two sign-offs ran side by side and took 88 and 83 minutes, on a machine that also ran
a landing check for 35 minutes of that time. Both passed, with every goal::

  PASS  bench        16 of 16 items passed, 70 s
  PASS  equiv        6 of 6 items passed, 243 s
  PASS  frozen       7 of 7 items passed, 436 s
  PASS  rtl          7 of 7 items passed, 2127 s
  PASS  mutants      2 of 2 items passed, 2213 s
  PASS  drc          3 of 3 items passed, 5257 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS edec: 30 passed; not applicable: rebuilt, levels, faults, record
  PASS  frozen       7 of 7 items passed, 428 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS edec_rev2: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found 0 changes in the base layers, placement, clock tree, ports, pins, pin
order and outline of each revision against its routed base (``build/flow/final.def``,
``build/rev2/flow/final.def``). ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` are 0 in both, and ``nets_rerouted`` is 6: release 1.2's two and this
release's four. The equivalence and RTL checks compared each layout's netlist with the RTL that
carries both changes. The figures were written to ``runs/signoff.csv``. The own checks then ran on
both release 1.3 layouts (see `Own checks`_).

The patch
---------

``make error-clear-cones`` compared the cone of ``status_error``'s data pin in each release 1.2
layout with the netlist of the changed RTL, and passed because the cone gains exactly the fabric
reset as the ``clk`` side sees it and loses nothing::

  u_frame_ctrl.status_error
    base: D: 2 sg13g2_inv_1, 1 sg13g2_or4_1
       from register u_frame_ctrl.status_error, register u_hdr_dec.u_frame.error,
       register u_stage_ctrl.overflow, register u_stream_in.u_clk.stream_error
    new:  D: 7 sg13g2_inv_1, 1 sg13g2_nor2_1, 1 sg13g2_nor4_1, 1 sg13g2_or2_1
       from port test_mode, register u_fab_rst_to_clk.stage[1], ... (the four above)
    inputs of D only in the base: none
    inputs of D only in the new netlist: port test_mode, register u_fab_rst_to_clk.stage[1]
  cones: PASS: every register gains and loses exactly the expected inputs

The layouts already hold ``fab_reset_clk`` on its own net, ``_05688_`` (the ``sg13g2_nor2_1``
``_35727_`` of ``test_mode`` and the inverted synchronizer stage), about 45 µm from the flag's
register. The patch (``eco/error_clear/patch_edec.tsv``, the same lines in both revisions) puts
the spare ``sg13g2_nor2b_1`` of cluster ``spare_c16``, 91 µm from the register, between the
register's old data net ``_18614_`` and its data pin:

==================  ==============================================  ========================
Item                edec                                            edec_rev2
==================  ==============================================  ========================
spare cells taken   ``spare_c16_nor2b_1``                           the same
net created         ``eco_status_error_next`` (Y to the register)   the same
pins changed        register D; spare A, B_N and Y                  the same
inputs freed        A and B_N, from ``spare_c16_low``               the same
ties left           none on the spare; ``spare_c16_low`` keeps 27   the same
                    of its 29 pins
nets routed again   4: ``_05688_``, ``_18614_``,                    the same
                    ``spare_c16_low``, ``eco_status_error_next``
antenna violations  0                                               0
==================  ==============================================  ========================

The ECO stage's report (``reports/eco_paths.txt``) gives each changed net's wire and its timing on
the layout's own extraction. The slacks for release 1.2 come from the same query on its layout:

================================================  ==========  ==========  ==========  ==========
Item                                              edec 1.2    edec 1.3    rev2 1.2    rev2 1.3
================================================  ==========  ==========  ==========  ==========
into ``status_error`` D, setup, slow              +4.746 ns   +4.438 ns   +5.056 ns   +4.780 ns
into ``status_error`` D, hold, fast               +0.222 ns   +0.351 ns   +0.222 ns   +0.351 ns
through ``_05688_``, setup, slow                  +2.177 ns   +2.071 ns   +0.994 ns   +0.907 ns
through ``_05688_``, hold, fast                   +0.438 ns   +0.387 ns   +0.433 ns   +0.383 ns
wire of ``_18614_``                               9.0 µm      78.4 µm     9.0 µm      78.4 µm
wire of ``eco_status_error_next``                             92.2 µm                 92.2 µm
wire of ``_05688_``                               68.8 µm     103.2 µm    67.1 µm     101.2 µm
================================================  ==========  ==========  ==========  ==========

The detour to the spare and back adds 161.6 µm of wire and one gate between the ``or4`` and the
register, which costs 0.31 ns of the flag's 4.7 ns of setup margin and adds 0.13 ns to its hold
margin. The wire to the spare's A input loads ``_05688_``, whose worst setup path runs to
``u_stage_ctrl.rd_addr[8]`` and loses 0.09 to 0.11 ns, and keeps 0.9 ns in the second revision.
A wire reaches its pins' edges, so it can be slightly shorter than the half perimeter of their
centres, which the stage gives beside it (``_18614_``: 78.4 against 79.3 µm).

Own checks
----------

The own checks passed on both release 1.3 layouts: the four-state reset check on the changed RTL
and its netlist, the scan shift through the eight chains, the clock report at both corners, the
outline check, the power breakdown, the spare reports, the pin comparison between the revisions (0
moved on the north, south and west edges) and against release 1.0. The mask comparisons then
passed, with metal and via layers only:

==================  =======  ===========  ===========  ===========  ===========
Layer               GDS      edec         rev2         edec         rev2
                             against      against      against      against
                             base         base         release 1.2  release 1.2
==================  =======  ===========  ===========  ===========  ===========
Metal2.drawing      10/0     117          156          102          136
Via1.drawing        19/0     5            7            3            5
Via2.drawing        29/0     30           33           26           30
Metal3.drawing      30/0     56           68           47           59
Via3.drawing        49/0     2            4            2            4
Metal4.drawing      50/0     3            6            3            6
==================  =======  ===========  ===========  ===========  ===========

The numbers are shapes that differ. Every other layer, Activ, GatPoly, Cont and Metal1 included, is
the same in all four comparisons, so the base masks stand and the metal masks from Metal2 to Metal4
with their vias are made again.

Testbench, coverage and mutants
-------------------------------

The release 1.3 bench passed all twelve runs (337 cycles a macroblock). Coverage is unchanged
from release 1.2 (lines 99.222%, branches 98.375%), as are the control mutants (19 of 20). The
mutants over all modules are 26 of 30 (86.667%) against 27 of 30 in release 1.2. The same
mutants were drawn, and each has release 1.2's verdict except draw 24: sign-off's short proof of it
(ring 8's freed-count synchronizer on ``fab_clk`` without its reset), which set it aside in release
1.2 in 20 s and drew mutant 30 in its place, which the bench caught, now stops at its time limit,
so the mutant counts as a survivor. No legal input
reaches it, because both clocks run during either reset. The formal check ``freed_sync_reset``
(``tb/formal/mutants``) proves that it changes no output of the credit counter when ``fab_clk``
has one edge in each reset, and fails without that rule (``make formal-mutants-reset-demo``).

``make error-clear-bench-demo`` (working tree at commit 6fa466e) ran each new check alone on
release 1.2's RTL, which keeps the flag through a fabric reset, and on three mutants of release
1.3's RTL for the checks that release 1.2 passes as release 1.3 must. Each failed as it must::

  FAIL  error_clear  rtl  bench check failed: status_error set at clk edge 4 after fab_rst_n fell,
        where the fabric reset clears it (configuration beat 2 after beat 0)
  FAIL  error_clear  rtl  bench check failed: status_error set at clk edge 4 after fab_rst_n fell,
        where the fabric reset clears it (a packet to tdest 9 accepted 1.5 fab_clk cycles before fab_rst_n fell)
  FAIL  error_clear  rtl  bench check failed: status_error set at clk edge 4 after fab_rst_n fell,
        where the fabric reset clears it (the frame with the wrong partition count, aborted after its error showed)
  FAIL  error_clear  rtl  bench check failed: status_error set at clk edge 4 after fab_rst_n fell,
        where the fabric reset clears it (4 frames after the error, DMA stopped, frame 8 in progress)
  FAIL  error_clear  rtl  bench check failed: status_error set after the fabric reset before the
        first burst, so that burst cannot be seen to set it
  FAIL  error_clear  error_frame_clear bench check failed: status_error fell with no fabric reset
        while frames follow the error (1 completed)
  FAIL  error_clear  error_sync_reset bench check failed: status_error still set 1 ns after rst_n
        fell inside the fabric reset
  FAIL  error_clear  error_unsynced   bench check failed: status_error cleared at clk edge 1 after
        fab_rst_n fell, before the clk side can see the reset (configuration beat 2 after beat 0)

The stage's own checks were also seen failing in the working tree: ``make error-clear-patch-demo``
stopped on a patch that takes the cluster's ``sg13g2_and2_1`` without freeing its inputs::

  eco: build/error_clear/demo/unlisted_tie.tsv:3: spare_c16_and2_1/A is still on spare_c16_low,
       which would change without a line of the patch; disconnect it first

``make error-clear-held-demo`` stopped once the router had routed a net that a copy of the layout
had lost::

  eco: 0 cells added, removed, moved or resized, and 1 nets outside the patch routed again (net13260)

and ``make error-clear-cones-demo`` failed on release 1.2's unchanged cone::

  cones: FAIL u_frame_ctrl.status_error: D gains nothing, expected port test_mode,
         register u_fab_rst_to_clk.stage[1]

Before and after
----------------

=====================  ===============  ===============  ===============  ===============
Figure                 edec 1.2         edec 1.3         rev2 1.2         rev2 1.3
=====================  ===============  ===============  ===============  ===============
setup slack, slow      +0.381 ns        +0.381 ns        +0.378 ns        +0.378 ns
hold slack, all        +0.064 ns        +0.064 ns        +0.109 ns        +0.109 ns
power, workload        40.648 mW        40.648 mW        40.631 mW        40.631 mW
cell area              1,109,700 µm²    1,109,700 µm²    1,110,337 µm²    1,110,337 µm²
synthesized cells      40,546           40,547           40,546           40,547
nets routed again      2                6                2                6
mutants, all           27 of 30         26 of 30         27 of 30         26 of 30
=====================  ===============  ===============  ===============  ===============

The block's worst paths are the base's and did not move. The cell area is unchanged because the
spare was already counted.

Not checked
-----------

The bench does not run a fabric reset with ``test_mode`` at 1, and it reads the cycles *S* and
*E* only through their bounds at the ports. The spare register of each cluster has still not been
used or clocked. The ECO stage's antenna stop has not been seen failing, since no changed net broke
the rule.
