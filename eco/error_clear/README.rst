Error clear ECO
===============

From release 1.3, a reset of ``fab_rst_n`` alone clears ``status_error``. While the ``clk``
side sees the fabric reset, the flag is 0 and records no error, and from the first cycle after it,
the flag is set as before (Kettledrum-EDEC interface, Error recovery). Firmware that sees an error
stops the DMA, pulses ``fab_rst_n``, waits for ``status_busy`` to fall and restarts the DMA from
a key frame. ``status_frames``, ``status_busy`` and every other output keep their behaviour, and
``rst_n`` clears the flag as before.

The change comes after the freeze, so it is an ECO on top of release 1.2's. ``make`` applies the
status count's patches and then this folder's to a copy of the frozen RTL and testbench, and
applies this folder's pin changes to each revision's release 1.2 layout with the ECO stage
(``eco/apply.tcl``). Unlike release 1.2's change, it needs a new gate, which it takes from the
spare cells of the base layers.

You build it with ``make error-clear`` (layouts in ``build/error_clear/edec`` and
``build/error_clear/edec_rev2``), or through ``make signoff``, which builds the bases, both ECOs
and the sign-off of both revisions.

Files
-----

========================  ========================================================================
File                      Content
========================  ========================================================================
``rtl.patch``             the RTL change: frame control's flag loads 0 while ``fab_reset_clk``
                          is high
``bench.patch``           the testbench change (see `Testbench`_)
``bench.mk``              ``make error-clear-bench-demo``, the new bench on release 1.2's RTL
``source.mk``             copies ``rtl/`` and ``tb/`` to ``build/error_clear/src``, applies the
                          four patches in order, refusing any offset or fuzz, and writes the
                          design description of the copy (``build/error_clear/design.json``)
``eco.mk``                synthesis of the copy, the cone comparison, the patch on each layout,
                          the GDS files, the mask comparisons and the stage's demonstration
``patch_edec.tsv``,       the patch of each revision, one change a line: ``create``, or
``patch_edec_rev2.tsv``   ``disconnect`` and ``connect`` with the instance, pin and net
``settings.tcl``          the layout and patch of each revision for the ECO stage, and the
                          register it times
``unroute_net.tcl``       a copy of a layout with one net's wires removed, for the stage's
                          demonstration
========================  ========================================================================

Steps
-----

#. ``make error-clear-source`` makes the patched copy. The testbench and RTL of the copy are the
   ones that sign-off, CI and the four-state bench run.
#. ``make error-clear-synth`` synthesizes the copy with the flow's own synthesis script and
   settings into ``build/error_clear/synth/edec.v``, the reference of sign-off's equivalence
   check.
#. ``make error-clear-cones`` compares the fan-in cone of ``status_error``'s data pin in each
   release 1.2 layout with the new netlist's (``eco/cones.py``). The cone must gain exactly the
   ``clk`` side's fabric reset, that is its synchronizer ``u_fab_rst_to_clk.stage[1]`` and the
   test mode bypass ``test_mode``, and lose nothing, or the target fails.
   ``make error-clear-cones-demo`` shows it failing on release 1.2's own netlist, whose cone did
   not change. The register has no clock gate in either netlist.
#. The patch follows from the release 1.2 layout (see `The patch`_).
#. The ECO stage reads the release 1.2 layout (``build/frame_count/edec/final.odb`` or
   ``build/frame_count/edec_rev2/final.odb``), checks every line against it in order, creates the
   new net, frees the spare, moves the pins and routes the changed nets again on Metal2 to Metal5.
   It writes the DEF, netlists, extracted parasitics, and in ``reports/eco_paths.txt`` the wire of
   each changed net and the timing through it and into the flag's register at the slow and fast
   corners. ``make error-clear-patch-demo`` shows the stage refusing a patch that takes the
   cluster's spare ``sg13g2_and2_1`` without freeing its inputs from the low tie, which would
   change that tie net without a line for it. ``make error-clear-held-demo`` shows its hold on the
   other nets failing: on a copy of the release 1.2 layout in which the output net of
   ``status_busy``'s register (``net13260``) has lost its wires (``unroute_net.tcl``), the router
   routes that net, which the patch does not list, and the stage stops.
