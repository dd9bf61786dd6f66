=============================
Kettledrum-EDEC specification
=============================

Kettledrum-EDEC decodes the token partitions of VP8 frames (VP8 Data Format and Decoding Guide) in the
video-conferencing decoder SoC, which carries one of them. The stream DMA on
the north edge delivers each frame as a configuration packet followed by its
compressed partitions. A header decoder reads the first partition and sends the
frame header and every macroblock's modes and motion vectors east to the
motion-compensation prefetch. Four row engines decode the DCT tokens of
interleaved macroblock rows and send coefficient records south to
reconstruction, which does the dequantization, prediction and loop filtering.

The block is one flat level, ``edec``, implemented in IHP SG13G2 at 122.4 MHz
with 13 of the kit's SRAMs. It was planned at about 32,000 standard cells, and
its synthesized RTL has about 51,700 (see `Units`_). It is delivered in
two revisions on the same netlist. The second, ``edec_rev2``, gives the east 5%
of the outline's length to the east neighbour (see `Second revision`_).

Everything that you can observe at the ports, with the record formats and the
reset rules, is in the interface specification (Kettledrum-EDEC interface).
This document describes how the block is built and why it is sized as it is.

Data flow
=========

Packets enter ``edec_stream_in`` on ``fab_clk``, cross to ``clk`` through an
8-entry asynchronous FIFO and are written into nine rings in the two staging
SRAMs, one ring for each partition. The header decoder reads ring 0. It applies
the frame's probability updates by writing them into every engine's
probability SRAMs at once, writes a skip, Y2 and segment flag for each
macroblock into the flag queue, and emits the header records.

Engine *e* decodes rows *e*, *e* + *n*, *e* + 2\ *n* and so on, where *n* =
min(4, *P*) and *P* is the token partition count (1, 2, 4 or 8). Row *r* uses
partition *r* mod *P*. Each engine keeps its own left contexts and receives the
above contexts of the row before it from its neighbour through the handoff ring.
The merge takes records from the four engines and sends them out on
``m_axis``.

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Clock
     - Period
     - Used by
   * - ``clk``
     - 8.169 ns (122.4 MHz)
     - every unit except the write side of the stream input
   * - ``fab_clk``
     - 10.0 ns (100 MHz)
     - ``s_axis_*``, ``dma_req``, the FIFO's write side and the credit counters

The two clocks are asynchronous. Only four things cross between them: the
stream FIFO (Gray-coded pointers), the count of freed beats of each ring
(Gray-coded, two-flop synchronizers), the fab-side error indication, and the
two resets.

Two modes are timed. In ``func`` both ``test_mode`` and ``scan_en`` are 0 and
the clocks run at speed. In ``shift`` both are 1 and both clocks run at 40 ns
(25 MHz). Setup uncertainty is 3% of each period (0.245 ns on ``clk``,
0.300 ns on ``fab_clk`` and 1.200 ns in ``shift``). Hold uncertainty is 50 ps.

``rst_n`` resets the ``clk`` domain through ``u_rst_sync_clk`` and
``fab_rst_n`` the ``fab_clk`` domain through ``u_rst_sync_fab``. Both are
asserted asynchronously and released after two edges of their own clock. Each
reset is also carried into the other domain by a two-flop synchronizer
(``u_fab_rst_to_clk``, ``u_clk_rst_to_fab``) and applied there synchronously
to the stream input and, on ``clk``, to the staging rings. On ``clk`` the frame
control turns it into an abort of the frame in progress, so a reset of
``fab_rst_n`` alone leaves the ``clk`` output stages running. In ``test_mode``
the reset synchronizers are bypassed and the cross-domain resets are held
inactive, so the reset pins drive the flops directly during scan test.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - Unit
     - Job
     - Cells, plan
     - Cells, synthesis
   * - ``edec_stream_in``
     - skid buffer, asynchronous FIFO, packet and configuration decode, credit
       counters and ``dma_req``
     - 2,000
     - 5,722
   * - ``edec_stage_ctrl``
     - nine rings of 56 beats, write port, round-robin read arbiter for five
       requesters, fill levels and freed-beat counts
     - 2,000
     - 2,216
   * - ``edec_hdr_dec``
     - bool decoder, frame header, mode and motion-vector probabilities with
       their saved copies, coefficient probability updates and their
       broadcast, modes and motion vectors with above-row context, header
       records, flag writes
     - 11,000
     - 19,641
   * - ``edec_flag_queue``
     - flag queue of four rows by 128 columns with its write guard
     - 500
     - 443
   * - ``edec_row_engine`` (four)
     - bool decoder, token tree, probability SRAMs, saved state of two
       partitions, left and above contexts, output FIFO
     - 3,600 each
     - 4,727 to 4,821 each
   * - ``edec_handoff``
     - handoff ring, forward path between neighbours, position scoreboard
     - 800
     - 1,259
   * - ``edec_coef_merge``
     - round-robin merge of the engines' records onto ``m_axis``
     - 900
     - 1,422
   * - ``edec_frame_ctrl``
     - frame start and end, probability barrier, aborts, status
     - 400
     - 875

The plan's units add up to 32,000 cells. The first synthesis of the full RTL
(commit 41cfc79, ``make synth``, units kept apart in ``build/synth/units.txt``)
counts 51,724 cells, 1,014 of them in the top's glue and reset logic. The header
decoder is most of the difference: the key-frame B-mode probability table, the
saved copy of the mode and motion-vector probabilities and the near-vector
search with split vectors take about 19,600 cells against 11,000 planned.
Registers with an enable cost two extra cells each in this kit, which adds to
every unit. ``ENGINES`` stays at 4. Three engines would save about 4,800 cells,
a tenth of the block, at a quarter of the throughput, and they would need the
partition-state transfer path described below. Neither the design nor its
function was cut or padded to reach a count. The flow adds about 1,500 hold
delay cells at the SRAM inputs (see `SRAM timing and hold`_), the clock tree and
the repair buffers. The number of engines is the sizing parameter ``ENGINES`` in
``edec_pkg``. Four are planned, and three are acceptable after trial synthesis
with throughput scaled to match. With three engines, however, the row-to-engine
and row-to-partition mappings drift apart and a partition's saved decoder state
would have to move between engines. That transfer path does not exist, so you
must add it and have it reviewed before you set ``ENGINES`` to 3.

SRAMs, clock gates and synchronizers are instantiated only through the wrappers
``edec_sram_*``, ``edec_clock_gate``, ``edec_sync`` and ``edec_reset_sync``. Synthesis
adds the other clock gates (see `Clock gating`_), so they do not appear in the RTL.

``edec_frame_ctrl`` runs one frame at a time. It takes the pending
configuration, starts the header decoder, the flag queue and the handoff, waits
for the end of the probability update pass, starts the engines, waits until
every engine and the header decoder are done, asks the merge to close the
frame, and counts the frame when ``FRAME_END`` has been accepted. Because the
next frame starts only then, the update pass always runs with every engine idle.

An aborted frame is not counted (Kettledrum-EDEC interface, section Status).
Release 1.2 brings that rule by an ECO, because the RTL is frozen. Its RTL patch
(``eco/frame_count/rtl.patch``) removes the increment of ``status_frames`` in
the ``ABORTING`` state of ``edec_frame_ctrl`` and keeps the one in
``WAIT_CLOSED``, so the layout can make the same change with spare cells.
``make frame-count-source`` applies it and the testbench patch to copies of
``rtl/`` and ``tb/`` in ``build/frame_count/src`` and writes the design
description of those copies.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 24 22 16 38

   * - Instance
     - Macro
     - Size (µm)
     - Content
   * - ``u_stage_lo``, ``u_stage_hi``
     - RM_IHPSG13_2P_512x32
     - 685.49 × 219.77
     - staging rings, low and high word of each beat (port A write, port B
       read)
   * - ``u_ctx_above``
     - RM_IHPSG13_1P_256x64
     - 784.48 × 118.78
     - header decoder's above-row context, two words per column
   * - ``u_flag_queue``
     - RM_IHPSG13_2P_512x16
     - 402.61 × 219.77
     - flags at (row mod 4) × 128 + column (port A header decoder, port B
       engines)
   * - ``u_handoff``
     - RM_IHPSG13_2P_512x32
     - 685.49 × 219.77
     - above-row contexts at (row mod 4) × 128 + column (both ports engines)
   * - ``u_engine[e].u_prob_lo``, ``.u_prob_hi``
     - RM_IHPSG13_1P_256x48
     - 596.48 × 118.78
     - coefficient probabilities 0 to 5 and 6 to 10 of one (bank, type, band,
       context)

