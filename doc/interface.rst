=========================
Kettledrum-EDEC interface
=========================

Kettledrum-EDEC takes VP8 frames from the stream DMA on one AXI4-Stream input
and returns two record streams, header records for the motion-compensation
prefetch and coefficient records for reconstruction. This document gives
everything that can be observed at its ports. You can verify the block against
it without reading the RTL. Record contents follow the VP8 Data Format and Decoding Guide. How the block is
built is in the specification (Kettledrum-EDEC specification).

This document describes release 1.3 of the block, with the status count and
error clear changes. The compact derivative ``edec_compact`` of release 1.4 is
the same design in a smaller die. Its ports, clocks, modes, port budgets,
records and reset behaviour are exactly those given here, and only its pin
positions differ (Kettledrum-EDEC specification, Compact derivative).

Ports
=====

Every output is driven straight from a register. Port names keep their
prefixes, because the timing budgets are attached to them.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 8 51

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     - main clock, 122.4 MHz
   * - ``fab_clk``
     - in
     - 1
     -
     - west
     - fabric clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - reset of the ``clk`` domain, active low
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - west
     - reset of the ``fab_clk`` domain, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 1 during scan test, 0 in operation
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - west
     - scan shift enable, 0 in operation
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - west
     - chain inputs, bit 0 on ``fab_clk``
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - west
     - chain outputs, bit 0 on ``fab_clk``
   * - ``s_axis_tdata``
     - in
     - 64
     - ``fab_clk``
     - north
     - stream data, byte 0 in [7:0]
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``fab_clk``
     - north
     -
   * - ``s_axis_tready``
     - out
     - 1
     - ``fab_clk``
     - north
     -
   * - ``s_axis_tlast``
     - in
     - 1
     - ``fab_clk``
     - north
     - last beat of a packet
   * - ``s_axis_tdest``
     - in
     - 4
     - ``fab_clk``
     - north
     - destination of the packet (see `Packets`_)
   * - ``dma_req``
     - out
     - 9
     - ``fab_clk``
     - north
     - bit *k* high: ring *k* can take one burst of 16 beats
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - south
     - coefficient records
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - south
     -
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - south
     -
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - south
     - on the ``FRAME_END`` and ``ABORTED`` records
   * - ``hdr_data``
     - out
     - 64
     - ``clk``
     - east
     - header records
   * - ``hdr_valid``
     - out
     - 1
     - ``clk``
     - east
     -
   * - ``hdr_ready``
     - in
     - 1
     - ``clk``
     - east
     -
   * - ``hdr_last``
     - out
     - 1
     - ``clk``
     - east
     - on the last record of a frame and on ``ABORTED``
   * - ``status_busy``
     - out
     - 1
     - ``clk``
     - west
     - a frame is in progress
   * - ``status_error``
     - out
     - 1
     - ``clk``
     - west
     - sticky error flag
   * - ``status_frames``
     - out
     - 8
     - ``clk``
     - west
     - frames completed, modulo 256

The three streams follow the handshake of the AMBA AXI4-Stream Protocol
Specification, section 2.2. The ``hdr`` port uses the same rules with
``hdr_valid``, ``hdr_ready``, ``hdr_data`` and ``hdr_last``. Once the block
raises ``m_axis_tvalid`` or ``hdr_valid``, it holds the valid and the data
stable until the record is accepted. Only ``rst_n`` withdraws a valid without a
handshake. ``m_axis_tlast`` and ``hdr_last`` are 0 whenever their valid is 0,
so you can read them without the valid. The input carries no TKEEP, TSTRB, TID or TUSER, so every byte of a
beat is a data byte.

Clocks
======

``clk`` runs at 122.4 MHz (8.169 ns) and ``fab_clk`` at 100 MHz (10.0 ns).
Each runs at its rated frequency (``clk`` at 130.0 MHz in ``edec_fast``), and
only their phase is free. In scan shift (``test_mode`` = 1, ``scan_en`` = 1)
both run at 25 MHz. Both clocks must run whenever either reset is asserted,
because each reset is also applied synchronously in the other domain.

Resets
======

