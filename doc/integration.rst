===========================
Kettledrum-EDEC integration
===========================

Kettledrum-EDEC is a hard block of the decoder SoC, placed between the stream
DMA to its north and reconstruction to its south, with the motion-compensation
prefetch to its east. This guide lists what you need to place it, connect it,
time it, bring it out of reset and test it. The port rules are in the interface
specification (Kettledrum-EDEC interface) and the derivations in the
specification (Kettledrum-EDEC specification).

Outline and pins
================

The block is a 4:1 rectangle of 4,233.60 × 1,058.40 µm in the first revision
and 4,021.92 × 1,058.40 µm in the second. Signals use Metal1 to Metal5 inside
the block. Its top layer of geometry is TopMetal1, which carries only the
supply straps. TopMetal2 is left free for the SoC, and you can route over the
block in it.

.. list-table::
   :header-rows: 1
   :widths: 10 44 16 30

   * - Edge
     - Ports
     - Layer, pitch
     - Position
   * - north
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tready``,
       ``s_axis_tlast``, ``s_axis_tdest``, ``dma_req`` (80 pins)
     - Metal2, 1.44 µm
     - in the north pin gap, 719 to 833 µm from the west edge
   * - south
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tready``,
       ``m_axis_tlast`` (67 pins)
     - Metal2, 1.44 µm
     - in the south pin gap, 2,211 to 2,306 µm from the west edge
   * - east
     - ``hdr_data``, ``hdr_valid``, ``hdr_ready``, ``hdr_last`` (67 pins)
     - Metal3, 1.26 µm
     - 526 to 609 µm above the south edge
   * - west
     - ``clk``, ``fab_clk``, ``rst_n``, ``fab_rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``, ``status_busy``,
       ``status_error``, ``status_frames`` (32 pins)
     - Metal3, 5.04 µm
     - 472 to 628 µm above the south edge

The positions are pin centres in the first revision. Every revision's pin
file (``edec.pins.csv``, ``edec_rev2.pins.csv``) gives each pin's exact layer
and position, and the LEF view gives its rectangle. Take the pins for the SoC
floorplan from these files, never from this table. Each input was timed with
an ``sg13g2_buf_4`` driving it, and each output with a 20 fF load. Your
drivers and loads must be no weaker and no heavier.

Power
=====

The supply pins ``VDD`` and ``VSS`` are the TopMetal1 straps, 4.0 µm wide on
a 100.8 µm pitch, which run north to south over the whole height of the block.
Connect them from the SoC's TopMetal2 grid, with vias on every strap.

The specification allows a static IR drop of 3% of the supply on each rail,
counted from the SoC's supply to the cells, so the block and the SoC share it.
Sign-off measured 0.07% (0.89 mV at 1.2 V) inside the first revision of
release 1.2 (run eco12), from its TopMetal1 pins to the cells, with the
activity of the sustained workload (0.08% in release 1.1 and 0.07% in
release 1.0). The block therefore claims 0.5%
(6 mV) of each rail, which leaves 2.5% (30 mV) to the SoC's grid and package
down to the block's pins. The margin over the measured drop covers the second
revision and workloads with more activity.

The sustained workload draws 40.6 mW at the typical corner (1.2 V, 25 C) in
release 1.2 (run eco12), against 37.5 mW in release 1.1 and 63.8 mW in release
1.0. Synthesis gates the clock of every register bank that it can (the
specification, Clock gating), and release 1.2 spends 3.2 mW of that saving on
the clock tree that balances the gates. Most of the power is clock power:
19.6 mW in the flops and 18.6 mW in the clock tree and gates. Idle power was not measured. These figures rest on the
kit's typical Liberty and SRAM models, with activity from a simulation without
cell delays, so glitch power is left out.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Clock
     - Operation
     - Notes
   * - ``clk``
     - 122.4 MHz (8.169 ns)
     - 25 MHz in scan shift
   * - ``fab_clk``
     - 100 MHz (10.0 ns)
     - asynchronous to ``clk``, 25 MHz in scan shift