Thirteen SRAMs are placed with four engines, 1,200,412 µm² in all. The wrappers
tie ``A_DLY`` and ``B_DLY`` to 1 and hold the BIST inputs inactive. Every SRAM
output is captured by a register in its wrapper, so read data is valid two
cycles after the request.

The segment map persists between frames in VP8 (VP8 Data Format and Decoding Guide, section 9.3). At
128 × 128 macroblocks it is 32,768 bits, and none of the thirteen SRAMs has
room for it (``u_ctx_above`` is full with two words a column). The block
therefore sends the segment number only when a frame updates the map and a
kept code otherwise, and reconstruction holds the map.

Probability banks
-----------------

A probability address is {bank, type, band, context}. Bank 0 holds the
persistent set. The header decoder merges each entry (the default at a key
frame, the old value otherwise, and the frame's updates) and writes both words
of it into every engine in the same cycle. It reads old values back from
engine ``ENGINES`` − 1, which stands nearest to it.

.. list-table::
   :header-rows: 1
   :widths: 14 22 46 18

   * - Frame
     - ``refresh_entropy_probs``
     - Update pass writes
     - Engines decode from
   * - key
     - 1
     - defaults with updates into bank 0
     - bank 0
   * - key
     - 0
     - defaults into bank 0, and defaults with updates into bank 1
     - bank 1
   * - inter
     - 1
     - bank 0 with updates into bank 0
     - bank 0
   * - inter
     - 0
     - bank 0 with updates into bank 1
     - bank 1

The key frame with ``refresh_entropy_probs`` = 0 writes two words per entry,
because VP8 saves the probabilities after loading the defaults and before
applying the updates (VP8 Data Format and Decoding Guide, sections 9.11 and 19.2). The mode and
motion-vector probabilities in the header decoder follow the same save and
restore rule.

The update pass decodes 1,056 update flags (4 types × 8 bands × 3 contexts ×
11 nodes) at two cycles a bool, so it takes at least 2,112 cycles. The
probabilities of frame N+1 may be written only after every engine has finished
frame N and frame N's ``FRAME_END`` has been accepted, because records carry
only a row and a column and must not overtake the previous frame's.

Row engine
==========

A token starts with one access to ``u_prob_lo`` and ``u_prob_hi`` that reads
the 11 probabilities of its (type, band, context). Every bool then takes
exactly two cycles:

1. Select the node's probability and compute split = 1 + (((range − 1) ×
   prob) >> 8).
2. Compare the value with the split, update range and value, renormalize,
   refill from a two-beat prefetch window of the ring, and select the next node
   of the token tree.

The loop feeds itself, so it cannot be pipelined further. Each cycle has
8.169 − 0.245 ns less clock-to-output and setup, about 7.4 ns at the slow
corner, for an 11-way byte select and an 8 × 8 multiply in the first cycle and
the compare, the normalizing shift and the tree step in the second. The address
of the next token is computed in the second cycle of the last bool, so at most
two idle cycles (the SRAM read latency) lie between tokens. Extra bits and signs
use the same loop with fixed probabilities.

At the end of a row the engine saves value, range, bit count and ring position
into the slot of the row's partition. The next row restores the slot of its own
partition. With *P* = 8 an engine alternates between two partitions (slot =
(*r* mod *P*) div *n*), otherwise it keeps one.

Above-row handoff
=================

The handoff ring ``u_handoff`` holds the above-row nonzero context of each
finished macroblock (10 bits used of 32) for the engine that decodes the next
row. It is shared by all four engines on a four-cycle wheel. Engine *e* writes
port A in phase *e*, and its consumer, engine (*e* + 1) mod *n*, reads port B
in its own phase. No two engines ever contend for a port.

Through the ring a context can take up to 7 cycles to reach a consumer that is
already waiting for it (3 cycles waiting for the phase, the write, the read,
the capture register, and the transport across the block). That misses the
6-cycle bound. Each producer therefore also sends every finished context
straight to its consumer on a register path of its own, with one stage between
neighbours and two from engine 3 back to engine 0, which is about 3 mm away. A
consumer waiting for exactly that position takes the context from this forward
path within 3 cycles. The ring keeps the backlog. An assertion in
``edec_handoff`` checks that no waiting consumer gets its context later than 6
cycles after the write.

The scoreboard keeps, for each engine, the position last written and the
position last read, with a position (row, column) compared as row × width +
column. A consumer reads a position only after its producer has written it, and
a producer never overwrites an entry that its consumer has not read. The
position must include the row. With a column alone, a producer that finishes
row *r* and starts row *r* + *n* resets its column to 0 while its consumer may
still need a late column of row *r*. The consumer stalls, and the producer can
only advance through the consumer's row, so both wait for ever. At width 120
and *P* = 4 this happens at the first row change, and with *P* = 1 at the
second macroblock of row 1.

Flag queue
==========

The flag queue ``u_flag_queue`` holds one 16-bit entry per macroblock at
(row mod 4) × 128 + column. Its port B is read on the same wheel as the
handoff. Its write guard lets the header decoder write (*r*, *c*) only after
row *r* − 4 has read column *c*. The header decoder can therefore run up to
four rows ahead of the slowest engine, which absorbs the macroblocks whose
headers take long (sixteen split motion vectors can need more than 500 cycles).

Both the flag queue and the handoff ring hold four rows of 128 columns, 512
entries, the depth of their macros. Four rows suffice because
at most four engines decode four consecutive rows at once.

Staging rings and credits
=========================

The nine rings hold 56 beats each at addresses 56\ *k* to 56\ *k* + 55 of both
staging SRAMs (504 of the 512 words). ``u_stage_lo`` holds bits [31:0] of each
beat and ``u_stage_hi`` bits [63:32]. Ring 0 holds the first partition and ring
*k* token partition *k* − 1.

Flow control runs on credits counted on ``fab_clk``, because a fill level sent
across the clock boundary would lag by about nine beats (FIFO, two synchronizer
stages and the ring write) and let a second burst overrun the ring. A burst
takes 16 credits at its first beat, and 56 = 3 × 16 + 8, so three bursts fit in
a ring and the remaining 8 credits cannot start a fourth. Credits come back
only when the ``clk`` side frees beats that an engine or the header decoder has
read. Because credits are taken before a beat enters the FIFO, the 8 beats in
flight are already counted, and a ring cannot hold more than 56 beats. The
``clk`` side drains the FIFO at one beat a cycle, faster than ``fab_clk`` can
fill it, and ``stage_ctrl`` flags any overflow as an error.

The read port serves the header decoder and the engines in round-robin order.
Each requester has one read outstanding, and its data returns a fixed 3 or 4
cycles after the grant (the long read bus has repeater registers).

Throughput
==========

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Macroblocks in a 1080p frame (1,920 × 1,088, coded height)
     - 1,920 × 1,088 / 256 = 8,160
   * - Macroblocks a second at 30 frames
     - 8,160 × 30 = 244,800
   * - Cycles a macroblock at 122.4 MHz
     - 122.4 × 10\ :sup:`6` / 244,800 = 500
   * - Engine cycles a macroblock (estimate, 150 tokens of 3.5 bools)
     - 150 × (3.5 × 2 + 2) = 1,350
   * - Block cycles a macroblock with four engines
     - 1,350 / 4 ≈ 340
   * - Probability update pass
     - at least 2,112 cycles a frame, under 0.1% of 4.08 × 10\ :sup:`6`

Four engines leave about 32% of the 500-cycle budget as margin. Throughput
scales with min(4, *P*), so at this token density 1080p30 needs four or eight
token partitions. Two partitions give about 675 cycles a macroblock and one
gives 1,350.

The testbench's ``workload`` run measures the figure. It decodes an inter frame
1,920 pixels wide and 8 rows high with four token partitions, about 150 tokens
in each coded macroblock and 10% skipped macroblocks, with no backpressure, and
prints ``FIGURE cycles_per_mb N``, the cycles from the first configuration beat
to the last coefficient record divided by the macroblocks. N must be at most
500.

Floorplan
=========

The die is a 4:1 rectangle of length *L* and height *H* = *L* / 4. The core
lies inside it by a margin of *m*\ :sub:`x` = 10.08 µm east and west and
*m*\ :sub:`y` = 11.34 µm north and south, so that it holds whole sites and
rows. The core area follows from a starting utilization of 50%:

   (*L* − 2\ *m*\ :sub:`x`) (*H* − 2\ *m*\ :sub:`y`) = (*A*\ :sub:`std` +
   1,200,412 µm²) / 0.5

