=============================
Kettledrum-EDEC design review
=============================

The plan was reviewed before design work by reviewers who had no part in it.
They worked concrete cases through it and kept only faults they could show.
Findings 1 to 12 come from that review of the plan. Findings 13 to 16 come from
a second review of the reset and DMA rules, made when those rules were fixed.
Findings 17 to 20 come from a review of the clock gating of release 1.1 by a
reviewer who had no part in it, who found no fault of high or medium severity.
Findings 21 to 33 come from a review of the changes of release 1.2 (the clock
tree's gate placement, the ungated merge bank, the spare cells and the status
count change) by a reviewer who had no part in them and read only the
requirements, the specification and the interface specification. It found no
fault of high severity. Findings 34 to 36 come from the review of the plan of
release 1.3, which first cleared ``status_error`` at each configuration take.
Findings 37 to 40 come from a review of the release 1.3 change, made while it
was being written by a reviewer who had no part in it, who read the RTL, the
interface specification and the layout patch and simulated the cases. Finding
41 was found while the testbench was written for that change. Findings 42 to
44 come from the review of the plan of the compact derivative of release 1.4,
and findings 45 and 46 from the first layouts of its floorplan (runs compact1
and compact2). Findings 47 to 50 come from the review of the plan of the speed
grade of release 1.5, by a reviewer who had no part in it and read the plan,
the derivative's limits and the measured runs. Findings 51 to 59 were found in
the speed grade's own trials and runs (runs fast0 to fast6) and in the review
of its RTL patches. Findings 60 to 63 come from the review of the plan of the
single-port derivative of release 1.6. Findings 64 and 65 were found while its
RTL patches were written.
Every fix is now part of the specification and the interface specification.