Run each clock at its rated frequency (``clk`` at 130.0 MHz for ``edec_fast``).
Only their phase is free, and you must not rely on a phase relation. Both must
run whenever either reset is asserted. The block's clock trees start at its
``clk`` and ``fab_clk`` pins. The mean clock arrival at the
registers is about 3.1 ns at the slow corner, 2.0 ns at the typical one and
1.4 ns at the fast one for ``clk``, and 0.7, 0.4 and 0.3 ns for ``fab_clk``
(releases 1.1 and 1.2; release 1.0 had 2.9, 1.9 and 1.3 ns for ``clk``).

The port budgets outside the block are 4.5 ns each way on the north edge,
3.3 ns on the south, 4.1 ns on the east, and 50% of the period on the west
(status and scan, 25% in scan shift). They count from the mean clock arrival
at the block's registers. Every output comes straight from a register, so the
block adds no logic to these paths. In the hand-off SDC each budget is given as
a plain number from the clock pin, which is the budget moved by that arrival at
the file's corner. The Liberty view gives the arcs from the clock pins with the
real insertion delay included, and you close the SoC paths against those arcs.

The two clocks cross only inside the block. Gray-coded pointers and counts, a
toggle and the reset levels cross through two-stage synchronizers, and the
stream FIFO's words are read only after their pointer has crossed. If you
time the block's netlist flat in the SoC, keep its crossing exceptions as the
hand-off SDC gives them, each a ``set_max_delay -ignore_clock_latency`` of one
source period with a ``set_false_path -hold``, with the block's instance path
put in front of every cell name. Never declare ``clk`` and ``fab_clk`` as
asynchronous clock groups there, because that removes the bound on these
crossings. Treat ``rst_n`` and ``fab_rst_n`` in the same way: a
``set_max_delay`` of one period of their own clock from the SoC's reset
source to the block's reset synchronizer (``u_rst_sync_clk.stage*`` and
``u_rst_sync_fab.stage*``), and no hold check there. The block synchronizes
their release itself. In scan shift ``test_mode`` passes each reset past its
synchronizer to every flop of its domain, so there the hand-off SDC times both
resets as inputs of their own clock, with recovery and removal checks at every
flop.

Reset sequence
==============

At power-up:

1. Start both clocks.
2. Hold ``rst_n`` and ``fab_rst_n`` low for at least 16 cycles of the slower
   clock (160 ns at speed), with ``test_mode`` and ``scan_en`` at 0.
3. Release both, in any order. No synchronizer is needed on your side.
4. Let the DMA wait for ``s_axis_tready`` and then send a key frame, starting
   with its configuration packet. Until that configuration arrives the block
   drops every beat it receives.

To recover from an error, pulse ``rst_n`` for the same length. It resets the
``clk`` domain, clears the input side through the other domain, clears the
status outputs, and drops the frame in progress without
``ABORTED`` records. A pulse on ``fab_rst_n`` alone resets only the input side
and closes the frame in progress with ``ABORTED`` records on both outputs. In
either case the DMA must resume with a key frame.

Scan
====

The block has eight scan chains on the west edge. ``scan_in[0]`` and
``scan_out[0]`` form chain 0, which holds the ``fab_clk`` flops and is shifted
by ``fab_clk``. Chains 1 to 7 hold the ``clk`` flops and are shifted by ``clk``.
Chain lengths come with the scan netlist.

For scan test, hold ``test_mode`` at 1 for the whole test, set ``scan_en`` to 1
to shift and to 0 to capture, and shift at up to 25 MHz. In ``test_mode`` the
reset synchronizers are bypassed, so ``rst_n`` and ``fab_rst_n`` drive the flops
directly and must be held high while you shift. ``scan_en`` is also the test
enable of every clock gate. The SRAMs are not part of the chains and have no
memory test, because their BIST inputs are tied inactive.

Hand-off views
==============