where *A*\ :sub:`std` is the standard-cell area of the scan netlist. The 50%
leaves room for the hold cells, the clock tree and the repair buffers.

*A*\ :sub:`std` is known only after the first synthesis. The first estimate is
a die near 4,000 × 1,000 µm, which corresponds to *A*\ :sub:`std` ≈ 745,000 µm²
(about 23 µm² a cell). All positions below use that estimate.

The south row sets a lower bound. It must end inside the second revision's
core, so 0.95 *L* − 2\ *m*\ :sub:`x` ≥ 3,711 µm and *L* ≥ 3,928 µm. Below
*A*\ :sub:`std` ≈ 730,000 µm² the die stays at 3,928 × 982 µm and the
utilization falls below 50%.

Macro rows
----------

The SRAMs stand in two rows and face the logic band between them. No macro is
rotated, and no macro lies in the east 5% of the length.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Row
     - Order, west to east
     - Orientation
   * - north
     - ``u_stage_lo``, north pin gap, ``u_stage_hi``, ``u_flag_queue``,
       ``u_ctx_above``
     - R0, pins facing south
   * - south
     - outlet, engine 0, outlet, engine 1, outlet, ``u_handoff``, south pin
       gap, engine 2, outlet, engine 3, outlet, header decoder logic
     - engine pairs stacked, ``u_prob_hi`` MX on top, ``u_prob_lo`` MX below,
       ``u_handoff`` MX

The macros of the north row are 2,558 µm long. The north pin gap is 160 µm
wide and takes the 80 north ports, which span about 115 µm at a pitch of
1.44 µm. It needs no room for the ring writes, because both staging SRAMs have
their pins on the band side. The front end sits under the staging SRAMs.
``u_ctx_above`` closes the row at the east limit for macros, above the header
decoder, and ``u_flag_queue`` sits midway between it and ``u_stage_hi``.

An engine pair is 596.48 µm wide and 118.78 + 60 + 118.78 = 297.56 µm high.
``u_prob_hi`` faces the band. ``u_prob_lo`` faces a 60 µm channel under
``u_prob_hi``. The south row adds up as four pairs (2,385.92 µm),
``u_handoff`` (685.49 µm) and five outlets of 100 µm (500 µm), 3,571.41 µm in
all. The south pin gap of 140 µm brings it to 3,711 µm and takes the 67 south
ports, which span about 96 µm at a pitch of 1.44 µm. The pairs lie at x ≈ 110,
807, 2,329 and 3,025 µm, ``u_handoff`` at 1,503 µm and the south pin gap from
2,189 to 2,329 µm, with the merge above it. The row ends at 3,722 µm, 290 µm
inside the second revision's core. Every macro keeps a halo of 4 µm.

The logic band between the rows is 1,000 − 22.68 − 219.77 − 297.56 ≈ 460 µm
high over the engines.

Channel and outlets
-------------------

Only Metal5 crosses an SRAM, and only east to west, because the macros block
Metal1 to Metal4. Every north-south connection therefore runs through a gap or
an outlet.

The 60 µm channel holds ``u_prob_lo``'s capture registers (48), its input
registers (58), about 120 hold cells and the tie cells for its constant pins,
about 9,300 µm² in 35,800 µm² or 26%. About 110 nets leave it, half at each
end. Metal3 and Metal5 run along it at a pitch of 0.42 µm, about 140 tracks
each, which is more than twice the demand at any cross-section. The channel
opens into an outlet at both ends. An outlet of 100 µm gives about 200 tracks on
each of Metal2 and Metal4 (0.48 µm pitch) for the channel nets of the two
engines beside it and the band's own traffic. The outlets were first 80 µm
wide, with a south pin gap of 120 µm. Global routing then crowded the outlet
between engines 2 and 3 and the top of the pin gap, because engine 2's channel
opens west into the pin gap, which also carries the merge's wires to the south
ports, and so sends most of its nets east. The wider outlets and pin gap route
without overflow in the first revision and in a trial placement of the second. With ``u_prob_hi`` R0 instead,
about 190 nets per engine would share a 45 µm channel whose ends touched the
next macro, with no way out.

Nets that span the block (staging read data, the probability broadcast and the
handoff data) go register to register, with a repeater register stage for each
2 mm.

Second revision
---------------

The second revision gives the east 5% of the length to the east neighbour. The
die shrinks from 4,233.60 × 1,058.40 µm to 4,021.92 × 1,058.40 µm and the core
from 4,213.44 × 1,035.72 µm to 4,001.76 × 1,035.72 µm, with the same margins.
The netlist stays the frozen one apart from buffering and sizing, so the scan
netlist's 985,128 µm² of cells and the macros take 52.7% of the smaller core
before that buffering and sizing, and about 55% after it. The pins and SRAMs
follow these rules:

* East pins move with the east edge in the same order and at the same offsets.
* North, south and west pins keep their exact positions, so no north or south
  pin may lie in the east 5% of the first revision.
* Every SRAM keeps its position.

Only standard cells lie in the east strip of the first revision, about 4,000
of them with 75,000 µm². The second revision is made by an ECO on the first
revision's routed layout, which places them again inside the smaller core
(the design guide of the ECO, in ``eco/rev2``, gives its steps).

Spare cells
-----------

The base layers hold spare cells, so that a logic change after the masks are
made needs new metal and via masks only. A cluster holds one of each of these
cells, all of types that the logic already uses, with its own tie cells:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cells
     - Use
   * - ``sg13g2_inv_1``, ``sg13g2_inv_4``, ``sg13g2_buf_8``
     - inversion, and a strong buffer to drive a changed net across a region
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_nor2b_1``
     - two-input terms, one with an inverted input to mask an enable
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_xnor2_1``, ``sg13g2_mux2_2``
     - and-or and or-and terms, a compare or a toggle, a select
   * - ``sg13g2_dlygate4sd3_1``
     - hold repair of a changed path
   * - ``sg13g2_sdfrbpq_1``
     - one register of the design's own scan type with reset, which 9,673 of
       its 9,767 registers use
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - the cluster's constants

The clusters stand on a staggered grid of 200 µm pitch with five rows: one
through the south row of macros, three through the band at a sixth, a half and
five sixths of its height, and one through the north row. A grid point on a
macro moves just beyond the macro's edge into the free strip, points in the
outlets are dropped, and each probability channel gets two clusters of its own
at its quarters instead. In both revisions' layouts the farthest register lies
146 µm from a cluster's centre (median 73 µm), so a changed net needs no more
than about 150 µm of new wire to reach a spare, and the spare stage fails if a
register lies farther than 150 µm. That is a figure of the placed registers,
not a bound over all free space. A point of the south row east of the
engines, midway between grid points, lies up to about 180 µm from a cluster,
and no register stands there. The first revision has 99 clusters, 1,584
cells and 22,633 µm², 2.1% of the other standard cells, with 71 clusters in the
band, 8 in the channels, 13 in the north row and 7 in the south row (run record
spares1).

The flow places the spares after the clock tree and its repairs, so that no
repair uses or moves them. Every other cell is locked while the spares are
legalized into free sites near their points, and no spare stands in an outlet.
Their inputs are tied to the cluster's ties, their outputs are left open, and
they and their tie nets are held from resizing and removal. A tree builder
that finds a held register on a clock net stops, so the spare register's clock
pin is tied low instead of hanging on the tree. Its data, scan input and scan
enable are tied low and its reset high, so it is on no scan chain and holds its
state. The own clock report, the census and the scan checks leave the spares
out. To clock a spare register, connect its clock pin to a leaf net of the tree
in its region that has fewer than eight loads and no clock gate above it (or
one whose gate's enable is the new register's own), or to a spare
``sg13g2_buf_8`` driven from such a net, and connect its reset to the reset net
of its neighbours. That adds a sink to the tree, which the ECO's sign-off must
then allow. It also loads the net, so hold and setup must be checked again at
every sink of that net, not only at the registers that the new one talks to. A
spare register put to use must join a scan chain too: its scan enable goes to
``scan_en`` and its scan input into a chain, and the chain description and the
floorplan check, which fails a spare register whose scan pins are not tied, are
updated with it. Each cluster's low tie drives 29 pins, which sign-off's
electrical check passes (run base12).