``rst_n`` and ``fab_rst_n`` are active low, may be asserted at any time, and are
released inside the block two edges of their own clock after the pin rises, or
three when the pin rises close to an edge. Each must be held low
for at least 16 cycles of the slower running clock, which is 160 ns in
operation and 640 ns in scan shift. That length covers the longest chain that a
reset has to clear, its synchronizer in its own domain, the crossing into the
other domain and the crossing back, about six edges of the slower clock, with
more than a factor of two to spare. The same length applies at power-up.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Input side (``s_axis``, ``dma_req``)
     - Output side (``m_axis``, ``hdr``, ``status_*``)
   * - ``rst_n`` alone
     - The input is cleared through the other domain and stays cleared until
       the ``clk`` side has left its reset.
     - Every ``clk`` register is reset. ``m_axis_tvalid``, ``hdr_valid`` and
       every status output go to 0 at once, also while a frame is being
       aborted. The frame in progress is lost without an ``ABORTED`` record, as
       the output interfaces are themselves in reset.
   * - ``fab_rst_n`` alone
     - Every ``fab_clk`` register is reset and the input stays cleared until
       the ``clk`` side has cleared its half of the stream input and the rings.
     - The frame in progress is aborted (see `Aborted frames`_). A beat on
       either output is held until accepted. The ``clk`` registers are not
       reset, so ``status_frames`` is kept, but frame control clears
       ``status_error`` (see `Error recovery`_).
   * - both
     - as ``rst_n`` alone
     - as ``rst_n`` alone

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready`` and every ``dma_req`` bit are 0 from the first cycle in which
the input side is cleared until it leaves that state. ``m_axis_tvalid`` and
``hdr_valid`` are 0 while the ``clk`` domain is in reset, and
``m_axis_tready`` and ``hdr_ready`` are ignored then.

After a reset, ``s_axis_tready`` rises several cycles after the pin, typically
about five ``fab_clk`` and three ``clk`` cycles, because the release passes
through both domains. Your DMA must wait for ``s_axis_tready`` rather than
count cycles. A beat offered in the first cycle in which ``s_axis_tready`` is
high is accepted like any other and handled by the discard rule below.

Discard rule and key-frame restart
----------------------------------

At power-up and after any reset the input is in discard mode, because the DMA is
not reset with the block and may still owe the rest of a frame. In discard mode
every beat is accepted and dropped, every ``dma_req`` bit is 1, and no credit is
taken. Discard mode ends with the first configuration beat (``s_axis_tdest`` =
15) that has beat index 0 and the key-frame flag set, also one inside a packet
whose first beat is a configuration beat. That beat starts the configuration of
the first frame, and the block then decodes the frames that follow it. Inter
frames are dropped until then, because their probabilities and reference state
depend on frames that the block did not see.

Packets
=======

Every packet has one ``s_axis_tdest``, taken from its first beat, and ends with
``s_axis_tlast``.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - ``s_axis_tdest``
     - Packet
     - Goes to
   * - 0
     - data burst
     - ring 0, the first partition
   * - 1 to 8
     - data burst
     - ring *k*, token partition *k* − 1
   * - 15
     - configuration
     - the pending configuration register
   * - 9 to 14
     - reserved
     - dropped, and ``status_error`` is set

The frame tag, the key frame's start code and size (VP8 Data Format and Decoding Guide, section 9.1) and
the table of token partition sizes (section 9.5) are not sent. The
configuration packet carries what they hold. Each partition is sent from its
first byte, little-endian, with byte 8\ *i* + *j* of the partition in beat *i*,
bits [8\ *j* + 7 : 8\ *j*]. Every partition starts on a new beat and takes
ceil(size / 8) beats. The bytes of the last beat past the partition's size are
padding. They may hold any value, because the decoder reads them as zero.

Configuration packet
--------------------

A configuration packet has exactly five beats, with ``s_axis_tlast`` on beat 4.
Every beat carries its index in [63:60] and 0 in [59:56]. All bits not listed
are 0.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Beat
     - Bits
     - Field
   * - 0
     - [63:60]
     - 0, the beat index
   * - 0
     - [55:32]
     - size of the first partition in bytes, 1 to 2\ :sup:`24` − 1
   * - 0
     - [26:25]
     - log2 of the token partition count, 0 to 3 for 1, 2, 4 or 8
   * - 0
     - [24]
     - key frame
   * - 0
     - [15:8]
     - frame height in macroblocks, 1 to 128
   * - 0
     - [7:0]
     - frame width in macroblocks, 1 to 128
   * - *k* = 1 to 4
     - [63:60]
     - *k*, the beat index
   * - *k* = 1 to 4
     - [55:32]
     - size in bytes of token partition 2\ *k* − 2, 0 when unused
   * - *k* = 1 to 4
     - [23:0]
     - size in bytes of token partition 2\ *k* − 1, 0 when unused

