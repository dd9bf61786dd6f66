Speed grade RTL
===============

Release 1.5's speed grade ``edec_fast`` runs ``clk`` at 7.692 ns (130 MHz) instead of 8.169 ns.
Its RTL is release 1.3's with five patches to the row engines' bool loop and to the frame
configuration that the engines read. Each bool still takes two cycles and at most two idle cycles
lie between tokens, so every port behaves exactly as in release 1.3, cycle for cycle. The
testbench is release 1.3's, unchanged, and the speed grade is judged by it.

Release 1.3's sources are themselves a patched copy (``make error-clear-source``), so ``make``
applies this folder's patches to a copy of that copy, as releases 1.2 and 1.3 did. You build it
with ``make speed-grade-source``, and ``signoff run signoff/edec_fast.toml`` reads the result
through ``build/fast/design.json``.

The timing reasons of the hunks come from run budget1, which timed the compact derivative's routed
layout (run compact2) at 7.692 ns on sign-off's slow extraction with ``scripts/path_groups.tcl``:

============================  ========  =====================================================
Group                         Slack ns  Worst path
============================  ========  =====================================================
bool loop, first cycle        −0.074    ``u_engine[1].u_core.u_token.node[0]`` to
                                        ``u_engine[1].u_core.u_bool.split[7]``
bool loop, second cycle       +0.662    ``u_engine[1].u_core.u_bool.split[0]`` to a clock
                                        gate's enable
token start                   +0.328    ``u_engine[1].u_core.u_prob_lo.rd_data[13]`` to
                                        ``u_engine[1].u_core.u_bool.split[7]``
============================  ========  =====================================================