The spares carry no function, so they are outside the frozen netlist that the
second revision must keep. In the second revision the clusters keep the places
that they have in the first one while the cut pulls the strip's cells in around
them. The five clusters
whose centres lie east of the new core's edge (``spare_c94`` to ``spare_c98``)
are taken out, and the two that only reach past it move west as a whole until
they fit (``spare_c91`` and ``spare_c93``). The second revision has 94 clusters,
and every register again lies within 146 µm of one.

Changes after the freeze
------------------------

The RTL, testbench and flow scripts stay as they are frozen, and ``make``
rebuilds both revisions' routed bases from them. A functional change after the
freeze is a patch of the RTL and of the testbench in ``eco/``, which ``make``
applies to a copy after the patches of the earlier changes, and a list of pin
changes on each revision's layout of the previous release. The copy is
synthesized by the flow's own script as the reference of the equivalence
check, and its fan-in cones of the changed registers are compared with the
previous layout's to find the change: the cone of each register's data pin
and, where a clock gate loads the register, the cone of the gate's enable. The
comparison fails unless each register gains and loses exactly the inputs that
the change names.

The list creates the nets that a change needs, names which spare cells it
takes, which pins it disconnects, and which nets it connects them to. The ECO
stage (``eco/apply.tcl``) checks the lines in order against the layout as they
would leave it, so a pin is connected only once a line has freed it and a net
is used only once it exists. A net therefore changes only where a line names
it, and the stage refuses a patch that would move a pin off a net that it does
not list. The stage frees the spares that the list takes from their hold,
applies the lines, and routes the nets named in the list again, on Metal1 to
Metal5: the new nets, the nets that gain or lose a pin, and the tie nets of the
spare inputs that it frees. Every other net keeps its wires. It adds, removes,
moves and resizes no cell, so a diode for an antenna is not available, and an
antenna on a changed net must be mended by its layers. The stage fails on an
antenna, on any cell that changed, on a changed net without exactly one driver,
a load and a wire, and on any other net whose wires changed. It reports the
pins that each spare taken keeps on its ties, the wire of each changed net
against the half perimeter of its pins, and the worst setup path at the slow
corner and the worst hold path at the fast corner through each changed net and
into the changed registers, from the layout's own extraction. The sign-off
configuration of each revision then holds the layout to the base layers,
placement, tree, ports, pins and outline of the revision's routed base, and a
layer comparison of the GDS files lists the masks that change against the base
and against the previous release.

The change of release 1.2 makes ``status_frames`` count only frames that close
with ``FRAME_END`` (Kettledrum-EDEC interface, Status). It is in
``eco/frame_count``, and needs no spare, because the base already holds the new
enable on a net of its own.

The change of release 1.3 clears ``status_error`` on a reset of ``fab_rst_n``
alone (Kettledrum-EDEC interface, Error recovery). It is in ``eco/error_clear``.
In frame control the flag's next state is gated by ``fab_reset_clk``, the
``clk`` side's view of the fabric reset. In the layout, that is a spare
``sg13g2_nor2b_1`` of cluster ``spare_c16``, about 90 µm from the flag's
register, between the register's old data net and its data pin, with its other
input on the existing net of ``fab_reset_clk``. The patch is the same in both
revisions, because the second revision's cut only buffered and sized the cells
around it.

Power grid
==========

The grid has Metal1 rails along the standard-cell rows, Metal5 straps running
east to west over the whole block (2.0 µm wide on a 50.4 µm pitch), and
TopMetal1 straps running north to south (4.0 µm wide on a 100.8 µm pitch). The
Metal5 straps also cross the SRAMs and connect to their Metal4 supply pins
(``VDD!``, ``VDDARRAY!`` and ``VSS!``). The block's supply pins are the
TopMetal1 straps. TopMetal2 is left to the SoC.

Static IR drop must stay under 3% of the supply on each rail, 36 mV at the
nominal 1.2 V. The sign-off measures it with the activity of the ``workload``
run. That limit is the block's own share, counted from its TopMetal1 pins.

Clocking
========

``clk`` enters on the west edge and runs unloaded along the logic band to its
centre, about 2,000 µm east. There it splits into two arms of equal length,
east and west. The arms feed taps in the engine, front-end and header-decoder
regions at matched delay, and the tree builder takes over below the taps. The
insertion delay is about 3 ns at the slow corner.

The clock gates and the ``u_prob_lo`` channels take the clock from the trunk one
stage ahead of their tap, because a gate adds its own delay and the channel
trees spread wider than a tap's. The narrow gates are those that synthesis
infers, with 2 to 6 registers each. The wide ones are the eight gates of the
engines' partition slots, with 44 registers each, which hang straight on a
trunk buffer beside their tap. Each narrow gate is first moved to the centre of
its registers, so that it drives them without a
buffer level where they lie close together. A gate whose registers reach more
than 100 µm from that centre hangs on a trunk buffer beside the tap with the
slot gates, at most eight loads to a buffer. The other narrow gates hang on a
buffer of their own beside the tap, and the tree above them is built last, of
buffers only, once the branches below every gate stand, so that each gate is
balanced with its registers' branch. Every branch that then arrives more than
half a pad stage (0.05 ns) before the latest tap tree, or before the median
narrow gate where that is later, gets a buffer at its root, in up to six rounds.
The arrivals are the tree builder's estimates at the slow corner. Gates later
than that target are not padded, so the skew is a result of the build and not
a bound of the method. Sign-off's clock and hold checks bound it.
Release 1.0 had about 3 ns of insertion delay and 0.44 ns of skew over all
``clk`` registers, and release 1.1 about 3 ns and 0.68 ns, set by narrow gates
that stood far from their banks (run records full5, full10 and skew1). Release
1.2 has about 3 ns and 0.3 ns.

The reason is the port registers. They stand near x ≈ 100 µm (status), near the
south pin gap (``m_axis``) and near the east edge (``hdr``). The sign-off holds
every register on a port path within 300 ps of the mean clock arrival (500 ps
next to macros). A trunk loaded along its way from the west edge would spread
those arrivals by 0.8 to 1.8 ns from west to east.

``fab_clk`` also enters on the west edge and runs unloaded to the front end,
which holds every ``fab_clk`` register. Its port registers stand together at
the north pin gap.

Port budgets
============

Port delays count from the mean clock arrival at the registers, so the
insertion delay cancels. What remains for the path inside the block is the
period less the external delay and the setup uncertainty. Outputs lose a
further 0.45 ns of clock-to-pin at the slow corner (``sg13g2_sdfrbp_1`` CLK to Q
about 0.30 ns and ``sg13g2_buf_4`` about 0.15 ns into 20 fF). A register that
lies late in the 300 ps window loses that too.

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 12 12 15 15

   * - Edge
     - Ports
     - Period (ns)
     - External (ns)
     - Uncertainty (ns)
     - Inputs left (ns)
     - Outputs left (ns)
   * - north
     - ``s_axis_*``, ``dma_req``
     - 10.0
     - 4.5
     - 0.300
     - 5.20
     - 4.75
   * - south
     - ``m_axis_*``
     - 8.169
     - 3.3
     - 0.245
     - 4.62
     - 4.17
   * - east
     - ``hdr_*``
     - 8.169
     - 4.1
     - 0.245
     - 3.82
     - 3.37
   * - west
     - ``status_*``, ``scan_*`` on ``clk``
     - 8.169
     - 4.08 (50%)
     - 0.245
     - 3.84
     - 3.39
   * - west
     - ``scan_in[0]``, ``scan_out[0]`` on ``fab_clk``
     - 10.0
     - 5.0 (50%)
     - 0.300
     - 4.70
     - 4.25
   * - every
     - every port in ``shift``
     - 40.0
     - 10.0 (25%)
     - 1.200
     - 28.80
     - 28.35

Every output comes straight from a register through one buffer, and every input
goes to a register through little logic, so these budgets cover the wire to
the pin with a wide margin. The minimum external delay is 0 ns, so an input
register whose clock arrives later than the mean needs that difference as extra
delay in its input path to meet hold.

SRAM timing and hold
====================

At the slow corner the two-port macros give read data 6.37 to 6.57 ns after the
clock and the single-port macros 5.17 to 5.27 ns. That leaves 8.169 − 6.57 −
0.245 ≈ 1.35 ns before the setup of the next register, so each output goes
straight into a capture register beside the macro. Every SRAM input comes from
a register through little logic.