A token partition with rows may also have size 0 when every macroblock of its
rows is skipped.

Outside discard mode, a configuration beat whose index is not the next one
expected (0, then 1 to 4), or whose ``s_axis_tlast`` is not set on beat 4
alone, sets ``status_error`` and returns the input to discard mode. The frame
header in the first partition codes the partition count again. If it differs
from the configuration, ``status_error`` is set.

DMA rules
---------

The DMA must keep to these rules:

1. Send the configuration packet of a frame first, then its partitions. Send the
   configuration of the next frame only after the last burst of the current
   one.
2. Send a partition in bursts of 1 to 16 beats, in order, each with
   ``s_axis_tdest`` of its ring and ``s_axis_tlast`` on its last beat.
3. Start a burst to ring *k* only in a cycle in which ``dma_req[k]`` is high.
   This includes the cycle right after the previous burst's last beat. The rest
   of the burst may follow whatever ``dma_req[k]`` shows.
4. Serve every ring whose request is high and to which the frame still owes
   data. A DMA that waits on one ring while another ring's request is high can
   deadlock the block, because the engines need every partition to advance.
5. Send no beats for a partition whose size is 0.

Each ring has a credit count on ``fab_clk`` that starts at 56. The first
accepted beat of a burst takes 16 credits at once. Its last beat gives back the
ones the burst did not use (16 minus its beats), which shows on ``dma_req[k]``
in the second cycle after that beat is accepted. Beats that the decoder frees
come back as well. ``dma_req[k]`` is registered and is high while ring *k* has
at least 16 credits. The deduction shows on ``dma_req[k]`` in the cycle after
the first beat is accepted. A ring therefore holds at most three bursts, and
``s_axis_tready`` does not fall because a ring is full.

``s_axis_tready`` falls only while the input side is cleared by a reset, while
the 8-beat input FIFO is full, and while beat 0 of a configuration waits because
the previous configuration has not yet been taken. The DMA must accept that.

A burst whose first beat arrives while its ring's request is low is dropped
whole and sets ``status_error``. A burst longer than 16 beats sets
``status_error``, and its beats after the sixteenth are dropped.

Header records
==============

``hdr_data`` carries one record a transfer, with its kind in [63:60]. All bits
not listed are 0. For each frame the records come in this order:

1. ``FRAME``, ``SEGMENT_Q``, ``SEGMENT_LF``, ``LF_DELTA``.
2. For each macroblock in raster order, ``MB``, followed by two ``BMODE``
   records when it is intra with y mode B_PRED, or by sixteen ``SPLITMV``
   records in subblock order when it is inter with y mode SPLIT.