Bench runs are named as in the specification (Scan and test). The two
assertions are in the RTL, the 6-cycle handoff bound in ``edec_handoff`` and the
ring overflow check in ``edec_stage_ctrl``, so any bench run that breaks them
fails. The proof ``ring_full`` (``tb/formal/ring_full``) shows that the overflow
check can never fire, for any stream input and any timing of the clocks and
resets.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 18 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - At width 120 with *P* = 4, engine 0 starts row 4 and its last written
       column falls to 0 while engine 1 still needs column 118 of row 0. Both
       stall for ever (with *P* = 1 at the second macroblock of row 1).
     - high
     - The scoreboard compares positions as row × width + column.
     - ``workload``, ``parts``
     - passes, bench at 41cfc79
   * - 2
     - A ring with 26 free beats takes a 16-beat burst. The fill level seen on
       ``fab_clk`` lags by about nine beats, so a second burst starts with 10
       free and overruns the ring.
     - high
     - Credits are counted on ``fab_clk`` and freed beats come back as
       Gray-coded counts.
     - ``dma``, ring overflow assertion, proof ``ring_full``
     - passes, bench at 41cfc79; proved in run ring1
   * - 3
     - A key frame with ``refresh_entropy_probs`` = 0 writes defaults and
       updates to bank 1 only, so the next frame merges its updates with a
       stale bank 0.
     - high
     - Such a key frame also writes the defaults into bank 0 in the same pass.
       Mode and motion-vector probabilities follow the same rule.
     - ``refresh0``
     - passes, bench at 41cfc79
   * - 4
     - Frame 1 puts macroblock (10, 20) in segment 3 and frame 2 keeps the map.
       The 32,768-bit map fits in none of the SRAMs, so the block cannot
       supply segment 3.
     - high
     - Records carry the segment when the map is updated and a kept code
       otherwise. Reconstruction holds the map.
     - ``segmap``
     - passes, bench at 41cfc79
   * - 5
     - With ``m_axis_tready`` low and engine 3 holding the last records of
       frame N, frame N+1 starts and its (0, 0) record overtakes them.
     - medium
     - The frame barrier also waits until frame N's ``FRAME_END`` is accepted.
     - ``backpressure``
     - passes, bench at 41cfc79
   * - 6
     - ``rst_n`` alone pulses at beat 7 of burst 21 of 40. The DMA still owes
       the rest of the frame. Low requests hang both sides, and high requests
       put the old tail at the heads of the rings.
     - high
     - After any reset the input drops every beat, with every request high,
       until a configuration starts.
     - ``reset_clk``
     - passes, bench at 41cfc79
   * - 7
     - ``fab_rst_n`` alone pulses while ``m_axis_tvalid`` waits for
       ``m_axis_tready``. Resetting the output stage withdraws the valid
       without a handshake and the frame gets no ``tlast``.
     - medium
     - ``fab_rst_n`` never resets the ``clk`` outputs. The frame closes with
       ``ABORTED`` records held until accepted.
     - ``reset_fab``
     - passes, bench at 41cfc79
   * - 8
     - With ``u_prob_hi`` R0 over ``u_prob_lo``, about 190 nets per engine share
       a 45 µm channel whose ends touch the next macro, with no way out.
     - high
     - ``u_prob_hi`` MX faces the band, ``u_prob_lo`` MX faces a 60 µm channel,
       and outlets open at both ends of every pair (100 µm since run route8).
     - global route of the macro floorplan
     - passes, no overflow in either global-route pass of runs route8 and
       full5
   * - 9
     - Engine 3 finishes column *c* just after its write phase. Wait, write,
       read and transport take 7 cycles to engine 0, more than the 6 allowed.
     - high
     - Each context also goes straight to its consumer on a forward register
       path, and the ring keeps the backlog.
     - handoff 6-cycle bound assertion, ``workload``, ``parts``
     - passes, bench at 41cfc79
   * - 10
     - Port registers stand near x ≈ 100 µm, the south pin gap and the east
       edge. A trunk loaded from the west spreads their clocks by 0.8 to
       1.8 ns, against a 300 ps window.
     - high
     - An unloaded trunk runs to the centre and splits into equal arms with
       matched taps, about 2 ns of insertion.
     - clock tree latency report at slow and fast, sign-off port skew
     - passes, run full5 (port registers within 0.175 ns of the mean)
   * - 11
     - The SRAM inputs need about 1.0 ns of hold at slow and 0.4 ns at fast,
       and a register beside the macro launches in about 0.3 ns. Some 700 pins
       miss hold at both corners.
     - medium
     - About 1,500 delay cells are budgeted in area and channel space, and hold
       is repaired at both corners with margin.
     - hold at the SRAM pins after placement and after the tree
     - passes, run full5 (hold +0.083 ns at fast)
   * - 12
     - A 3,960 × 990 µm core with a 10 µm margin gives a 3.94:1 die.
     - low
     - The die is 4:1 and the core is derived inside it.
     - floorplan check of the die ratio
     - passes, floorplan check of run place1
   * - 13
     - A credit taken at every beat leaves ``dma_req`` high during the 16th beat
       of a burst, so the DMA starts a back-to-back burst that overruns the
       ring.
     - high
     - The first beat takes 16 credits and ``tlast`` returns the unused ones.
     - ``dma``, ring overflow assertion, proof ``ring_full``
     - passes, bench at 41cfc79; proved in run ring1
   * - 14
     - After a reset in the middle of a configuration packet, its later beats
       cannot be told from a beat 0, so a wrong configuration is taken.
     - high
     - Every configuration beat carries its index in [63:60], and only index 0
       starts a configuration.
     - ``reset_clk``, ``reset_fab``
     - passes, bench at 41cfc79
   * - 15
     - An inter frame accepted after a reset decodes from probabilities that
       the lost frames had partly updated.
     - high
     - The input discards until a configuration with the key-frame flag set.
     - ``reset_clk``, ``reset_fab``, ``reset_both``
     - passes, bench at 41cfc79
   * - 16
     - Resets that cross between the domains had no minimum length and no rule
       for how they are applied, so a short pulse could clear one side only.
     - medium
     - Each reset crosses through a two-flop synchronizer, is applied
       synchronously in the other domain, and is held for at least 16 cycles of
       the slower clock.
     - ``reset_both``, ``reset_clk``, ``reset_fab``
     - passes, bench at 41cfc79
   * - 17
     - The plan said that every bank of two or more bits gets a gate, but the
       stream FIFO's 552 words, the frame configuration (235 bits), the stream
       input's configuration (235), the staging pointers and every ``fab_clk``
       register keep their multiplexers, about 5 mW that the census says would
       pay.
     - low
     - The specification (Clock gating) names the banks that keep their
       multiplexers. They are left so, since the power goal is met.
     - census after gating, run gating1
     - open, listed
   * - 18
     - Branch padding ends after its fourth round with branches still early
       (``clk_tap_7`` 0.12 ns, the earliest narrow gate 0.22 ns) and leaves the
       narrow gates' late tail (up to 3.66 ns against a target of 3.22 ns), which
       sets the 0.5 ns skew.
     - low
     - Release 1.2 moves each narrow gate to its registers' centre, hangs wide
       banks on early trunk buffers, builds the gates' tree last and pads to
       half a stage. The skew fell from 0.68 to 0.30 ns.
     - runs skew1 and base12, sign-off ``clocks``
     - closed in release 1.2
   * - 19
     - The plan put 100 to 300 narrow gates in each eighth of the length; the
       build hangs none to 291, most in the east half.
     - low
     - The specification was corrected.
     - clock tree log
     - closed
   * - 20
     - The plan cited a run record of the gated clock tree that did not exist.
     - low
     - Run record gating1 holds the figures.
     - ``runs/gating1.rst``
     - closed
   * - 21
     - The spare grid leaves points of the south row east of the engines up to
       about 180 µm from a cluster, against the stated 146 µm.
     - medium
     - The specification gives 146 µm as the farthest placed register, not as a
       bound over free space, and the spare stage fails on any register beyond
       150 µm.
     - spare stage and ``make spare-report`` in run base12
     - closed
   * - 22
     - A spare register hung on a leaf net below a clock gate loads only when
       that gate's enable is high, and its load moves the arrival of the net's
       other sinks.
     - medium
     - The specification asks for an ungated leaf net, or a gate with the new
       register's own enable, and for timing at every sink of that net.
     - procedure for a later ECO
     - closed
   * - 23
     - A spare register put to use would stay off the chains, and the scan
       checks leave spares out.
     - low
     - The specification has the ECO put it on a chain, and the floorplan check
       fails a spare register whose scan pins are not tied.
     - ``make outline``
     - closed
   * - 24
     - Each cluster's low tie drives 29 pins.
     - low
     - Sign-off's electrical check, which judges fanout, passes it.
     - run base12, ``electrical``
     - closed
   * - 25
     - The spare register's type was not named against the design's registers.
     - low
     - The specification names ``sg13g2_sdfrbpq_1``, which 9,673 of the 9,767
       registers use.
     - specification
     - closed
   * - 26
     - Taking five spare clusters out in the second revision removes cells from
       a netlist that must stay the same apart from buffering and sizing.
     - medium
     - The spares carry no function and lie outside the frozen netlist. The
       second revision's frozen logic check against the first passes with them
       taken out.
     - run base12, ``frozen`` of ``edec_rev2``
     - closed
   * - 27
     - A change that alters only a clock gate's enable would leave the data
       cones equal, so a comparison of those alone finds nothing.
     - medium
     - The cone comparison follows each register's clock to its gate and
       compares the gate's enable cone too. The counter of release 1.2 has no
       gate.
     - ``make frame-count-cones``
     - closed
   * - 28
     - The count of a frame whose abort comes in the cycle of the close request
       was not defined.
     - medium
     - The interface specification states that a reset up to and including
       that cycle aborts the frame, and a later one lets it finish.
     - ``reset_fab`` (held-beat sweep on both outputs, with the status follow
       check)
     - closed
   * - 29
     - Firmware that reads ``status_frames`` as ``status_busy`` falls could see
       the old count.
     - medium
     - The interface specification states that the count changes one cycle
       before ``status_busy`` falls. A new bench check fails a run where the
       count is not final when ``status_busy`` falls.
     - every bench run (it failed all twelve on a copy that counts two cycles
       late)
     - closed
   * - 30
     - Whether the close waits for ``hdr_last`` was not stated.
     - low
     - The interface specification states that the close request waits for the
       header output's last record to be accepted.
     - ``backpressure``
     - closed
   * - 31
     - The classes of clock gates and where each hangs on the trunk were not
       defined.
     - medium
     - The specification defines narrow (inferred, 2 to 6 registers) and wide
       (partition slots, 44 registers) gates and the trunk buffers of each.
     - clock tree log
     - closed
   * - 32
     - Gates later than the padding target are never padded, and the plan still
       gave 2 ns of insertion against 3 ns built.
     - low
     - The specification states the padding target, its corner and that the
       skew is a result of the build, which sign-off's clock and hold checks
       bound, and gives 3 ns.
     - sign-off ``clocks`` and ``slack``
     - closed
   * - 33
     - With the merge's output bank ungated, the plan still named
       ``m_axis_tready`` among the inputs that feed gate enables, and gave area
       as the reason.
     - low
     - The specification names the 18 gates fed from ``hdr_ready`` and gives
       power as the reason.
     - specification
     - closed
   * - 34
     - With frames back to back, the configuration of frame *N* + 1 is taken
       one cycle after frame *N* closes, so a plan that cleared
       ``status_error`` at each take wiped frame *N*'s error two cycles after
       ``status_frames`` counted it. Firmware that reads at frame boundaries
       never saw it, and a key frame's take erased a configuration error.
     - high
     - Firmware orders the clear after it has read the flag: a reset of
       ``fab_rst_n`` alone clears it, which already aborts the frame and
       keeps ``status_frames``.
     - ``reset_fab`` (an error, then four frames back to back with the flag
       held, then the fabric reset), ``reset_both`` (each protocol error
       cleared by the fabric reset)
     - closed
   * - 35
     - The input runs up to three bursts a ring and one configuration ahead of
       decoding, and a fabric error crosses in three stages, faster than a
       configuration reaches its take. A clear at the take erased errors of
       input sent after the configuration.
     - high
     - The fabric reset clears the input side, returns the error toggle to
       zero and masks ``stream_error`` while it lasts, so it comes before, in
       stream order, every error of input sent after it. The interface
       specification (Error recovery) gives the boundary cycle by cycle.
     - ``reset_fab`` (a burst of 17 beats, the first after the reset, must be
       seen to set the flag), ``reset_both`` (a reserved ``s_axis_tdest`` 0.5
       to 5.5 ``fab_clk`` cycles before the reset, and the aborted frame's
       decode error, never show after the clear)
     - closed
   * - 36
     - The ECO stage could not apply a patch that takes a spare: a spare's
       output has no net, the stage connected pins only to existing nets, a
       new net would break the check that holds other wires, the freed tie net
       had no timed path, and the timed endpoints were fixed to
       ``status_frames``.
     - high
     - The stage (``eco/apply.tcl``) creates nets, checks the lines in order
       so that no pin changes net without a line, routes the new nets and the
       freed tie nets as changed nets while every other net stays held, times
       each changed net and the changed registers at slow and fast, and the
       patch is derived for each revision.
     - ``make error-clear`` on both revisions, ``make
       error-clear-patch-demo``
     - closed
   * - 37
     - The release 1.2 testbench requires the flag to survive a reset of
       ``fab_rst_n`` alone, so ``reset_both`` stops on the new RTL with
       "status_error cleared by fab_rst_n alone", and no check covered the
       new behaviour.
     - high
     - The testbench patch of release 1.3 turns that check round and adds the
       checks of findings 34 and 35, the error in the cycle the reset is first
       seen and ``rst_n`` inside the fabric reset.
     - ``reset_both``, ``reset_fab``, and ``make error-clear-bench-demo``, in
       which each new check fails on the release 1.2 RTL or on a mutant
     - closed
   * - 38
     - A partition count decoded in cycle *S* shows on ``hdr_error`` in cycle
       *S* + 1, so "no error from the abort on" was one cycle off.
     - low
     - The interface specification says that the header decoder reports no
       error after cycle *S* + 1, and names the partition count check as the
       one decode error. The flag is masked until cycle *E* − 1.
     - ``reset_both`` (the reset swept from 6 cycles before to 2 after the
       decode error)
     - closed
   * - 39
     - An error accepted up to about 20 ns before a second fabric reset never
       sets the flag, against "an error in input accepted after the reset
       always sets the flag".
     - low
     - The interface specification counts such an error as input before the
       later reset, which drops it.
     - interface specification
     - closed
   * - 40
     - A synchronizer releases on the third edge when the pin changes close to
       an edge, against "two edges after the pin rises".
     - low
     - The interface specification says two or three edges, in Resets and in
       Error recovery.
     - interface specification
     - closed
   * - 41
     - The recovery sequence let the DMA stop at any beat. A beat on offer stays
       on offer, and after the reset it starts a packet, so a DMA stopped inside
       a packet lost the configuration of its restart without an error. In
       discard mode a reserved ``s_axis_tdest`` sets no error, against "always
       sets the flag".
     - medium
     - The DMA stops after a beat with ``s_axis_tlast``, and errors count from
       the key frame's configuration that ends discard mode.
     - ``reset_fab`` (the DMA stopped on a burst's last beat before the reset)
     - closed
   * - 42
     - The derivative's first outline, 3,688 × 922 µm, is 3,400,336 µm², over
       the die goal of 3,400,000 µm², and on the row grid 238 rows give
       3,402,697 µm². With the fenced channels counted as free area the
       density was given as 59%, where about 1.07 mm² of cells stand in about
       1.70 mm², 63%.
     - medium
     - The core has 237 rows, a die of 3,674.16 × 918.54 µm (3,374,863 µm²),
       a band of about 373 µm and a placement density derived from the free
       rows.
     - the floorplan check of ``edec_compact`` (rows, die, core, utilization),
       the global route's congestion summary and map before detailed routing
       (runs compact1 and compact2)
     - closed
   * - 43
     - Power and cell area were to be locked at release 1.3's own figures,
       40.7 mW and 1,110,674 µm², 0.05 mW and 974 µm² above the first
       revision. A new placement, tree, repair and spare grid moves both by
       more: release 1.0's revisions of one netlist differed by 3,607 µm², and
       two tree choices in one run by 0.24 mW.
     - medium
     - The locked goals are 41.4 mW (release 1.3's power and 2%) and
       1,132,900 µm² (release 1.0's cell area and 2%), spares counted.
     - the goals of ``signoff/edec_compact.toml``, and the power by class and
       cell area by kind against the first revision (run compact2)
     - closed
   * - 44
     - The statement asks for a 4:1 outline at 50% starting utilization, and
       the derivative's die is at 65%.
     - none (answered)
     - The statement's outline binds the two revisions that it asks for, which
       stay at 50% and build byte-identical. The derivative is a configuration
       of its own for a smaller slot, with its own locked limits, and keeps
       every other target.
     - ``edec`` and ``edec_rev2`` final layouts byte-identical to release
       1.3's in the end-to-end run of release 1.4
     - closed
   * - 45
     - At the first revision's spare pitch of 200 µm the derivative's
       registers lie up to 187 µm from a cluster: the grid point in engine 3's
       east outlet is dropped, and a single grid row through the open south
       row east of the engines leaves its corners out of reach (172 µm).
     - low
     - The derivative's pitch is 180 µm, a free grid point in a macro row
       splits into two at the quarters of the row's height, and each gap
       between the north row's macros gets two points of its own, since the
       second layout placed registers in the 119 µm gap east of
       ``u_handoff`` up to 173 µm from a cluster. Every register then lies
       within 138.4 µm of a cluster, with 2.2% of the cells as spares.
     - the spare stage and the spare report of ``edec_compact`` (runs
       compact1 and compact2)
     - closed
   * - 46
     - The handoff ring moves across the band from the engines, up to
       1,856 µm from the middle of engine 0's pins, so its write and read
       paths could lose the slack that they had beside the engines.
     - low
     - None needed. The paths from the engines into the ring keep 2.18 ns of
       setup slack at the slow corner, and those out of it 2.36 ns, against
       2.86 and 2.47 ns in the first revision, with hold at the fast corner
       0.144 ns or more.
     - the handoff report of both layouts (``make handoff-report``, run
       compact2)
     - closed
   * - 47
     - Moving the probability select out of the first cycle leaves the worst
       loop path failing: the first revision's worst loop path ran in the
       second cycle, from ``u_bool.split[1]`` to ``u_window.remaining[20]``,
       with a 0.60 ns hold cell on it for a short path from
       ``u_frame_ctrl.frame_cfg`` on another tap. With 0.318 ns of setup a
       cycle has 7.14 ns, and the path misses by about 0.10 ns.
     - high
     - Both cycles are budgeted at 7.14 ns less skew. The second cycle
       computes both outcomes with their own normalizing shifts beside the
       compare, and each engine keeps its own copy of the configuration that it
       reads, on its loop's tap.
     - each loop cycle's worst slack and the delay cells on loop endpoints
       before and after, and sign-off's setup at 7.692 ns (runs budget1 and
       fast6)
     - closed
   * - 48
     - The moved select adds a third idle cycle between tokens: a probability
       register loaded only in a second cycle is ready one edge after the
       capture register at a token's first bool, so an engine needs about
       1,500 cycles a macroblock instead of 1,350, and the ports change.
     - high
     - The multiply reads a three-way select of the probability register and
       bytes 0 and 1 of the captured word, chosen by the first-bool flag and
       the token's start node.
     - the port trace of every bench run against release 1.3's RTL
       (``make port-trace-fast``), 337 cycles a macroblock on the workload,
       and the assertion on the idle cycles between tokens with its failing
       demonstration (``make speed-grade-idle-demo``)
     - closed
   * - 49
     - Crossings were to keep bounds in ``fab_clk`` periods. Two pops of the
       Gray read pointer 7.692 ns apart, with bit 0 on a 9.5 ns path and bit 1
       on a 0.3 ns one, let a ``fab_clk`` edge sample pointer 3 instead of 2,
       and the write side overwrites an unread beat.
     - medium
     - Every crossing is bounded by one period of its launching clock,
       7.692 ns from ``clk`` and 10 ns from ``fab_clk``, in the speed grade's
       constraints and its hand-off constraints.
     - the constraints as sign-off reads them (7.692 ns on the read pointer,
       the freed-beat counts, the ``clk`` reset level and ``rst_n``, 10 ns on
       the others) and sign-off's crossings check (run fast6)
     - closed
   * - 50
     - A locked setup uncertainty of 0.231 ns is above the SDC's
       0.03 × 7.692 = 0.23076 ns and fails sign-off's constraints check.
     - low
     - The lock holds 0.2307 ns, 3% rounded down.
     - sign-off's constraints check (run fast6)
     - closed
   * - 51
     - Engine fences over the whole band keep every other unit out, since a
       fence holds only its members. With the engines' registers fenced
       (synthesis names no other cell by its unit), global placement ended at
       5.11 m of wire against 2.74 m without fences, and the spare stage found
       1,567 registers over 150 µm from a cluster, the farthest 306 µm.
     - high
     - A fence rises from the pair only as high as the engine's cells fill at
       the placement density with 15% to spare, and a cell joins an engine
       when every labelled cell on its nets of at most 16 pins belongs to it:
       3.48 m of wire, every register within 150 µm of a cluster.
     - the global placement and spare stage of run fast0
     - closed
   * - 52
     - Moving late gates earlier in every padding round chases the pads' own
       overshoot: 47, 151 and 129 gates moved in three rounds, 880 pads, and
       1,139,028 µm² of cells at global routing, within 2,700 µm² of the goal
       before the RTL changes.
     - medium
     - Late gates move once, as the trees are built, and only when over
       0.15 ns late: 21 gates moved, 581 pads, 1,120,860 µm².
     - the clock tree stage of run fast0
     - closed
   * - 53
     - The buffers that take the late gates drive every moved gate of their
       tap: sign-off's fanout check read 64 loads on ``clk_late2_3`` against
       the limit of 8.
     - medium
     - A late gates' buffer takes as many gates as the fanout limit, and the
       next one starts beside it.
     - sign-off's electrical check (runs fast1, fast2 and fast6)
     - closed
   * - 54
     - In a session with both corners, the global-route estimate with the slow
       corner's wire values set for that corner alone read a path in the band
       0.24 ns faster than with them set for every corner, so the flow's repair
       can stop short of what sign-off reads.
     - medium
     - The values without a corner are the slow corner's, and each corner gets
       its own too. The run record compares the flow's and sign-off's slack on
       the worst 20 endpoints of the final layout.
     - the comparison of run fast6
     - closed
   * - 55
     - The locked bench does not catch a third idle cycle between tokens: with
       one more idle cycle and the assertion off, every run passes and the
       workload prints 373 cycles a macroblock.
     - medium
     - The assertion on the idle cycles between tokens is in the RTL, and the
       port trace compares every bench run against release 1.3 cycle for
       cycle. The bench itself is locked and stays as it is.
     - ``make speed-grade-idle-demo`` and ``make port-trace-demo``
     - closed
   * - 56
     - ``abort`` still reaches the loop registers from frame control on
       another tap, and ``frame_cfg_load`` with the 66 configuration bits runs
       to all four engines in one cycle.
     - low
     - None in the RTL. Both are timed paths of one cycle: the paths out of
       frame control keep +0.895 ns of setup at the slow corner in the final
       layout.
     - the slack by path group of run fast6, and sign-off's setup and hold
     - closed
   * - 57
     - The workload drew 43.28 mW against the goal of 43.0 mW. The four
       engines' copies of the configuration, 264 bits that load once a frame,
       drew 1.45 mW ungated, because synthesis gives no gate to a bank whose
       load enable comes from frame control.
     - high
     - Each copy takes its clock from a gate on its load.
     - sign-off's power and goals (runs fast3 and fast6)
     - closed
   * - 58
     - The read requests from the engines' windows to the staging arbiter run
       up to 2 mm across the band. One read +0.03 ns on the global routes and
       −0.40 ns once routed in detail, so a layout can pass global routing and
       miss setup.
     - medium
     - A stage after detailed routing repairs setup and hold on the routed
       layout's own scaled extraction and routes the changed nets again.
     - the flow's slack before and after the stage, and sign-off's setup (run
       fast6)
     - closed
   * - 59
     - The hand-off views read the released functional constraints by name, so
       the speed grade's first Liberty models, hand-off SDC and reports were
       timed at 8.169 ns.
     - medium
     - The views take the configuration's own functional constraints.
     - the views' SDC of each mode and corner at 7.692 ns, and the view
       checks (``make views-fast``)
     - closed
   * - 60
     - Stalled staging writes drop ``s_axis_tready`` inside a burst: with
       reads first, five grants in a row stop the FIFO's pops for 40.8 ns
       while 4.1 more beats arrive. A beat counts against the eight entries
       for about 44 ns of synchronizer round trip, so the FIFO fills and the
       locked testbench fails the run.
     - high
     - The ring write takes the single port in every cycle in which the FIFO
       offers a beat, as release 1.3's write port does, and reads take the
       cycles left in round-robin order, one outstanding each.
     - every run of the locked testbench on the patched RTL (12 of 12,
       ``make single-port-bench``), the assertions on each grant's wait, on
       reads in a ring write cycle and on the ring write's port cycle, each
       seen failing on a mutant of the changed staging logic (``make
       single-port-demos``), and 337 cycles a macroblock on the workload
       before and after
     - closed
   * - 61
     - An eight-cycle handoff wheel breaks the 6-cycle bound for contexts
       already in the ring: with *P* = 4 and engine 0 two columns ahead, a
       context written in one slot and asked for later waits up to 11 cycles
       for the next read slot. With one or two partitions every above-row
       context takes this path.
     - medium
     - The four-cycle wheel stays. Phase *e* belongs to consumer *e* and its
       producer: the consumer's read if it asks, otherwise the producer's
       write. The assertion covers every context from either source.
     - the handoff assertion in every bench and directed run, with 1, 2, 4
       and 8 partitions and runs of skipped macroblocks (``make
       single-port-directed``), and its failing demonstration on the
       producer's write taking the turn before its consumer's read (``make
       single-port-handoff-demo``)
     - closed
   * - 62
     - A north-row macro over the header decoder's corner: with
       ``u_ctx_above`` at the east end of a full-length row, the header
       decoder's open area falls from about 0.487 to 0.352 mm², where
       compact2's and fast6's fullest routing cells lay.
     - medium
     - The north row ends at engine 3's east edge, and the whole core height
       east of it is left to the header decoder's logic.
     - the congestion map, worst paths by group and layout picture of each
       attempt at global routing, against compact2's and fast6's (runs sp1
       to sp3)
     - closed
   * - 63
     - The cell-area goal's stated derivation: compact2's 1,108,393 µm² and
       2% is 1,130,561 µm², not the locked 1,132,900 µm².
     - low
     - None needed. The goal is the compact derivative's, kept, about 2%
       above compact2's area.
     - sign-off's goals
     - closed
   * - 64
     - The plan keeps up to two forwarded contexts at each consumer until the
       ring holds them. A producer holds its offer until the ring takes it
       and stalls its next macroblock meanwhile, so only one context a
       producer can be pending, and the forward path's register already
       shows it to the consumer in every cycle until the write.
     - low
     - No store is added. The handoff assertion counts from the first cycle
       in which the context is offered or written.
     - the handoff assertion in every bench and directed run, whose longest
       wait is 6 cycles
     - closed
   * - 65
     - A free staging cycle comes about every six cycles only in steady
       streaming. After a backlog in the FIFO, for example behind a held
       configuration packet, the pops run back to back for up to 49 cycles
       (the eight entries and the beats that arrive meanwhile), so five
       readers are not always served within about 30 cycles.
     - low
     - None in the RTL, since a longer wait costs throughput only. The
       assertion bounds each wait at 250 cycles, five free cycles after runs
       of at most 49 writes.
     - the grant-wait assertion in every run, and the longest wait printed
       by the bench and directed runs (14 cycles in the locked bench, 22 in
       the full-rate streaming run)
     - closed

The bench rows pass in all twelve bench runs under the sign-off command, with
the two assertions in force. The trial global route of run place1 ended without
overflow, its tightest spot at 118% in the outlet between engines 2 and 3. In the
first whole sign-off run, full1, the eight taps of the clock trunk lay within
53 ps of each other at the slow corner and 21 ps at the fast one, sign-off's
window on the port registers passed, and hold passed at every corner with the
SRAM inputs included.