The macros need about 1.0 ns of input hold at the slow corner and 0.4 ns at the
fast one (at a clock slew near 0.19 and 0.11 ns). A register beside the macro
launches in about 0.30 ns at slow and 0.13 ns at fast, so each input misses hold
by about 0.7 ns at slow and 0.3 ns at fast before margin.
``sg13g2_dlygate4sd3_1`` delays about 0.6 ns at slow and 0.27 ns at fast, so
two of them stand at each input.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Macro
     - Count
     - Driven inputs
     - Pins in all
   * - RM_IHPSG13_2P_512x32
     - 3
     - 54
     - 162
   * - RM_IHPSG13_2P_512x16
     - 1
     - 38
     - 38
   * - RM_IHPSG13_1P_256x64
     - 1
     - 75
     - 75
   * - RM_IHPSG13_1P_256x48
     - 8
     - 59
     - 472

The 747 pins (739 nets) need about 1,500 delay cells, about 24,000 µm². Hold is
repaired at the slow and fast corners with a margin of 0.1 ns, after placement
and again after the clock tree.

Clock gating
============

Almost all of the block's power is clock power in the flops and the tree
(release 1.0: 44 mW of 63.8 mW in the flops, 17 mW in the tree, at the
workload). Most registers load in a small share of the cycles (run record
census1), so synthesis turns the enable of each bank of two or more register
bits into an ``sg13g2_slgcp_1`` gate where it can time the enable. Two bits is the smallest bank whose gate
needs less area than the enable multiplexers it replaces, and power alone pays
for a gate on one bit at any enable share below about 0.6. A bank wider than
the gate can drive is split over several gates, and a register whose enable
arrives late in the cycle keeps its multiplexer. The merge's output and skid
registers load in 98% of the cycles, where a gate's own power (about 0.17 mW
for the bank) is more than it saves in the flops, so they keep their
multiplexers too, although their gates would take less area. Release 1.2 has
1,066 inferred gates for 5,531 bits, beside the eight gates of the engines'
partition slots (release 1.1: 1,088 for 5,662).
Synthesis leaves every ``fab_clk`` register, the stream input's FIFO words and
configuration, the frame configuration and the staging pointers on their
multiplexers, although the census shows that they would pay (about 5 mW in
all).

A gate opens on the falling edge before the clock edge it passes, so its enable
must arrive before the gate's own clock, which is earlier than its registers'
clock by the gate's delay (about 0.4 ns). The 18 gates whose enable comes from
``hdr_ready`` therefore leave that input about 0.4 ns less of the cycle inside
the block. In release 1.2 no gate's enable comes from ``m_axis_tready``, since
the merge's output bank keeps its multiplexers; the external budgets are unchanged. Synthesis keeps no gate behind an asynchronous reset
that it cannot time, so it reads constraints of its own in which the reset and
test pins are timed as static inputs. The functional and shift modes of layout
and sign-off are unchanged.

Scan and test
=============

The block has full scan with eight chains. Chain 0 holds the ``fab_clk`` flops
and chains 1 to 7 the ``clk`` flops, balanced within 10%. No chain ends on the
first stage of a synchronizer. Shift runs at 25 MHz on both clocks. The clock
gates are ``sg13g2_slgcp_1``, inside ``edec_clock_gate`` or inferred by
synthesis, and every one has ``scan_en`` as its test enable, so shift clocks
every flop behind a gate. The flow connects the inferred gates' test enable,
which synthesis ties low, and ``scan_en`` gets a buffer tree of its own. The RTL has
the scan ports with ``scan_out`` tied low, and the flow stitches the chains. The SRAMs are not tested through
scan, and their BIST inputs are tied inactive.

The self-checking testbench runs these cases against the reference model.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it does
   * - ``workload``
     - the sustained 1080p-wide inter frame above, measuring cycles a
       macroblock and recording activity for power
   * - ``refresh0``
     - a key frame and two inter frames with ``refresh_entropy_probs`` = 0 and
       updates, from random probability SRAMs
   * - ``segmap``
     - one frame that updates the segment map and one that keeps it
   * - ``parts``
     - 1, 2, 4 and 8 token partitions, a 1-partition 2-row frame and width 8
       with 2 and 4 partitions
   * - ``sizes``
     - frame sizes at the limits, down to one macroblock and up to 128
       macroblocks wide
   * - ``modes``
     - every intra, inter and split mode with B_PRED and SPLITMV records
   * - ``tokens``
     - every token, extra-bit category and coefficient band
   * - ``backpressure``
     - random ``m_axis_tready`` and ``hdr_ready``, and ``m_axis_tready`` low
       for 3,000 cycles at the end of a frame
   * - ``dma``
     - back-to-back bursts whenever a request is seen, at random clock phases
   * - ``reset_clk``
     - ``rst_n`` alone at its minimum length in every beat of a burst and of a
       configuration packet, with the DMA running on
   * - ``reset_fab``
     - ``fab_rst_n`` alone in every cycle of a held output beat and of a
       transfer between the clocks. With the testbench patch of release 1.2 it
       then aborts frames in ``WAIT_PROB``, ``SETTLE`` and ``RUN`` and at a
       count of 255, and applies ``rst_n`` during an abort, each time checking
       ``status_frames`` after the abort and after the next completed frame
   * - ``reset_both``
     - both resets at their minimum length from a random start state

Compact derivative
==================

Release 1.4 adds ``edec_compact``, release 1.3's design laid out anew on every
layer for a slot about a quarter smaller. It is synthesized on its own from
release 1.3's RTL (the frozen RTL with the status count and error clear
changes) and keeps every port, clock, mode, port budget, SRAM, test and the
testbench of release 1.3. Only the floorplan differs. ``edec`` and
``edec_rev2`` stay at release 1.3, and the flow still builds them
byte-identical. The derivative is the configuration ``compact`` of the same
flow stages (``flow/compact.tcl``), in its own build folder, with its own
sign-off configuration ``signoff/edec_compact.toml``.

Outline
-------

The die goal is at most 3,400,000 µm². With the margins and the row height of
3.78 µm of the first revision, a core of *n* rows gives a die
4 (3.78 *n* + 22.68) µm long and 3.78 *n* + 22.68 µm high. 237 rows give a
die of 3,674.16 × 918.54 µm (3,374,863 µm²) and 238 rows 3,689.28 × 922.32 µm
(3,402,697 µm²), which is over the goal, so the core has 237 rows. It is
3,653.76 × 895.86 µm, 7,612 sites long. By the formula of `Floorplan`_, the
scan netlist's 921,741 µm² of cells and the macros fill 64.8% of it, against
the 50% of the two revisions. The statement's 50% binds those two revisions,
which stay as they are, and the derivative has limits of its own
(Kettledrum-EDEC design review, row 44).

Macro rows
----------

The first revision's south row does not fit. Four engine pairs (2,385.92 µm),
``u_handoff`` (685.49 µm), five outlets of 100 µm and the south pin gap of
140 µm add up to 3,711 µm against a core 3,653.76 µm long. ``u_handoff``
therefore moves to the north row, between ``u_stage_hi`` and
``u_flag_queue``, and keeps the pins of the north row, which face south.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Row
     - Order, west to east, with the west edge in µm
     - Orientation
   * - north
     - ``u_stage_lo`` (10.08), north pin gap of 160 µm, ``u_stage_hi``
       (855.84), ``u_handoff`` (1,549.44), ``u_flag_queue`` (2,353.92),
       ``u_ctx_above`` (2,875.20)
     - R0, pins facing south
   * - south
     - outlet, engine 0 (110.40), outlet, engine 1 (806.88), outlet, south
       pin gap of 140 µm, engine 2 (1,643.52), outlet, engine 3 (2,340.00),
       outlet, header decoder logic from 3,036 µm
     - engine pairs as in the first revision

``u_handoff`` stands 8 µm east of ``u_stage_hi``, two halos apart, so no
row is left between them. ``u_ctx_above`` closes the north row at the core's
east edge, and ``u_flag_queue`` sits midway between it and ``u_handoff``, as
it does between ``u_ctx_above`` and ``u_stage_hi`` in the first revision. The
north row holds 3,243.56 µm of macros. The south row ends with engine 3's
outlet at 3,036.48 µm, which leaves 627 µm of the full core height south of
``u_ctx_above`` to the header decoder. The logic band runs from 311.56 to
684.18 µm, 372.62 µm high against 512.48 µm in the first revision.