The Makefile builds these views for each revision from a clean checkout, into
``build/views/edec`` and ``build/views/edec_rev2``. Every file name starts
with the revision's name (``edec`` or ``edec_rev2``), and the cell is ``edec``
in both.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - the full layout, merged with the kit's standard cells and SRAMs
   * - LEF
     - the abstract, with the outline, pins, supply straps and obstructions
   * - Liberty
     - a timing model at each of the slow, typical and fast corners, timed
       with that corner's parasitics in the functional mode
   * - netlists
     - the synthesized netlist (``_functional.v``), and the final netlist with
       scan chains and clock tree, without and with supply pins (``.v``,
       ``_pg.v``)
   * - SPEF
     - parasitics of the routed layout at maximum RC (slow), nominal RC
       (typical) and minimum RC (fast), as sign-off times them
   * - SDC
     - stand-alone constraints of the ``func`` and ``shift`` modes at each
       corner, with the budgets as numbers and every exception with its reason
   * - pin file
     - every pin's layer and position
   * - reports
     - the worst setup and hold paths of each mode and corner, and the worst
       slack of each port group against its budget

Each SDC file sources nothing and reads on its own, on the final netlist with
the SPEF of its corner and propagated clocks. Use the file of the corner you
time, because the port delays include that corner's clock arrival. To time the
block inside the SoC, you either read its Liberty model, or read its final
netlist and SPEF (``read_spef -path`` with the block's instance) and apply its
exceptions.

The abstract blocks Metal1 to TopMetal1 over the whole die, so you cannot route
over the block below TopMetal2. It gives each pin's antenna areas but none of
the internal wiring, which the block's own DRC and antenna checks cover. The
timing model leaves out:

* every path that stays inside the block, and so the crossings and their
  exceptions, which the block's own sign-off covers;
* the scan shift mode, because it is timed with ``test_mode`` and ``scan_en``
  at 0 (use the ``shift`` SDC with the netlist for shift timing);
* the driving cell of the inputs, which you add with your own drivers;
* power and leakage, and any noise or crosstalk figure.

Second revision
===============

The second revision, ``edec_rev2``, is for the SoC stepping that gives the east
neighbour a larger reference cache. It removes the east 5% of the block's
length. The netlist is the frozen one apart from buffering and sizing, and each
revision has its own sign-off with the same limits.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``edec``
     - ``edec_rev2``
   * - die
     - 4,233.60 × 1,058.40 µm
     - 4,021.92 × 1,058.40 µm
   * - east pins
     - on the east edge at 4,233.60 µm
     - on the east edge at 4,021.92 µm, in the same order and at the same
       heights
   * - north, south and west pins
     - as in the pin file
     - unchanged
   * - SRAMs
     - 13, none in the east 5%
     - unchanged
   * - netlist
     - the frozen netlist
     - the same cells and connections, apart from buffers and cell sizes
   * - utilization
     - about 50%
     - about 55%

You can therefore change from one revision to the other without moving the
SoC's wiring on three edges. Only the east connections move with the edge.
The pin comparison between the two revisions comes with the hand-off and must
show no moved pin on the north, south and west edges. Use each revision's own
Liberty, SPEF and SDC, because buffering, sizing and the clock arrivals differ.

Release 1.2
===========

Release 1.2 changes one behaviour at the ports: ``status_frames`` counts only
the frames that close with ``FRAME_END``, and an aborted frame leaves it
unchanged (interface specification, Status). Firmware that subtracted aborted
frames from the count must stop doing so. Every other port, record and timing
rule is unchanged.

The change was made on metal alone, on base layers that were laid out again for
this release with spare cells. Against release 1.1, redo these:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - What changed
   * - netlists
     - the final netlists (``.v``, ``_pg.v``) and the functional netlist, which
       is now synthesized from the changed RTL
   * - SPEF
     - every corner, since the base was laid out again
   * - timing
     - the Liberty models and the SDC of every mode and corner, with the new
       clock arrivals
   * - GDS
     - the whole layout. Against the release's own base layers only the Metal2,
       Via1, Via2 and Metal3 masks differ (``eco/frame_count``)
   * - LEF
     - no pin, shape or obstruction changed, and the LEF equals that of the base
       layers. Against release 1.1 the antenna areas of the pins differ (841
       lines), because the base was routed again
   * - pin files
     - unchanged: every pin of each revision equals release 1.0's

The pin comparison between the revisions still shows no moved pin on the north,
south and west edges.

Release 1.3
===========

Release 1.3 changes one behaviour at the ports: a reset of ``fab_rst_n`` alone
now clears ``status_error`` as well as aborting the frame in progress
(interface specification, Error recovery). ``rst_n`` clears it as before, and
``status_frames``, ``status_busy`` and every record are unchanged. Firmware
that recovers from an error uses this sequence:

#. Read ``status_error`` = 1.
#. Stop the DMA after a beat with ``s_axis_tlast``.
#. Hold ``fab_rst_n`` low for at least 160 ns, then release it. The flag reads
   0 from about four ``clk`` cycles after the pin falls.
#. Wait for ``status_busy`` = 0, which needs the prefetch and reconstruction
   to accept the aborted frame's ``ABORTED`` records.
#. Restart the DMA from a key frame.

Errors in the input and the frame that the reset aborts never show after the
clear, and errors in input sent after the key frame's configuration always
set the flag again. Firmware that relied on the flag surviving a fabric reset
must read it before the reset.

The change was made on metal alone, with one spare ``sg13g2_nor2b_1`` in each
revision, on the base layers of release 1.2. Against release 1.2, redo these:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - What changed
   * - netlists
     - the final netlists (``.v``, ``_pg.v``), in which the spare cell now
       drives the flag's register, and the functional netlist, which is
       synthesized from the changed RTL
   * - SPEF
     - every corner, for the four nets that were routed again
   * - timing
     - the Liberty models and SDC, made again from the new layout. No port arc
       changes, because the new gate lies between two registers, and no
       Liberty value moved by more than 0.6 ps (run views13)
   * - GDS
     - the whole layout. Against the base layers and against release 1.2 only
       the Metal2 to Metal4 and Via1 to Via3 masks differ (``eco/error_clear``,
       run eco13)
   * - LEF
     - unchanged, equal to release 1.2's
   * - pin files
     - unchanged: every pin of each revision equals release 1.0's

Compact derivative
==================

Release 1.4 adds ``edec_compact``, the same block for a slot about a quarter
smaller. Its ports, clocks, modes, port budgets, records and reset sequence are
release 1.3's, so everything above holds for it but the outline, the pin
positions and the figures of its own layout. It has one revision: no strip of
its length is kept for a neighbour.

Footprint and pins
------------------

The die is 3,674.16 × 918.54 µm (3,374,863 µm²), 4:1, against 4,233.60 ×
1,058.40 µm for ``edec``. The core lies inside it by the same margins, 10.08 µm
east and west and 11.34 µm north and south. Signals use Metal1 to Metal5, the
supply straps TopMetal1 at the same width and pitch, and TopMetal2 is left to
the SoC. Every pin keeps its edge, layer, pitch and order:

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Edge
     - Pins
     - Position in ``edec_compact`` (``edec`` in parentheses)
   * - north
     - 80
     - 719 to 833 µm from the west edge (the same)
   * - south
     - 67
     - 1,526 to 1,621 µm from the west edge (2,211 to 2,306)
   * - east
     - 67
     - 456 to 539 µm above the south edge (526 to 609)
   * - west
     - 32
     - 402 to 558 µm above the south edge (472 to 628), ``clk`` at 497.7 µm

Take the exact positions from ``pins/edec_compact.pins.csv`` or the LEF view.

What integration does differently
---------------------------------

* Place the smaller abstract and connect the moved south, east and west pins.
  The north pins stand where they stand in ``edec``, so the stream DMA's
  wiring keeps its offsets from the west edge.
* Read the derivative's own views (``make views-compact``, in
  ``build/views/edec_compact``, every file name starting with
  ``edec_compact``). The cell is still ``edec``, so a SoC netlist does not
  change, but never mix its views with ``edec``'s.