``hdr_last`` is set on the last record of the frame's last macroblock.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Kind
     - Bits
     - Field
   * - 1 ``FRAME``
     - [59]
     - key_frame
   * -
     - [58], [57]
     - color_space, clamping_type (0 on inter frames)
   * -
     - [56:55]
     - log2 of the token partition count
   * -
     - [54], [53:48], [47:45]
     - filter_type, loop_filter_level, sharpness
   * -
     - [44:38]
     - y_ac_qi
   * -
     - [37:33], [32:28], [27:23], [22:18], [17:13]
     - y_dc_delta, y2_dc_delta, y2_ac_delta, uv_dc_delta, uv_ac_delta, each
       signed 5-bit two's complement
   * -
     - [12]
     - refresh_entropy_probs
   * -
     - [11], [10]
     - refresh_golden, refresh_alt (1 on key frames)
   * -
     - [9:8], [7:6]
     - copy_to_golden, copy_to_alt (0 on key frames)
   * -
     - [5], [4]
     - sign_bias_golden, sign_bias_alt (0 on key frames)
   * -
     - [3]
     - refresh_last (1 on key frames)
   * -
     - [2]
     - mb_no_coeff_skip
   * -
     - [1], [0]
     - segmentation_enabled, update_mb_segmentation_map
   * - 2 ``SEGMENT_Q``
     - [59]
     - segment_feature_mode, 1 absolute, 0 delta
   * -
     - [8\ *s* + 7 : 8\ *s*]
     - quantizer value of segment *s*, signed 8-bit
   * - 3 ``SEGMENT_LF``
     - [7\ *s* + 6 : 7\ *s*]
     - loop-filter value of segment *s*, signed 7-bit
   * - 4 ``LF_DELTA``
     - [59]
     - mode_ref_lf_delta_enabled
   * -
     - [28 + 7\ *r* + 6 : 28 + 7\ *r*]
     - reference-frame delta *r*, signed 7-bit
   * -
     - [7\ *m* + 6 : 7\ *m*]
     - mode delta *m*, signed 7-bit
   * - 8 ``MB``
     - [59:53], [52:46]
     - row, column
   * -
     - [45:43]
     - segment code (see `Segment map`_)
   * -
     - [42]
     - skip (mb_skip_coeff, 0 when mb_no_coeff_skip is 0)
   * -
     - [41:40]
     - reference frame, 0 intra, 1 last, 2 golden, 3 altref
   * -
     - [39:37]
     - y mode. Intra 0 DC, 1 V, 2 H, 3 TM, 4 B_PRED. Inter 0 NEAREST, 1 NEAR,
       2 ZERO, 3 NEW, 4 SPLIT
   * -
     - [36:35]
     - uv mode, intra 0 DC, 1 V, 2 H, 3 TM (0 for inter)
   * -
     - [34:33]
     - split type for SPLIT, 0 16x8, 1 8x16, 2 quarters, 3 sixteen 4x4 (else 0)
   * -
     - [31:16], [15:0]
     - motion vector row and column, signed quarter pel (0 for intra, the
       vector of subblock 15 for SPLIT)
   * - 9 ``BMODE``
     - [59]
     - half, 0 for subblocks 0 to 7, 1 for 8 to 15
   * -
     - [4\ *i* + 3 : 4\ *i*]
     - mode of subblock 8 × half + *i*. 0 B_DC, 1 B_TM, 2 B_VE, 3 B_HE, 4 B_LD,
       5 B_RD, 6 B_VR, 7 B_VL, 8 B_HD, 9 B_HU
   * - 10 ``SPLITMV``
     - [59:56]
     - subblock index, 0 to 15
   * -
     - [31:16], [15:0]
     - motion vector row and column, signed quarter pel
   * - 15 ``ABORTED``
     -
     - no fields, sent with ``hdr_last``

The segment, loop-filter and delta values are the ones in force for the frame.
They persist between frames, also through frames that disable segmentation or
the deltas, and every frame's ``SEGMENT_Q``, ``SEGMENT_LF`` and ``LF_DELTA``
records carry the values held. A key frame resets them to 0 with delta mode
(VP8 Data Format and Decoding Guide, sections 9.3 and 9.4). Motion vectors are final, that is the
prediction plus the decoded difference (VP8 Data Format and Decoding Guide, sections 5, 17 and 18).

Coefficient records
===================

``m_axis_tdata`` carries one record a transfer, with its kind in [63:62]. All
bits not listed are 0.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Kind
     - Bits
     - Field
   * - 0 ``COEF``
     - [61:55], [54:48]
     - row, column
   * -
     - [47:43]
     - block, 0 to 15 Y, 16 to 19 U, 20 to 23 V, 24 Y2
   * -
     - [42:39]
     - coefficient index in decode (zigzag) order, 0 to 15
   * -
     - [15:0]
     - value, signed, the token's value with its extra bits and sign, not
       dequantized
   * - 1 ``MB_END``
     - [61:55], [54:48]
     - row, column
   * -
     - [47]
     - skip, the same as in the ``MB`` header record
   * -
     - [46:44]
     - segment code, the same as in the ``MB`` header record
   * -
     - [19 + *b*]
     - nonzero context of block *b*: set when its tokens did not start with
       end-of-block (VP8 Data Format and Decoding Guide, section 13.3), so a block of zero tokens
       that runs to position 16 is flagged without any ``COEF`` record
   * - 2 ``FRAME_END``
     -
     - no fields, sent with ``m_axis_tlast``
   * - 3 ``ABORTED``
     -
     - no fields, sent with ``m_axis_tlast``