The ring now lies across the band from the engines. The middle of its pin edge
stands 1,856 µm from the middle of engine 0's pin edge (along x and y) and
1,119 µm from engine 3's, within the rule of a register stage for each 2 mm,
and the ring's seven-cycle path and the direct context path keep their cycle
counts. The handoff report (``make handoff-report-compact``) gives the
distance of each engine's cells from the ring and the slack of the paths
between them.

Channels, outlets and density
-----------------------------

The channels under each ``u_prob_hi`` and the five outlets are those of the
first revision, 62.66 µm high and 100 µm wide. The outlet east of engine 1
opens into the south pin gap, so 240 µm lie between engines 1 and 2. The
outlet east of engine 3 opens into the header decoder's free area.

The rows outside the channels and the outlets hold 1,720,447 µm² against
2,813,719 µm² in the first revision. At global placement, 909,475 µm² of
cells stand in them (52.9%, against 32.4% in the first revision), and the
clock tree, hold cells, repair buffers and spares bring that to about
1.07 mm², about 62%. The first revision's final cells filled 39% of its free
rows under a placement density of 0.45, 15% above that fill. The same margin
over 62% gives the derivative's density of 0.72. The channels are fenced for
their own cells, as in the first revision.

Pins
----

Every port keeps its edge, layer, pitch and order. Each group is centred as in
the first revision, on its gap or on the band, so the positions follow the new
gaps and the lower band:

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Edge
     - Ports
     - Position (release 1.3's first revision in parentheses)
   * - north
     - 80
     - x from 719.04 to 832.80 µm in the north pin gap (unchanged)
   * - south
     - 67
     - x from 1,525.92 to 1,620.96 µm in the south pin gap (2,211.36 to
       2,306.40)
   * - east
     - 67
     - y from 456.12 to 539.28 µm, centred on the band (526.26 to 609.42)
   * - west
     - 32
     - y from 401.94 to 558.18 µm, ``clk`` at the band's centre (472.08 to
       628.32)

The pin file ``pins/edec_compact.pins.csv`` holds every position.

Netlist and repairs
-------------------

The derivative's netlist is synthesized by the flow's own script with release
1.3's clock gating, 1,066 gates for 5,531 bits. The synthesis of the changed
RTL alone, which release 1.3's sign-off reads as its reference, also gates the
stream input's 69-bit spare beat. Those are ``fab_clk``'s port registers, and a
gate there put them 0.94 ns apart from the rest (run compact1), so the
derivative's synthesis leaves them ungated, as release 1.3's layouts do. The
flow times its layouts with the kit's nominal extraction at both corners,
where sign-off's slow corner takes the maximum RC, and on the derivative's
crowded band the two read 0.26 ns apart on the engines' bool loop (run
compact1). Its repairs at the clock tree and at global routing therefore keep
0.3 ns of setup slack in hand.

Clock, grid and spares
----------------------

The clock keeps the first revision's structure on the shorter length. The
unloaded trunk runs from the west pin along the band's centre line (y =
497.87 µm) to the middle of the core at x = 1,836.96 µm, where it splits into
arms that halve the length three times down to eight taps, one for each
456.72 µm of the length. Gates and channels hang ahead of their taps as in
`Clocking`_. The derivative's taps serve fewer sinks in the east, where the
header decoder's narrow gates hang ahead of taps 6 and 7. The insertion delay
is 2.62 ns at the slow corner against 3.06 ns in the first revision, and the
skew 0.39 ns against 0.29 ns, set by two of the engines' wide slot gates (run
compact2).

The grid keeps the first revision's straps, widths and pitches on the new
outline: Metal1 rails, Metal5 straps over the SRAMs and TopMetal1 straps at
100.8 µm, which carry the supply pins.

The spare clusters keep their mix. At the first revision's 200 µm pitch the
smaller core holds 84 clusters, 1.8% of the other cells, and the number of
grid points goes with the inverse of the pitch, so the pitch is 180 µm. East of
the engines the south row is open for 627 µm, and a grid row through its
middle leaves registers in its corners up to 172 µm from a cluster. Free points
of the two macro rows therefore split into two, at the quarters of the row's
height. Each gap between the macros of the north row gets two points of its
own at its middle, since a grid point on a macro moves only north or south and
none lands in the gaps of 119 µm on either side of ``u_flag_queue``. The
derivative has 105 clusters, 1,680 cells and 24,005 µm², 2.2% of the other
standard cells (74 in the band, 8 in the channels, 13 in the north row and 10 in
the south row), and every register lies within 138.4 µm of a cluster (run
compact2).

Speed grade
===========

Release 1.5 adds ``edec_fast``, a faster bin of the compact derivative that
runs ``clk`` at 130.0 MHz (7.692 ns) instead of 122.4 MHz. It keeps the compact
derivative's die of 3,674.16 × 918.54 µm, every pin at its position, the macro
rows and the 13 SRAMs, release 1.3's ports and their behaviour in every cycle,
``fab_clk`` at 100 MHz, scan shift at 25 MHz and every port budget in ns.
Setup uncertainty is 3% of the period (0.2307 ns) and hold uncertainty 50 ps,
with 5% OCV as before. ``edec``, ``edec_rev2`` and ``edec_compact`` stay as
released.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - ``edec_fast``
   * - sign-off configuration
     - ``signoff/edec_fast.toml``, which includes the locked
       ``signoff/edec_fast.limits.toml``
   * - RTL
     - release 1.3's RTL with the patches of ``eco/speed_grade``, which make
       applies to a copy in ``build/fast/src``
   * - constraints
     - ``constraints/edec_fast_func.sdc`` (functional mode at 7.692 ns) and
       the shift mode of the other configurations
   * - flow
     - the configuration ``fast`` (``flow/fast.tcl``, ``flow/fast.mk``), in
       ``build/fast``
   * - goals (locked)
     - at most 500 cycles a macroblock, die at most 3,400,000 µm², workload
       power at most 43.0 mW, cell area at most 1,141,700 µm²

Timing budget
-------------

At 7.692 ns every path loses 0.477 ns of period and gains 0.014 ns of
uncertainty against 8.169 ns, so a path within 0.46 ns of its limit in the
compact derivative misses. Run budget1 timed compact2's routed layout on
sign-off's slow extraction at both periods with ``scripts/path_groups.tcl``,
which gives the worst setup slack of each group of paths. At 8.169 ns it reads
the +0.350 ns that sign-off read.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Group
     - 8.169 ns
     - 7.692 ns
     - Budget at 7.692 ns and the change it needs
   * - SRAM reads into their capture registers
     - +0.350
     - −0.112
     - 28 endpoints miss, all reads of ``u_stage_hi``. The SRAM clocks are
       advanced by 0.5 ns, which leaves about +0.39 ns.
   * - SRAM inputs
     - +4.253
     - +3.791
     - gives the 0.5 ns to the reads, about +3.3 ns left
   * - bool loop, first cycle (into ``split``)
     - +0.389
     - −0.074
     - from ``node`` through the 11-way probability select and the multiply.
       The select moves into the second cycle, so the multiply reads a
       three-way select of registers.
   * - bool loop, second cycle (out of ``split``)
     - +1.124
     - +0.662
     - takes the children's select beside the compare. Both outcomes of the
       compare are computed with their own normalizing shifts, so the
       decoded bit only selects.
   * - probability word at a token's start
     - +0.791
     - +0.328
     - out of the capture registers of ``u_prob_lo`` and ``u_prob_hi``. The
       three-way select keeps this path shorter than the 11-way one.
   * - handoff ring's unit
     - +0.559
     - +0.097
     - reads of ``u_handoff``, which gain the SRAM clock advance
   * - crossings and FIFO words
     - +3.830
     - +3.830
     - set by ``fab_clk`` and by the bound of each crossing
   * - north ports
     - +1.632
     - +1.632
     - on ``fab_clk``, unchanged
   * - south ports
     - +1.490
     - +1.027
     - no change
   * - east ports
     - +1.235
     - +0.773
     - no change
   * - west ports
     - +1.468
     - +1.243
     - no change (50% of the period)

At the fast corner the same layout holds +1.701 ns of hold on the SRAM reads
into their capture registers, and +0.108 ns on the SRAM inputs with their
delay cells. An early SRAM clock of *a* gives the reads and the input hold *a*
and takes it from the input setup and the capture hold. With 0.5 ns the
capture registers keep about 1.2 ns of hold at the fast corner and the inputs
about 3.3 ns of setup, and the inputs need 0.5 ns less of delay cells.

RTL changes
-----------