#. ``make error-clear-masks`` compares each revision's GDS with its base's and with its release
   1.2 GDS, layer by layer (``scripts/compare_gds_layers.py``), and fails if any layer other than
   a metal or via layer differs.

The patch
---------

The flag's register ``u_frame_ctrl.status_error`` (``sg13g2_sdfrbpq_1`` at 768, 518 µm) loads
``_18614_``, the ``sg13g2_or4_1`` ``_48653_`` of the flag itself, ``hdr_error``, the ring overflow
and ``stream_error``. ``fab_reset_clk`` already stands on a net of its own, ``_05688_``, the
``sg13g2_nor2_1`` ``_35727_`` of ``test_mode`` and the synchronizer stage
``u_fab_rst_to_clk.stage[1]``, which synthesis stores inverted. Its driver stands about 45 µm
from the register. The change needs the AND of ``_18614_`` with the inverse of ``_05688_``, which one
``sg13g2_nor2b_1`` gives as !(A + !B_N) with A on ``_05688_`` and B_N on ``_18614_``. Taking the
``sg13g2_and2_1`` instead would need the inverted net ``_07714_``, and its cell stands 20 µm
farther away.

Cluster ``spare_c16``, whose ``sg13g2_nor2b_1`` stands at (821, 556) µm, 91 µm from the
register, is the nearest cluster; the next, ``spare_c14``, is 170 µm away. The patch is the same in
both revisions, since the cut only buffered and sized around these cells, and the stage checks each
line against each revision's own layout.

==============================  =========================================================
Change                          Nets
==============================  =========================================================
new net                         ``eco_status_error_next``, from the spare's Y to the
                                register's D
register's D                    leaves ``_18614_``
spare's A                       leaves ``spare_c16_low`` for ``_05688_``
                                (``fab_reset_clk``)
spare's B_N                     leaves ``spare_c16_low`` for ``_18614_``
ties left                       none on the spare; ``spare_c16_low`` keeps 27 of its 29
                                pins for the cluster's other cells
==============================  =========================================================

The register's scan input and scan enable are unchanged, so scan shift is unchanged. In test mode
``_05688_`` is 0 and the flag loads as before.

Testbench
---------

The patch changes the bench only where the new behaviour needs it. Every protocol error of the
error run but the first is now cleared by a reset of ``fab_rst_n`` alone, and each clear must keep
the flag up to the second ``clk`` edge after ``fab_rst_n`` falls and show 0 from the fourth until
64 cycles after ``s_axis_tready`` rises again. The new steps, which ``+clear_steps=NAME`` runs
alone, are:

=============  ================  ==================================================================
Step           Run               Check
=============  ================  ==================================================================
``protocol``   ``reset_both``    each protocol error cleared by the fabric reset, and seen to set
                                 the cleared flag again
``seen``       ``reset_both``    a reserved ``s_axis_tdest`` 0.5 to 5.5 ``fab_clk`` cycles before
                                 ``fab_rst_n`` falls never shows after the clear
``decode``     ``reset_both``    a frame whose partition count differs from its configuration,
                                 with the reset swept from 6 cycles before its error to 2 after:
                                 the error never shows after the clear
``rst_n``      ``reset_both``    ``rst_n`` one edge into the fabric reset clears the flag at once
``frames``     ``reset_fab``     an error, then four frames back to back with the flag held, then
                                 the DMA stopped after a burst's last beat and the fabric reset
``rise``       ``reset_fab``     after the reset and a key frame's configuration, a first burst
                                 of 17 beats must be seen to set the flag
=============  ================  ==================================================================

``make error-clear-bench-demo`` runs ``protocol``, ``seen``, ``decode``, ``frames`` and ``rise``
alone on release 1.2's RTL, where each fails because the flag survives the fabric reset. Release
1.2 passes the held flag, the ``rst_n`` check and the early-clear branch as release 1.3 must, so
the target also runs them on three mutants of release 1.3's RTL (``tests/cases/mutants/``
``error_frame_clear``, ``error_sync_reset`` and ``error_unsynced``), where each fails. The
testbench's guide (``tb/README.rst`` in the patched copy) lists the checks and their messages.