A ``COEF`` record is sent only for a nonzero value. A macroblock sends its
``COEF`` records in decode order, Y2 first when present, then Y 0 to 15, U 16
to 19 and V 20 to 23, each block in coefficient order, followed by its
``MB_END``. A skipped macroblock sends only its ``MB_END``. Reconstruction must
dequantize the values itself, from ``y_ac_qi``, the five deltas and, with
segmentation enabled, the segment's quantizer value (VP8 Data Format and Decoding Guide, sections 9.6
and 14.1).

Segment map
-----------

The block does not keep the segment map, so reconstruction must hold one
segment number for each macroblock of the largest frame (128 × 128). The
segment code in the ``MB`` and ``MB_END`` records means:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Code
     - Sent when
     - Reconstruction
   * - 0 to 3
     - the frame updates the map (update_mb_segmentation_map = 1)
     - stores the code and uses it
   * - 7
     - segmentation is enabled and the map is not updated
     - uses the segment it holds
   * - 0
     - segmentation is disabled
     - uses no segment features and leaves its map unchanged

Reconstruction tells the two meanings of code 0 apart by the
segmentation_enabled and update_mb_segmentation_map bits of the frame's
``FRAME`` record.

At every key frame reconstruction must first set its whole map to 0, because
VP8 resets the map at a key frame that does not update it (VP8 Data Format and Decoding Guide, section
9.3 and the reference decoder of section 20). A code of 7 in a key frame
therefore means segment 0.

Aborted frames
==============

A frame is in progress from the cycle in which the block takes its configuration
until the merge has been asked to close it with ``FRAME_END``. The block asks
for the close once every engine has finished the frame and the header output
has handed over the frame's last record (``hdr_last`` accepted). If
``fab_rst_n`` alone resets the input side during that time, up to and including
the cycle in which the close would be asked for, the frame is aborted:

1. Each output keeps the record it is offering until that record is accepted.
2. Each output then sends exactly one ``ABORTED`` record, with ``hdr_last`` or
   ``m_axis_tlast``. This holds even when the header output had already sent
   the frame's last record.
3. No other record of the frame follows. The coefficient records that the
   engines had not yet passed on are dropped, and none of them reaches
   ``m_axis`` while the frame is aborted.
4. ``status_busy`` falls after both ``ABORTED`` records have been accepted, in
   either order, with the timing that `Status`_ gives. The frame is not counted
   on ``status_frames``.

The next record on ``m_axis`` after ``ABORTED`` belongs to the next frame. It is
the first record of that frame's macroblock (0, 0), or that frame's own
``ABORTED`` when it is aborted before its first record.

Reconstruction and the prefetch must discard the aborted frame. A reset that
arrives after the close request lets the frame finish normally with
``FRAME_END``. An abort does not set ``status_error``, and the reset that
aborts a frame clears it (see `Error recovery`_). The next frame can start
only after the input has left discard mode with a key frame.

Status
======

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Behaviour
   * - ``status_busy``
     - 1 from the cycle after the block takes a configuration until two cycles
       after the frame is closed. When ``FRAME_END``, or the second ``ABORTED``
       record, is accepted in cycle *c*, it is 0 from cycle *c* + 3. It is 0 for
       at least one cycle between two frames
   * - ``status_error``
     - set and held by a reserved ``s_axis_tdest``, a burst without a request,
       a burst longer than 16 beats, a configuration beat out of order, a
       partition count that differs from the configuration, a ring overflow
       and a decode error. ``rst_n`` clears it, and so does a reset of
       ``fab_rst_n`` alone (see `Error recovery`_)
   * - ``status_frames``
     - incremented modulo 256 each time a frame completes with ``FRAME_END``.
       An aborted frame leaves it unchanged. With ``FRAME_END`` accepted in
       cycle *c*, it takes its new value in cycle *c* + 2, one cycle before
       ``status_busy`` falls, so a read that sees ``status_busy`` low also sees
       the count of the frame that has just closed. Only ``rst_n`` clears it