The patches keep the loop at exactly two cycles a bool and at most two idle
cycles between tokens, so every port behaves as in release 1.3 in every
cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Patch
     - Change
   * - ``bool_select``
     - The second cycle selects the probabilities of both possible next bools
       beside the compare (the children of the node, the next extra bit's
       probability, or 128 before the sign), and the decoded bit loads one
       into ``prob_next``. The multiply reads ``prob_next``, or byte 0 or 1 of
       the captured word at a token's first bool (``first_bool``, chosen by
       the start node), so that bool still follows the capture register.
   * - ``bool_outcomes``
     - The range and value for a 0 and for a 1 each get their own
       leading-zero count and normalized window beside the compare, and the
       compare's result selects range, value and shift.
   * - ``engine_config``
     - Each engine keeps its own 66-bit copy of the configuration fields that
       it reads (``width_mb``, ``height_mb``, ``log2_parts`` and the sizes of
       its two partitions), loaded with frame control's register and on the
       engine's own tap, so that no short path from another tap reaches the
       loop.
   * - ``idle_check``
     - An assertion holds the idle cycles between tokens at two or fewer.
   * - ``engine_config_gate``
     - Each engine's copy takes its clock from a gate on its load. The 264
       ungated bits of the four copies drew 1.45 mW of the workload's
       43.28 mW in run fast3, over the goal of 43.0 mW. The pending
       configuration changes only on a configuration beat, and none is taken
       while one is pending, so the value is stable at the gated edge.

Constraints
-----------

The functional mode is the other configurations' with ``clk`` at 7.692 ns.
Every crossing stays bounded by one period of the clock that launches it:
7.692 ns for the Gray read pointer, the freed-beat counts and the ``clk``
reset level, and 10 ns for the write pointer, the error toggle and the
fabric reset level (Kettledrum-EDEC design review, row 49). A Gray code is
safe only while its bits arrive within one launch period, so a bound in the
other clock's period would let two changes meet at the first stage.

Flow
----

The speed grade is the configuration ``fast`` of the released stages, on the
compact derivative's floorplan, grid and spare grid. Its settings change these
steps.

- The flow times the slow corner with sign-off's maximum RC and the fast
  corner with its minimum RC: the platform's wire capacitance times 1.12 and
  0.88, and the via resistances of the kit's technology LEF, 20 Ω a cut, ten
  times the platform's. The final layout's extraction is written once for
  each corner with its capacitance unit scaled, as sign-off scales it. No
  setup slack is held in hand in place of that.
- The 13 SRAMs' clock pins hang on a branch of their own, ``clk_sram_N``,
  which leaves the trunk two stages before tap *N*, ahead of the tap's own
  tree, and is padded to the registers' target less 0.5 ns. The advance is
  scheduled skew, not an error of the tree.
- The branches below the taps are padded to the latest tap as before. A gate
  whose bank ends more than 0.15 ns after that target as the trees are built
  moves one trunk stage earlier, and is padded back.
- The tree is built to 0.20 ns of slew at the slow corner. The compact
  derivative's first layout read 161 ps at the typical corner under 0.22 ns
  on nominal wires, about 0.73 of the target, so 0.20 ns gives about 146 ps
  against sign-off's 150 ps. Built on the maximum RC, the tree read
  126 ps (run fast6).
- A stage after detailed routing extracts the routed wires, scales them per
  corner as above, repairs setup by sizing and buffering and then hold to
  0.02 ns, and routes the changed nets again. The read requests from the
  engines' windows to the staging arbiter run up to 2 mm across the band, and
  in run fast6 one of them read +0.03 ns on the global routes and −0.40 ns
  once routed in detail; after the stage it read +0.05 ns.
