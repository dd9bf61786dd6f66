Second revision
===============

The second revision gives the east 5% of the block's length to the east neighbour. It is made by
an ECO on the first revision's routed layout, so the first revision's RTL, scripts and database
stay as they are and ``make`` rebuilds both. The ECO needs no change to the RTL or the testbench,
so ``eco/`` holds no patch.

You build it with ``make rev2`` (GDS in ``build/rev2/flow/final.gds``) after the first revision,
or through ``make signoff``, which builds and signs off both.

What the ECO keeps
------------------

========================  ==================================================================
Item                      Second revision
========================  ==================================================================
die                       4,021.92 x 1,058.40 um (95% of 4,233.60 um), core margin unchanged
north, south, west pins   same positions, layers and shapes
east pins                 moved 211.68 um west with the edge, same order, offsets, layer and
                          shapes
SRAMs                     same base positions and orientations
netlist                   the first revision's, apart from buffers and sizes
scan chains               the first revision's, flop for flop
clock trunk and taps      the first revision's; the trees below the taps move with their cells
========================  ==================================================================

Steps
-----

``cut.tcl`` reads ``build/flow/final.odb`` and writes ``build/rev2/flow/6_eco.odb``:

#. Remove the fillers, every routed signal wire and the supply grid.
#. Move each east pin by the change in die width, keeping its layer and box.
#. Set the new die and core, shorten the rows that reach past the new core (the cuts around the
   macros stay), and lay the tracks again.
#. Pull every standard cell east of x = 2,200 um towards that point in proportion (a factor of
   0.895), leaving the channel fences, the south row's gaps and the clock trunk as they are. The
   75,000 um2 of cells that lay in the removed strip then stand in the band beside it, and the
   density east of that point rises by a ninth (1 / 0.895) rather than all at once at the new
   edge. Cells below the band east of the south row are pulled towards the row's end instead.
#. Hold the spare clusters where the first revision has them, so that their grid stays regular.
   The clusters whose centres lie east of the new core's edge are taken out, and those that only
   reach past it move west as a whole, on the sites, until they fit
   (``build/rev2/flow/reports/6_eco_spares.txt`` lists both).
#. Keep each narrow clock gate's bank together. A bank with a register below the band, east of
   the south row, moves as a whole by the pull below the band at its mean position, and any other
   bank by its gate's own shift. The two pulls otherwise part a bank that straddles the top of
   the south row, and the gate's small output stage then drives a long wire past the clock slew
   limit (176.6 ps against 150 ps at the typical corner in run full8).
#. Legalize, build the supply grid again with the first revision's rules (``flow/grid.tcl``), and
   repair slew, load, setup and hold. Setup repair only sizes and buffers here, so that the logic
   stays the first revision's.

The first revision's global routing, detailed routing and finishing stages then run in
``build/rev2/flow``. Setup repair at global routing is held to sizes and buffers in the same way
(``KEEP_LOGIC=1``).

The base sign-off of release 1.2 (run base12, at commit 6b1bf7f) signed the result off with the
same limits as the first revision. Its ``[frozen]`` table started from the first revision's routed
DEF and kept the ports, the logic, the pin order and the pins, with the east pins as the one
exception. From release 1.2 on, ``signoff/edec_rev2.toml`` signs off the status count ECO on this
base (``eco/frame_count``), and the cut stays held by that base sign-off and by the pin comparison. ``make compare-pins`` compares the
two pin files in ``pins/`` and fails on any kept pin or SRAM that moved.