* Time it with its own Liberty or netlist and SPEF. The mean clock arrival
  at its ``clk`` registers is 2.62 ns at the slow corner, 1.69 ns at the
  typical one and 1.18 ns at the fast one (``edec``: 3.06, 1.98 and 1.39 ns),
  because its trunk runs a shorter length, so every arc from the clock pins
  differs. The port budgets and the hand-off SDC's rules are unchanged.
* Plan the supply with the derivative's figures: the sustained workload draws
  38.6 mW at the typical corner, and sign-off measured a static IR drop of
  0.09% (1.08 mV) inside the block, from its TopMetal1 pins (run compact2).
  The block's claim on each rail stays at 0.5%.
* The derivative has no second revision and no strip of its length kept free
  for the east neighbour.

Speed grade
===========

Release 1.5 adds ``edec_fast``, the compact derivative's bin for a ``clk`` of
130.0 MHz (7.692 ns). Its footprint, pins, ports, clocks other than ``clk``,
modes, port budgets in ns, records and reset sequence are ``edec_compact``'s,
and every port behaves as in release 1.3 in every cycle, so everything said
above for the compact derivative holds for it but the clock and the figures of
its own layout. The pin comparison against ``edec_compact`` shows 0 moved pins
on every edge and 0 moved macros (``make compare-pins-fast``), so the same
abstract slot and the same SoC wiring serve both.