- During global placement each engine's logic is fenced over its own pair,
  from the middle of the outlet on one side to the middle of the other, and up
  from the pair by the height that the engine's cells fill at the placement
  density with 15% to spare (about 190 µm of the band's 365 µm). Synthesis
  names only the registers by their unit, so a cell joins an engine when
  every labelled cell that shares a net of at most 16 pins with it belongs to
  that engine. The rest of the band stays open for the other units, since a
  fence keeps every other cell out. Every register of an engine, and each
  gate that its RTL instantiates, hangs on the tap nearest the pair's centre
  (engines 0 to 3 on taps 0, 2, 4 and 5), so that each engine's loop is on
  one tap. The gates that synthesis adds keep the tap of their position:
  given their engine's tap too, they spread the registers' clock further (run
  fast4).

Measured
--------

Run fast6 signed the speed grade off at 7.692 ns with +0.112 ns of setup at the slow corner and
+0.082 ns of hold at the fast one. The tightest paths are the engines' read requests into the
staging arbiter, up to 2 mm long. On sign-off's extraction the bool loop keeps +1.156 ns in its
first cycle and +1.191 ns in its second, the SRAM reads +0.343 ns, the handoff ring +0.519 ns and
the east input +0.796 ns. The SRAMs' clocks arrive 0.42 ns ahead of the registers' mean at the
slow corner and 0.17 ns at the fast one, the registers' own spread is 0.208 ns, and the SRAM
inputs need a third less area of hold delay cells than in the compact derivative. The workload
draws 40.93 mW (run fast6).

Single-port derivative
======================

Release 1.6 adds ``edec_sp``, a smaller derivative of the compact derivative
for the SoC's next die. The staging rings, the flag queue and the handoff ring
move from two-port macros to single-port macros of the kit, which take
265,300 µm² less, and the die shrinks by that much at the compact derivative's
density. The derivative keeps release 1.3's ports, clocks, modes, port
budgets, packet and record formats, error and reset rules, and the records of
every port in the same order with the same content. Only the cycle in which an
output record leaves or a credit comes back may differ. ``clk`` stays at
8.169 ns. ``edec``, ``edec_rev2``, ``edec_compact`` and ``edec_fast`` stay as
released.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - ``edec_sp``
   * - sign-off configuration
     - ``signoff/edec_sp.toml``, which includes the locked
       ``signoff/edec_sp.limits.toml``
   * - RTL
     - release 1.3's RTL with the patches of ``eco/single_port``, which make
       applies to a copy in ``build/sp/src``
   * - SRAMs
     - 12: ``u_stage`` RM_IHPSG13_1P_512x64, ``u_flag_queue``
       RM_IHPSG13_1P_512x16, ``u_handoff`` RM_IHPSG13_1P_512x32,
       ``u_ctx_above`` RM_IHPSG13_1P_256x64 and the eight
       RM_IHPSG13_1P_256x48, 935,100 µm² against 1,200,434 µm²
   * - outline
     - 4:1, 227 rows, die 3,522.96 × 880.74 µm (3,102,812 µm²), core
       3,502.56 × 858.06 µm
   * - constraints
     - ``constraints/edec_sp_func.sdc`` (functional mode at 8.169 ns) and the
       shift mode of the other configurations
   * - flow
     - the configuration ``sp`` (``flow/sp.tcl``, ``flow/sp.mk``), in
       ``build/sp``
   * - goals (locked)
     - at most 500 cycles a macroblock, die at most 3,110,000 µm², workload
       power at most 40.0 mW, cell area at most 1,132,900 µm² with the spares

Memories and their port schedules
---------------------------------

Each memory keeps release 1.3's addresses and content. Each single-port
macro takes one access a cycle, a read or a write, from a register set beside
it (``port_en``, ``port_we``, ``port_addr``, ``port_data``) that each unit
loads with the access it chose. Read data still reaches its capture register
two edges after the access is chosen, so every read keeps release 1.3's
latency.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Memory
     - Schedule
   * - ``u_stage``
     - One 64-bit beat a word at the rings' addresses, in place of
       ``u_stage_lo`` and ``u_stage_hi``. The ring write takes the port in
       every cycle in which the FIFO offers a beat (``ring_wr_valid``), as the
       write port of release 1.3 does, so the FIFO drains as before and
       ``s_axis_tready`` keeps release 1.3's behaviour. In every other cycle
       the arbiter grants one of the five readers in round-robin order, each
       with one read outstanding, and the data follows the grant by exactly
       3 cycles.
   * - ``u_flag_queue``
     - Engine *e* reads in phase *e* of the four-cycle wheel, as before, and
       the write guard stays. The header decoder's write is taken, and
       ``fw_ready`` raised, in any cycle in which no read issues.
   * - ``u_handoff``
     - Phase *e* of the four-cycle wheel belongs to consumer *e* and its
       producer: the consumer's read if it asks, otherwise the producer's
       write. No two engines contend for a cycle.

A write into the staging ring never waits, so a read waits for the cycles
that the write leaves. Beats arrive at ``fab_clk``'s rate at most, so in
steady streaming at least 18% of the cycles are free. A longer run of writes
follows a backlog in the FIFO, for example after a held configuration packet.
In *L* cycles the FIFO can pop at most its 8 beats and the 0.817 *L* + 1 beats
that arrive meanwhile, so a run of writes lasts at most 49 cycles. Round robin
grants a reader that can read within five free cycles, so its wait stays
under 5 × 50 = 250 cycles. An assertion in ``edec_stage_ctrl`` fails any wait
of 250 cycles, a second one any read granted in a write cycle, and a third
any beat that the ring write takes but does not put on the port in the next
cycle, at its address and with its data. An engine's
window already waits on its ready flag whenever its ring runs empty, so a
longer wait costs throughput only.

Handoff bound
-------------

A ring read still takes at most 6 cycles: up to 3 waiting for the consumer's
phase, the read, the capture register and the transport. A producer's write
waits at most one more turn of the wheel when its consumer reads in its
phase, because a consumer asks again only after its next macroblock. The
producer holds its offer (``ho_wr_valid``) until the ring takes it, and the
forward path's register copies that offer in every cycle, so a context is
within the consumer's reach from its end until the ring holds it. A consumer
waiting for it takes it from the forward path within 3 cycles of its end.
The assertion in ``edec_handoff`` now covers every context: from the first
cycle in which a consumer waits and its context is either offered by its
producer or written to the ring, the context must arrive within 6 cycles.

The plan kept up to two forwarded contexts at each consumer until the ring
held them. Because the producer holds its offer, the forward register already
holds the one context that can be pending, so no store was added
(Kettledrum-EDEC design review, row 64).

Throughput
----------

The workload runs at 337 cycles a macroblock on the patched RTL, as on
release 1.3's, because the engines' windows read far less often than once in
the free cycles. Every run of the locked testbench passes unchanged on the
patched RTL.

Timing budget
-------------

The first placement with its clock tree (run sp1) was timed at 8.169 ns on
the flow's estimate of sign-off's slow RC with ``scripts/path_groups.tcl``.
No group misses, so the RTL needs no timing change and the SRAMs keep the
registers' clock. The single-port macros give data 6.25 to 6.73 ns after their
clock at the slow corner, against 6.56 to 6.86 ns for the two-port ones, which
is where the reads gain. Each port's register set adds one 2:1 select before
its address register (the write or the granted read), which the handoff and
staging groups carry.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Group
     - Slack ns
     - Worst path and budget
   * - SRAM reads into their capture registers
     - +0.365
     - ``u_stage``'s data into its capture register, 9.78 ns of data path
       with the read access. No early SRAM clock is needed.
   * - SRAM inputs
     - +4.485
     - an engine's probability address; room for the hold delay cells
   * - bool loop, first cycle (into ``split``)
     - +0.891
     - through the 11-way probability select and the multiply, as in
       release 1.3
   * - bool loop, second cycle (out of ``split``)
     - +0.915
     - into the clock gates' enables
   * - probability word at a token's start
     - +0.936
     - out of the capture register of ``u_prob_lo``
   * - into the handoff ring's unit
     - +0.852
     - engine 0's read request into the port's address register, across
       the band to ``u_handoff``
   * - out of the handoff ring's unit
     - +0.902
     - ``u_handoff``'s data into its capture register
   * - crossings and FIFO words
     - +4.167
     - set by the reset levels and by each crossing's bound
   * - out of frame control
     - +0.916
     - the configuration into engine 3's window
   * - ports
     - +1.008
     - the west outputs (50% of the period); north, south and east keep
       +1.372 ns or more
   * - every path
     - +0.312
     - 33 endpoints within 0.5 ns, 31 of them SRAM reads

The placement's figures are estimates before routing. The routed layout
reads less on the long nets across the band (Kettledrum-EDEC design review,
row 58), so the flow repairs the routed layout once more on its own
extraction, as the speed grade's does.

Floorplan
---------

The outline keeps the compact derivative's density with 265,300 µm² less of
macros. 227 rows of 3.78 µm give a core 858.06 µm high and a die
880.74 µm high with the margins, and 4:1 makes it 3,522.96 µm long
(3,102,812 µm²). The core is 3,502.56 × 858.06 µm, 7,297 sites of 0.48 µm.
228 rows would give 3,129,540 µm², over the goal of 3,110,000 µm².

The south row is the compact derivative's: outlets, the four engine pairs,
and the south pin gap between engines 1 and 2. It ends at engine 3's east
edge, about 2,926 µm into the core. East of it the whole core height, about
476 × 858 µm, is left to the header decoder's logic, because compact2's and
fast6's fullest routing cells lay in the south half of the band there and a
macro above would cut the header decoder's open area by more than a quarter
(Kettledrum-EDEC design review, row 62).

The north row ends at the same x. It holds 2,222 µm of macros and the 160 µm
north pin gap, west to east: ``u_stage`` west of the gap, so that the stream
input writes it from under the gap, ``u_handoff``, ``u_flag_queue``, and
``u_ctx_above`` at the row's east end next to the header decoder. The band
between the north row (191.34 µm) and the engine stacks (297.56 µm) is
365 µm of rows (y 311.56 to 676.62 µm), against 379 µm in the compact
derivative, and carries the same spanning nets on a length 151 µm shorter.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Macro
     - x in the die (µm)
     - Reason
   * - ``u_stage``
     - 10.08 to 794.56
     - the stream input writes it from under the north pin gap
   * - north pin gap
     - 794.56 to 954.56
     - the stream DMA's 80 pins
   * - ``u_handoff``
     - 1,474.56 to 1,891.20
     - over the ring's own registers, at most 1.59 mm from an engine's
       logic
   * - ``u_flag_queue``
     - 1,903.20 to 2,140.00
     - between the ring and the header decoder, which writes it
   * - ``u_ctx_above``
     - 2,151.84 to 2,936.32
     - next to the header decoder, ending at engine 3's east edge

The row's free length goes between the pin gap and ``u_handoff`` (520 µm).
The staging arbiter and the ring pointers settle in the middle of their five
readers, about x = 1,500 µm, whatever the north row does, and the handoff
ring's registers follow their macro. With ``u_handoff`` 360 µm east of the
gap its registers stood east of it, and both units crowded the band under
the arbiter (run sp1). With ``u_handoff`` right after the gap, the opened
column over the arbiter drew the arbiter, the header decoder's fetch and the
ring's registers to the same place (run sp3). Both were worse on timing and
congestion than the layout kept (run sp2).

Measured
--------

Run sp4 signed the derivative off at 8.169 ns with +0.356 ns of setup at the slow corner and
+0.127 ns of hold at the fast one, 39.29 mW on the workload, 1,116,444 µm² of cells with the
spares and a die of 3,102,812 µm². The tightest paths are the engines' read requests into the
handoff ring's port address register (+0.337 ns on the final extraction), where the select of the
turn's read or write address meets engine 3's 1.27 mm route. The SRAM reads keep +0.624 ns, the
bool loop +1.169 ns in its first cycle and +1.296 ns in its second, and the SRAM inputs +3.988 ns
of setup and +0.127 ns of hold. On sign-off's worst 20 endpoints the flow reads 0.004 ns less
slack than sign-off on average.

Sources of the numbers
======================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Source
   * - macro sizes and pin sides
     - the kit's SRAM LEF (sg13g2_sram)
   * - SRAM access and hold times
     - the kit's SRAM Liberty at slow 1.08 V 125 °C and fast 1.32 V −55 °C
   * - register, buffer and delay-cell delays
     - the kit's standard-cell Liberty at slow 1.08 V 125 °C and fast
       1.32 V −40 °C
   * - routing pitches and directions
     - the kit's technology LEF
   * - clock periods, uncertainties, port delays, IR drop, outline
     - the block's targets, as kept in the sign-off limits
   * - tokens a macroblock and bools a token
     - the first estimate, to be measured by the ``workload`` run
   * - standard-cell area and cell counts
     - the first estimate, until the first synthesis
   * - VP8 decoding
     - VP8 Data Format and Decoding Guide, sections 7 (bool decoder), 9 (frame header), 11 and 16
       (modes), 13 (tokens), 17 and 18 (motion vectors)
   * - stream handshake
     - AMBA AXI4-Stream Protocol Specification, section 2.2