Every status output is 0 after ``rst_n``. An error detected on the ``fab_clk``
side shows on ``status_error`` a few ``clk`` cycles later.

``status_frames`` is the count of frames handed to reconstruction.
Note that releases 1.0 and 1.1 also counted an aborted frame, once both of its
``ABORTED`` records had been accepted, and that in releases 1.0 to 1.2 only
``rst_n`` cleared ``status_error``.

Error recovery
--------------

The flag stays set through any number of frames until you clear it, so an
error is still seen by firmware that reads the status only at frame
boundaries or less often. You clear it with a reset of ``fab_rst_n`` alone,
which also aborts the frame in progress and keeps ``status_frames`` and the
``clk`` side running. The recovery sequence is:

#. Read ``status_error`` = 1.
#. Stop the DMA after a beat with ``s_axis_tlast``. A beat that the DMA offers
   when the reset comes stays on offer under the AXI4-Stream rules, and the
   block accepts it after the reset as the first beat of a packet. If that
   beat lies inside a data burst, the block then drops everything up to the
   next ``s_axis_tlast``, which would take the configuration of the restart
   with it.
#. Hold ``fab_rst_n`` low for at least the minimum reset length (160 ns), then
   release it. ``status_error`` is 0 from about four ``clk`` cycles after the
   pin falls.
#. Wait for ``status_busy`` = 0. The aborted frame closes once the prefetch and
   reconstruction have accepted its ``ABORTED`` records.
#. Restart the DMA from a key frame. Input before its configuration packet is
   discarded (see `Discard rule and key-frame restart`_).

The ``clk`` side sees the fabric reset from two or three ``clk`` edges after
``fab_rst_n`` falls until two or three ``clk`` edges after the ``fab_clk`` side
leaves reset, which is two or three ``fab_clk`` edges after the pin rises. The
edges are counted from the first rising edge after the pin changes, and the
third one applies when the pin changes close to an edge. Let cycle *S* be the
first ``clk`` cycle in which the ``clk`` side sees the reset and cycle *E* the
first cycle in which it no longer does. With a reset of the minimum length,
*E* − *S* is at least 15. Neither cycle can be seen at the ports, so a test
reads the flag as kept up to the second ``clk`` edge after ``fab_rst_n`` falls
and as 0 from the fourth. ``status_error`` behaves as follows:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cycle
     - ``status_error``
   * - up to *S*
     - as before the reset, including an error recorded in cycle *S* − 1
   * - *S* + 1 to *E*
     - 0. An error indication in cycles *S* to *E* − 1 is dropped, also one in
       cycle *S* itself
   * - *E* + 1 on
     - set and held as in `Status`_ by any error indicated in cycle *E* or
       later

In terms of the input and the frames, this gives these rules:

* An error in input accepted before ``fab_rst_n`` falls never shows after cycle
  *S*. The reset returns the ``fab_clk`` side's error indication to its idle
  state, and the ``clk`` side ignores that indication while it sees the reset.
* An error in input accepted after the reset, that is once ``s_axis_tready``
  has risen again, sets the flag once the input has left discard mode.
  ``s_axis_tready`` rises only after cycle *E*, because the input side stays
  cleared until the ``clk`` side has left the fabric reset. In discard mode
  every beat is dropped without an error (see `Discard rule and key-frame
  restart`_), so errors count from the configuration of the key frame that
  ends it. The one other exception is an error accepted less than about four
  ``clk`` cycles before a further fabric reset, which counts as input before
  that reset and is dropped by it.
* A decode error of the frame that the reset aborts never shows after the
  clear. The block's one decode error is a partition count that differs from
  the configuration. The frame is aborted in cycle *S* + 1, or in cycle *S* + 2
  when its configuration was taken in cycle *S* − 1, and the header decoder
  reports no error after cycle *S* + 1. A frame that is not aborted because
  its close was already asked for has no decoding left, so it reports no error
  either.
* A ring overflow is also dropped, since the reset clears the rings.
* ``rst_n`` during the fabric reset clears the flag at once, as at any time.
  Once the ``clk`` side leaves its own reset, it takes the fabric reset as seen
  until its synchronizer has sampled ``fab_rst_n``, so the flag stays 0 until
  cycle *E* of the fabric reset. After ``rst_n`` alone that takes the first two
  cycles, in which no error can be indicated.