What integration does differently
---------------------------------

* Clock ``clk`` at 7.692 ns with 0.2307 ns of setup uncertainty (3%), and keep
  ``fab_clk`` at 10 ns and scan shift at 40 ns. The port budgets stay in ns,
  so the west edge's status and scan budgets (50% of the period) shrink with
  the period.
* Read the speed grade's own views (``make views-fast``, in
  ``build/views/edec_fast``, every file name starting with ``edec_fast``),
  never ``edec_compact``'s. The cell is still ``edec``.
* Use the speed grade's constraints (``constraints/edec_fast_func.sdc`` and the
  shift mode, or the hand-off SDC by mode and corner). Every crossing is bounded
  by one period of its launching clock, 7.692 ns from ``clk`` and 10 ns from
  ``fab_clk``. Keep those bounds when the SDC is merged, since a Gray code is
  safe only while its bits arrive within one launch period.
* Time it with its own Liberty or netlist and SPEF. Its Liberty arcs differ
  from ``edec_compact``'s, because the netlist, the tree and the repairs are
  new: the mean clock arrival at its ``clk`` registers is 2.78 ns at the
  slow corner, 1.79 ns at the typical one and 1.24 ns at the fast one
  (``edec_compact``: 2.62, 1.69 and 1.18 ns, run compact2). The 13 SRAMs are
  clocked 0.42 ns ahead of the registers at the slow corner on purpose, which
  shows only inside the block.
* Plan the supply with the speed grade's figures: the sustained workload
  draws 40.9 mW at the typical corner, and sign-off measured a static IR drop
  of 0.12% (1.44 mV) inside the block (run fast6). The block's claim on each rail stays
  at 0.5%.
* The block decodes in the same number of cycles (337 a macroblock on the
  workload), so a macroblock takes about 6% less time.

Single-port derivative
======================

Release 1.6 adds ``edec_sp``, the compact derivative's design with single-port
memories in a die about 8% smaller. Its ports, clocks, modes, port budgets,
packet and record formats, error and reset rules are ``edec_compact``'s, and
every port carries the same records in the same order with the same content.
Only the cycle in which a record leaves or a credit comes back can differ, so
everything said above for the compact derivative holds for it but the
footprint, the pin positions, the memories and the figures of its own layout.

Footprint and pins
------------------

