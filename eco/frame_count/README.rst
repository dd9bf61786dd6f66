Status count ECO
================

From release 1.2, ``status_frames`` counts only the frames that close with ``FRAME_END``. A frame
that is aborted, with both ``ABORTED`` records accepted, leaves it unchanged (Kettledrum-EDEC
interface, Status). The SoC's firmware takes the count as the number of frames handed to
reconstruction. ``status_busy`` and ``status_error`` behave as before.

The change comes after the freeze, so it is an ECO. The frozen RTL, testbench and flow scripts stay
as they are, and ``make`` rebuilds both revisions' routed bases from them. This folder holds the
change as patches of the sources, which ``make`` applies to a copy, and as one list of pin changes
for each routed base, which a scripted stage applies on metal alone.

You build it with ``make frame-count`` (layouts in ``build/frame_count/edec`` and
``build/frame_count/edec_rev2``), or through ``make signoff``, which builds the bases, the ECO and
the sign-off of both revisions.

Files
-----

========================  ========================================================================
File                      Content
========================  ========================================================================
``rtl.patch``             the RTL change: frame control's ABORTING state no longer increments the
                          count
``bench.patch``           the testbench change: the status checks count completed frames, and the
                          ``reset_fab`` run aborts frames in each state that can abort
``source.mk``             copies ``rtl/`` and ``tb/`` to ``build/frame_count/src``, applies both
                          patches, refusing any offset or fuzz, and writes the design
                          description of the copy (``build/frame_count/design.json``)
``eco.mk``                synthesis of the copy, the cone comparison, the patch on each base, the
                          GDS files and the mask comparison
``patch_edec.tsv``,       the patch of each revision: one change a line, ``disconnect`` or
``patch_edec_rev2.tsv``   ``connect``, with the instance, pin and net
``settings.tcl``          the base and patch of each revision for the ECO stage
                          (``eco/apply.tcl``) and the registers it times
========================  ========================================================================

Steps
-----

#. ``make frame-count-source`` makes the patched copy. The testbench and RTL of the copy are the
   ones that sign-off, CI and the four-state bench run.
#. ``make frame-count-synth`` synthesizes the copy with the flow's own synthesis script and
   settings into ``build/frame_count/synth/edec.v``. This netlist is the reference of sign-off's
   equivalence check.
#. ``make frame-count-cones`` writes the fan-in cones of ``status_frames`` in each base and in the
   new netlist (``eco/cones.py``, into ``build/frame_count/cones_*.txt``). In both bases the eight
   registers have no clock gate, because synthesis found their enable too late for one, and load
   through a shared active-low enable. The comparison shows that the new cones lose exactly the abort term's inputs
   (``u_coef_merge.aborted_sent``, ``u_hdr_dec.aborted_sent``, ``hdr_abort_seen`` and
   ``merge_abort_seen``) and gain nothing.
#. The patch follows from the base netlist. The counter's enable, ``_06961_``, is the NOR of the
   two terms, and repair buffered it through ``rebuffer6542``, ``rebuffer6543`` and
   ``load_slew12738`` into the counter alone. The close term already stands on a net of its own,
   ``_06960_``, the output of the ``sg13g2_nand3b_1`` that decodes WAIT_CLOSED with
   ``u_coef_merge.closed``. Moving the input of ``rebuffer6542`` onto ``_06960_`` removes the abort
   term from the counter and from nothing else, and the state machine keeps ``_06961_``. The patch
   is the same in both revisions, because the second revision's cut only buffers and sizes, and it
   takes no spare cell.
#. The ECO stage, ``eco/apply.tcl``, reads the routed base (``build/flow/final.odb`` or ``build/rev2/flow/final.odb``)
   and checks every line of the patch against it: the instance, the pin and, for a disconnect, the
   net it is on. It frees any spare cell that the patch names, moves the pins, removes the wires of
   the changed nets only, and routes them again by incremental global and detailed routing on
   Metal2 to Metal5. It stops on an antenna violation, because a diode would be a new base-layer
   cell, on any cell that was added, removed, moved or resized, and on any other net whose wires
   changed. It then writes the DEF, netlists, extracted parasitics and the timing of the paths
   through the changed nets and into the counter, at the slow and fast corners.
#. ``make frame-count-masks`` compares each ECO GDS with its base, layer by layer
   (``scripts/compare_gds_layers.py``), and fails if any layer other than a metal or via layer
   differs.

What the ECO keeps
------------------

The sign-off configurations of both revisions (``signoff/edec.toml``, ``signoff/edec_rev2.toml``)
start from their own routed base and keep the base layers, the placement, the clock tree, the
ports, the pins, the pin order and the outline. Sign-off's figures ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` are 0 in both, and ``nets_rerouted`` is
2. The second revision's cut from the first revision stays held by its base's own sign-off (run
base12, whose configuration froze it against the first revision) and by ``make compare-pins``.

Changed masks
-------------

In both revisions the patch changes these layers alone (run eco12):

==================  =======  ==========================  ==========================
Layer               GDS      Shapes that differ, edec    Shapes that differ, rev2
==================  =======  ==========================  ==========================
Metal2.drawing      10/0     12                          11
Via1.drawing        19/0     2                           2
Via2.drawing        29/0     4                           3
Metal3.drawing      30/0     9                           9
==================  =======  ==========================  ==========================

Every other layer, Activ, GatPoly, Cont and Metal1 included, is the same as the base's, so the
base masks stand and only the Metal2, Via1, Via2 and Metal3 masks are made again.