* With ``test_mode`` at 1 the ``clk`` side never sees the fabric reset, so only
  ``rst_n`` clears the flag. Scan shift is unchanged.

Ordering
========

Requests meet on these shared resources. The table gives the outcome, or says
that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - Resource
     - Requesters
     - Rule and outcome
   * - staging read port
     - header decoder and the four engines
     - Round robin, one read outstanding each. The order between requesters is
       free. Each requester gets its own reads in its own order. A beat is read
       only after it has been written and written only after it has been
       freed, so a read and a write do not meet on one address.
   * - handoff ring
     - the four engines
     - The four-cycle wheel gives each engine its own phase on each port, so
       the ring is not contended. A context is read only after it has been
       written and is overwritten only after it has been read.
   * - flag queue
     - header decoder (write), the engines (read)
     - Reads use the wheel. The write guard lets the header decoder write
       (*r*, *c*) only after row *r* − 4 has read column *c*, and a flag is
       read only after it has been written.
   * - probability SRAMs
     - update pass, the engine's own decoding
     - The update pass runs only while every engine is idle.
   * - ``m_axis``
     - the four engines, through the merge
     - Rows *r* and *r* + *n*, where *n* is the token partition count or 4,
       whichever is smaller, are decoded by the same engine, and their records
       do not interleave. Rows decoded by different engines interleave freely.
       The records of one row come in column order, and those of one
       macroblock in the order given above. Every record of frame N precedes
       frame N's ``FRAME_END``, which precedes every record of frame N+1.
   * - ``hdr``
     - header decoder alone
     - The records come in the order given above.
   * - ``m_axis`` against ``hdr``
     - the two outputs
     - Within a frame the order between the two outputs is free. Every record
       of frame N on both outputs is accepted before any record of frame N+1
       is offered.

In the single-port derivative ``edec_sp`` the staging rings, the flag queue and
the handoff ring each have one port, so a read and a write also meet on it.
The rows below replace the three above for that derivative. Every other rule
holds for it unchanged.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - Resource (``edec_sp``)
     - Requesters
     - Rule and outcome
   * - ``u_stage`` port
     - the ring write, the header decoder and the four engines
     - The ring write takes the port in every cycle in which the FIFO offers
       a beat, so ``s_axis_tready`` behaves as in ``edec``. The readers take
       the other cycles in round robin, one read outstanding each, with their
       data the same fixed number of cycles after the grant as in ``edec``.
       A read waits at most 250 cycles. The
       order between readers is free. A credit comes back when its beat is
       freed after its read, so ``dma_req`` can rise a few cycles later than
       in ``edec``.
   * - ``u_handoff`` port
     - consumer *e* and its producer
     - Phase *e* of the four-cycle wheel goes to consumer *e*'s read if it
       asks, otherwise to its producer's write. A producer holds its context
       until the ring takes it, at most one turn more, and its consumer can
       take it from the forward path meanwhile.
   * - ``u_flag_queue`` port
     - header decoder (write), the engines (read)
     - Engine *e* reads in phase *e*. The header decoder's write waits for a
       cycle in which no read issues (``fw_ready`` low meanwhile).

Accept the two outputs independently of each other. The header stream can always
run four macroblock rows ahead of the coefficient stream, since the flag queue
holds four rows. It runs further by the macroblocks that the engines' output
FIFOs (8 records each) and the merge (2 records) hold, most in a narrow frame of
skipped macroblocks, up to 43 rows in a frame one macroblock wide. A receiver
that waits for more than four rows of one output before it accepts the other can
deadlock the block.

Undefined behaviour
===================

The block gives no defined result in these cases, though a reset always
recovers it:

* a partition sent with more or fewer beats than its size, or data for a
  partition of size 0
* a frame width or height of 0 or above 128, or a first partition of size 0
* a partition whose bytes are not valid VP8 (the records are undefined and the
  frame may never close)
* the records of a frame whose partition count differs from its configuration
* ``m_axis_tdata`` and ``hdr_data`` while their valid is low
* ``scan_en`` at 1 outside scan shift

With ``test_mode`` at 1 and ``scan_en`` at 0 the block decodes as in functional
mode, except that the reset pins drive the flops directly, without their
synchronizers, as in scan capture.