The die is 3,522.96 × 880.74 µm (3,102,812 µm²), 4:1, with the same margins,
layers and supply straps. Every pin keeps its edge, layer, pitch and order
(``make compare-pins-sp`` against ``edec_compact``), at positions that follow
the new gaps:

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Edge
     - Pins
     - Position in ``edec_sp`` (``edec_compact`` in parentheses)
   * - north
     - 80
     - 817.92 to 931.68 µm from the west edge (719.04 to 832.80)
   * - south
     - 67
     - 1,525.92 to 1,620.96 µm from the west edge (the same)
   * - east
     - 67
     - 452.34 to 535.50 µm above the south edge (456.12 to 539.28)
   * - west
     - 32
     - 398.16 to 554.40 µm above the south edge (401.94 to 558.18), ``clk``
       at 493.92 µm (497.70)

Take the exact positions from ``pins/edec_sp.pins.csv`` or the LEF view.

What integration does differently
---------------------------------

* Place the smaller abstract and connect every pin at its new position. The
  stream DMA's pins move 98.88 µm east, and the east and west pins 3.78 µm
  down with the centre of the logic band.
* Count 12 SRAMs instead of 13, all single-port macros of the kit:
  ``u_stage`` RM_IHPSG13_1P_512x64, ``u_flag_queue`` RM_IHPSG13_1P_512x16,
  ``u_handoff`` RM_IHPSG13_1P_512x32, ``u_ctx_above`` and the eight
  probability memories as before. Memory test and the SoC's SRAM lists must
  follow, and the BIST inputs stay tied inactive inside the block.
* Expect a credit to come back, and a ``dma_req`` bit to rise, a few cycles
  later than in ``edec_compact``, because a staging read can wait for a cycle
  that the ring write leaves. The DMA rules do not change: serve every ring
  whose ``dma_req`` bit is high, in bursts of at most 16 beats.
* Expect the coefficient records of rows from different engines to interleave
  on ``m_axis`` in another order, since the engines' timing moves by a few
  cycles. The interface already leaves that order free, and the rows of one
  engine and the records of each row keep their order.
* Read the derivative's own views (``make views-sp``, in
  ``build/views/edec_sp``, every file name starting with ``edec_sp``) and its
  constraints (``constraints/edec_sp_func.sdc`` and the shift mode). The cell
  is still ``edec``.
* Time it with its own Liberty or netlist and SPEF. The mean clock arrival at
  its ``clk`` registers is 2.61 ns at the slow corner, 1.68 ns at the typical
  one and 1.17 ns at the fast one (``edec_compact``: 2.62, 1.69 and 1.18 ns),
  so the Liberty arcs move only a little, but the netlist and the tree are
  new (run sp4).
* Plan the supply with the derivative's figures: the sustained workload draws
  39.3 mW at the typical corner, and sign-off measured a static IR drop of
  0.10% inside the block (run sp4). The block's claim on each rail stays at
  0.5%.

Duties of the neighbours
========================

Reconstruction must:

* Dequantize the coefficient values itself, because they are token values. It
  uses the ``FRAME`` and ``SEGMENT_Q`` records of the frame (VP8 Data Format and Decoding Guide, sections
  9.6 and 14.1).
* Hold the segment map, one segment number for each of up to 128 × 128
  macroblocks. It sets the whole map to 0 at every key frame, stores the codes
  0 to 3 when the frame updates the map, and uses the segment it holds for code
  7. The interface specification (Segment map) gives the full rule.
* Discard a frame that ends with an ``ABORTED`` record.

Reconstruction and the prefetch must accept their two outputs independently.
The header output is always allowed four macroblock rows ahead of the
coefficient output and gets much further in narrow frames, where the engines'
output FIFOs hold many skipped macroblocks (interface specification, Ordering).
A receiver that waits for more than four rows of one output before it accepts
the other can deadlock the block.

The stream DMA must strip the frame tag and the table of partition sizes from
each frame, send the configuration packet first, serve every ring whose
``dma_req`` bit is high, and send the next configuration only after the last
burst of the current frame. The interface specification (DMA rules) gives the
full rules.
