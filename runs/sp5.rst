Run sp5: the single-port derivative signed off again with the ring write check
=================================================================================

Release 1.6 counted a check on the stream FIFO's overflow among the single-port derivative's
checks, and said that each new check was seen failing on a mutant. That check could not fail. This
run replaced it, moved three demonstrations onto mutants of the logic that their change touched,
added one for a check that had none, and signed the derivative off again on the changed RTL copy.

Cause
-----

``fifo_check.patch`` asserted ``!(push && full)`` in ``edec_stream_fifo``. In ``edec_stream_fab``,
which no patch of any configuration changes, ``push`` is ``main_valid && !fifo_full``, and
``fifo_full`` is the FIFO's ``full``, so the property held in every cycle by construction. The
derivative cannot slow the FIFO's pops either, since ``edec_stream_clk`` pops without a ready from
the staging controller. The demonstration made the check fire only by deleting ``!fifo_full`` from
release 1.3's fabric side.

Reading the other checks of releases 1.5 and 1.6 the same way gave four more faults of the
demonstrations, none of the checks:

======================  ============================================  ==========================================
Check                   Mutant of the old demonstration               Why it did not show the check's worth
======================  ============================================  ==========================================
grant wait              engine 1 cut out in ``edec_stage_arbiter``    release 1.3's arbiter, unchanged
port sharing            none                                          no demonstration
handoff bound           a ring read deferred one turn                 release 1.3's read issue line, unchanged
record comparison       two records swapped in ``edec_engine_fifo``   release 1.3's engine FIFO, unchanged
speed grade port trace  one record held in ``edec_coef_merge``        release 1.3's merge, unchanged
======================  ============================================  ==========================================

The speed grade's idle-cycle demonstration was kept: its mutant adds a state after ``TOKEN_WAIT``,
whose branch the speed grade's select patch rewrote to set ``first_bool``, and the assertion fails
on it.

Fix
---

``ring_write_check.patch`` takes the place of ``fifo_check.patch`` in the series. Its assertion
``ring_write_next_cycle`` stands beside ``edec_stage_ctrl``'s port register: after every ring
write that the stage accepts (``write_ok``), the next cycle's port must carry a write at the beat's
ring address with the beat's data, as release 1.3's write port did. Each demonstration now mutates
the derivative's or the speed grade's own lines:

==============================  ==========  ==========================================  ============================
Target                          Bench run   Mutant                                      Result
==============================  ==========  ==========================================  ============================
``single-port-starve-demo``     tokens      requester 2 left out of the requests that   ``u_wait[2].grant_within_``
                                            the ring write's turn passes on             ``250_cycles`` fails
``single-port-sharing-demo``    tokens      requests held back by the previous          the port sharing assertion
                                            cycle's write (``port_we``)                 fails
``single-port-write-demo``      tokens      each ring write a cycle late from a         bench passes (errors=0);
                                            holding register, reads kept out of that    only ``ring_write_next_``
                                            cycle                                       ``cycle`` fails, 1,123 times
``single-port-handoff-demo``    modes       the producer's write takes the shared       bench passes (errors=0);
                                            turn before its consumer's read             only ``link[2].context_``
                                                                                        ``within_6_cycles`` fails
``port-trace-sp-demo``          tokens,     bit 0 inverted at staging address 60        comparison fails at m_axis
                                modes       (ring 1) in the port register               row 0; the bench fails too
``port-trace-demo``             all 12      each macroblock's first token held a        bench passes 12 of 12 with
                                            cycle after ``first_bool`` is set           no error; trace fails 12
==============================  ==========  ==========================================  ============================

The handoff mutant did not fire in the ``tokens`` run. Over ``refresh0``, ``segmap``, ``parts``,
``sizes``, ``modes``, ``backpressure`` and ``dma`` it fired in all but ``segmap``, each time with
the bench's own checks passing, so the demonstration runs ``modes``. ``make single-port-demos
port-trace-demo`` passed every target.

Figures
-------

An assertion is not synthesized. ``make sp`` from the changed patch series rebuilt the
synthesized netlist and the final DEF byte for byte:

===============================  ==================================  ====================
File                             MD5                                 equal to
===============================  ==================================  ====================
``build/sp/synth/edec.v``        29c92f9e40f567c274a8ef4ec6c943c2    the same build from
                                                                     commit ce9bc08
``build/sp/flow/final.def``      80a14b2181747f5844e70b7c4eaa7de1    sp4
===============================  ==================================  ====================

``make signoff-edec_sp`` ran on the build of commit 2450578's sources (the commits after it up to
7d1776f change demonstrations and documents only), with the record check against run sp4's figures
in ``runs/signoff.csv``. It read the changed RTL copy and the same layout::

  PASS  bench        16 of 16 items passed, 50 s
  PASS  rtl          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed, 1258 s
  PASS  mutants      2 of 2 items passed, 1304 s
  PASS  drc          3 of 3 items passed, 3256 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS edec_sp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every recorded figure equals sp4's (setup +0.35647 ns, hold +0.12704 ns, 39.294 mW, cell area
1.1164e+06 µm², 337 cycles a macroblock). The mutants were 27 of 30 over all modules and 19 of 20
in control logic, with sp4's survivors 2, 3, 14 and 100, so the assertion moved no mutant. With
the four-state simulator the new assertion held in the twelve locked runs (``make
single-port-bench``, 12 of 12, 337 cycles a macroblock on both sides) and in the five directed
runs (``make single-port-directed``, 5 of 5), with no error in any log. Local CI on a clean clone
of commit 79c98c4 with an empty HOME passed all 18 steps, the changed ``single_port_demos`` step
among them.

What was not run
----------------

``signoff run --release`` was not run again, and no hand-off view was written again, since the
netlist and layout are sp4's. The directed runs and the record comparison against release 1.3
(``make port-trace-sp``) were not run on the demonstrations' mutants. The grant-wait, port-sharing
and record-comparison mutants also fail the bench's own checks or its progress, so those three
demonstrations show that their check fires, not that it finds what the bench misses. The reports
of the derivatives (handoff report, cell area by kind, slack by path group, SRAM slack, flow
against sign-off) set no bar on their figures and were not given mutants.