The first cycle misses through the 11-way select, which ``bool_select.patch`` moves into the
second cycle. The second cycle then takes that select beside the compare, so
``bool_outcomes.patch`` takes the pick of range and value out from before the zero count. The
first revision's worst loop path, from ``u_bool.split`` to ``u_window.remaining``, carried a hold
delay cell for a path from frame control, which ``engine_config.patch`` removes (the
specification's sections Speed grade and SRAM timing and hold).

Files
-----

==============================  =======================================================================
File                            Content
==============================  =======================================================================
``bool_select.patch``           the node's probability select moves from the split cycle into the
                                compare cycle
``bool_outcomes.patch``         both outcomes of a bool are normalized beside the compare
``engine_config.patch``         each engine keeps its own copy of the frame configuration that it
                                reads
``idle_check.patch``            the assertion on the idle cycles between tokens
``engine_config_gate.patch``    a clock gate on each engine's copy of the configuration
``idle_demo.patch``             one more idle cycle before each token, for the assertion's
                                demonstration only
``trace_demo.patch``            one cycle more before the first bool of each macroblock's first
                                token, for the port trace's demonstration only
``source.mk``                   copies ``build/error_clear/src/rtl`` and ``tb`` to ``build/fast/src``,
                                applies the first five patches in order, refusing any offset or fuzz,
                                checks the testbench against release 1.3's and writes
                                ``build/fast/design.json``, and holds the demonstration's target
==============================  =======================================================================

Each patch begins with a short text that gives the reason of each hunk, and ``patch`` skips that
text.

Steps
-----

#. ``make speed-grade-source`` makes ``build/error_clear/src`` if needed, copies its ``rtl/`` and
   ``tb/`` to ``build/fast/src`` and applies ``bool_select.patch``, ``bool_outcomes.patch``,
   ``engine_config.patch``, ``idle_check.patch`` and ``engine_config_gate.patch`` in that order.
   Each patch touches ``rtl/`` alone, and the target compares ``tb/`` with release 1.3's and stops on any difference.
#. The same target writes ``build/fast/design.json`` from ``build/error_clear/design.json``. The
   file lists point at the copy, and the ``clk`` entry's period and target are 7.692 ns. ``fab_clk``
   keeps 10.0 ns, and the bench runs are release 1.3's.
#. ``make speed-grade-idle-demo`` applies ``idle_demo.patch`` on top of the series in
   ``build/fast_idle_demo`` and runs the ``tokens`` entry of the bench on that copy with the
   four-state bench script (``scripts/bench_four_state.py``). The target passes only if that run
   fails in ``edec_engine_token.sv`` and its log names the check
   ``next_token_within_3_cycles``.
#. ``make port-trace-demo`` applies ``trace_demo.patch`` on top of the series in
   ``build/port_trace/first_token`` and compares every entry of the bench on that copy with
   release 1.3 (``scripts/port_trace.py``). The target passes only if every run of the copy passes
   the bench and the comparison fails (``scripts/README.rst``).

The patches
-----------

``bool_select.patch`` changes ``rtl/edec_engine_token.sv``. The split multiply used to wait for
the 11-way select of the node's probability from the captured SRAM word.

====  ============================================================================================
Hunk  Change and reason
====  ============================================================================================
1     The multiply reads a three-way select of the register ``prob_next`` and bytes 0 and 1 of
      the captured word, chosen by ``first_bool`` and the token's start node. A token's first bool
      follows the capture register directly, so no idle cycle is added before it.
2, 3  ``extra_last`` marks the last extra bit. While the compare runs, the second cycle selects
      the probability of the next bool for either bit: a child of the current node, the first
      extra bit's at a category leaf, the next extra bit's in extra-bits mode, or 128 before the
      sign. The decoded bit then only picks one of two values.
4, 5  ``first_bool`` is set in ``TOKEN_WAIT``, when a new token's word is captured, and cleared
      by the token's first split.
6     The mode update uses ``extra_last``.
7     ``TOKEN_DECIDE`` loads ``prob_next`` with the candidate of the decoded bit.
====  ============================================================================================

``bool_outcomes.patch`` changes ``rtl/edec_engine_bool.sv``. The first revision's worst loop path
ran in the second cycle, from ``u_bool.split`` through the compare, the pick of range and value,
the zero count of the picked range and the window's advance to ``u_window.remaining``.

====  ============================================================================================
Hunk  Change and reason
====  ============================================================================================
1     The leading-zero count becomes a function, because each outcome needs its own.
2     The outcome of a 0 (``split``, ``value``) and that of a 1 (``range - split``,
      ``value - split``) each get a zero count, a normalized range and a value window beside the
      compare. The compare then selects range, value and shift, and the shift to the window is a
      selection of two finished counts.
3     The renormalizing register loads the selected range and value.
====  ============================================================================================

``engine_config.patch`` changes ``rtl/edec.sv``, ``rtl/edec_frame_ctrl.sv`` and
``rtl/edec_row_engine.sv``. A short path from ``u_frame_ctrl.frame_cfg``, on another clock tap,
ran through the partition size into the window's load, and the hold delay cell that it needed sat
on the worst loop path.

=======  ==========================================================================================
Hunk     Change and reason
=======  ==========================================================================================
1 to 3   ``edec.sv`` gives each engine the configuration that frame control loads (``cfg``) and
         frame control's load enable, in place of ``frame_cfg``.
4, 5     ``edec_frame_ctrl.sv`` puts the load condition of ``frame_cfg`` on the output
         ``frame_cfg_load``.
6, 7     ``edec_row_engine.sv`` takes the ports ``cfg_next`` and ``cfg_load`` and keeps the fields
         that the engine reads: ``width_mb``, ``height_mb``, ``log2_parts`` and the sizes of its two
         partitions (``slot0_size`` from ``part_size[1 + ID]``, ``slot1_size`` from
         ``part_size[5 + ID]``), 66 bits. The copy loads with the same condition, value and reset as
         ``frame_cfg``, so it equals that register in every cycle, and the loop reads only
         registers of its own engine.
8 to 15  Every read of ``cfg`` in the engine, the record FIFO's width included, reads the copy.
=======  ==========================================================================================

``idle_check.patch`` adds to ``rtl/edec_engine_token.sv`` the assertion
``next_token_within_3_cycles``. After the second cycle of a token's last bool, when another token
of the macroblock follows, the decoder must be back in ``TOKEN_SPLIT`` within three cycles, unless
an abort or reset has sent it to ``TOKEN_IDLE``.

``engine_config_gate.patch`` changes ``rtl/edec_row_engine.sv`` once more. The copy loads once a
frame, and its 264 ungated bits drew 1.45 mW of the workload's 43.28 mW in run fast3, over the goal
of 43.0 mW, because synthesis gave the bank no gate for its load enable from frame control. Its one
hunk clocks the copy from an ``edec_clock_gate`` on ``cfg_load``, with the test enable on
``scan_en``, as the engine's slots are clocked. The pending configuration changes only on a
configuration beat, and none is taken while one is pending, so the value is stable at the gated
edge.

``idle_demo.patch`` adds the state ``TOKEN_HOLD`` between ``TOKEN_WAIT`` and ``TOKEN_SPLIT``, so
every token has three idle cycles before its first bool. On that copy the ``tokens`` run still
passes the bench's own checks, so the assertion is what catches the extra cycle.

``trace_demo.patch`` holds the first split of each macroblock's first token for one cycle after
``TOKEN_WAIT`` has set ``first_bool``, as a first bool that waited for the probability register
would. A macroblock's first token follows no token, so the idle-cycle assertion does not see it,
and every record keeps its content and order. Only the cycle in which records leave changes, which
the port trace finds.
