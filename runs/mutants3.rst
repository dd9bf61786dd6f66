Run mutants3: the survivors of both draws taken up again
=======================================================

Run record mutants2 left seven survivors of the two draws resting on a reading of the RTL, and
three in the control group that were not studied. Each one was taken up again on commit c39a6c1,
without changing the RTL or the draw. Two were killed, one by a bench change and one by the
bench in four states. Three were proved by formal checks to change no output. One, the ring-full
compare, still has no proof. One changes only an output value that the interface leaves undefined,
and three change only timing.

Bench changes
-------------

The interface now settles the order after an aborted frame: the next record on ``m_axis`` after
``ABORTED`` is the next frame's first record of macroblock (0, 0), or that frame's own
``ABORTED``, and no engine record of the aborted frame reaches the port. The bench checks this in
the reset runs (47 checks in ``reset_fab`` and 4 in ``reset_both``), and ``+inject=abort_order``
fails it::

  check failed: m_axis record 0000c0000000ffff is the first after ABORTED, not one of macroblock (0, 1) of the next frame

The flag queue survivor of the control group (default 90) writes bit 4 of slot 1's read key on
every read. When engine 1 has read columns 32 to 47 and an engine behind it reads columns 16 to 31,
the write guard lets the header decoder write row 5's flags over row 1's before engine 1 has read
them. Nothing made the header decoder run four rows ahead, so the guard never bound. The ``sizes``
run now adds case ``ahead`` (two 40x10 frames, four partitions, a new segment map in each) and holds
``m_axis_tready`` low from the first record until the header output has been idle for 1,000 cycles.
The mutant then fails at every bench seed from 1 to 12::

  check failed: frame 5 (case frame 1) row 5 record 685: got last 0 data 42a2b00000000000, expected last 0 data 02a2c00000000015

Four states
-----------

The out-of-range token probability select (default 3) reads unknown in four states, while the
sign-off's two-state simulator wraps the index onto the same 8 bits. ``make bench-four-state`` runs
all twelve bench entries in the four-state simulator (about 30 s, all pass), and
``make bench-four-state-demo`` runs ``tokens`` on a copy of the RTL with the index moved 128 bits
out of range. The copy passes in two states and fails in four::

  FAIL  tokens         token_select     bench check failed: no record for 200000 cycles with frame 0 expected

The patch changes every engine, while the draw's mutant sits in engine 1 alone.

Formal checks
-------------

``make formal-mutants`` builds a miter of each mutant against the RTL on the smallest module set
that decides it, applying the mutant on the same cell, port and bit as the sign-off's netlist
(``tb/formal/mutants/README.rst``). It takes about two minutes with four jobs::

  engine_done   Property proved. Time = 5.09 sec     (default 100, control)
  frame_start   Property proved. Time = 0.03 sec     (frame control's start guarantee)
  token_one     Property proved. Time = 38.18 sec    (seed 2 100, control)
  tree_waiting  Property proved. Time = 95.76 sec    (seed 2 29)
  frame_bool    Property proved. Time = 0.05 sec     (the frame header's first bool)
  fifo_clear    Property proved. Time = 0.02 sec     (engine records cleared by an abort)
  coef_waiting  failed assertion at step 27          (seed 2 21, expected)
  merge_take    failed assertion at step 3           (default 2, expected)

Two earlier readings were wrong. The update-pass waiting flag (seed 2, 21) toggles in every state,
not only in ``C_FLAGS``, so the pass can start one cycle late. Its records are the same and only an
exact cycle count could see it, which the interface does not give. The merge's take during an abort
(default 2) moves the round-robin pointer, and with no engine offering the output register then
loads a different engine's stale record, so ``m_axis_tdata`` differs while ``m_axis_tvalid`` is 0.
The interface leaves that value undefined, so no test may hold it.

Ring-full compare
-----------------

The ring-full survivor (default 14) has no proof yet. An unbounded proof over the stream input and
the stage control, with both clocks, both resets and every input free and the staging SRAMs cut, was
tried with abc pdr and with k-induction on z3 with strengthening assertions. The pdr run was still
open at frame 55 after 30 minutes, and the induction runs ended undecided, so nothing was proved and
no proof was committed. The bench's ``status_error`` check, which fails every run on a ring overflow
and never fired on the unmutated block, is what stands in.

(Run record ring1, later, gives the proof that followed.)

Results
-------

Both draws were run with ``--only bench,coverage,mutants`` on the new bench (commit e85aae4 for
the default draw, d9d60cd for ``--seed 2``), and the default draw again inside run full6::

  default   mutants      all: 27 of 30 caught, control: 19 of 20 caught (pass)
  --seed 2  mutants      all: 26 of 30 caught, control: 19 of 20 caught (pass)

=========================================  ==============  ==============  ==============  ==============
Figure                                     default before  default after   seed 2 before   seed 2 after
=========================================  ==============  ==============  ==============  ==============
all modules, caught of 30                  27              27              26              26
control logic, caught of 20                18              19              19              19
survivors killed by a bench run                            1 (90)                          0
survivors killed in four states only                       1 (3)                           0
survivors proved to change no output                       1 (100)                         2 (29, 100)
survivors that change a free output                        1 (2)                           0
survivors that change timing only                          0                               3 (8, 16, 21)
=========================================  ==============  ==============  ==============  ==============

The sign-off's counts move only where a bench run kills a mutant, so the four-state kill and the
proofs leave them as they were. The bench's twelve runs took 22.6 s of simulation together.

What was not checked
--------------------

The counterexamples of ``coef_waiting`` and ``merge_take`` run on module sets with free inputs.
That the whole design reaches them, that the first only delays the frame and that the second keeps
the record order rests on a reading of the RTL. The wiring between each proof and the proof of its
assumption was read from ``edec`` and ``edec_hdr_dec``, not proved. Every formal check starts from
zero with reset asserted, as the sign-off's own proofs do. The direct handoff path (seed 2, 8) and
the staging arbiter (seed 2, 16) were measured, not proved: the first moves 24 of 30 engine 3 to
engine 0 links of a 1x64 trial frame by -1 to +4 cycles, inside the 8 to 30 cycles that the data
gives, and the second lengthens the longest wait of the workload from 3 to 4 cycles with every run's
cycle count unchanged. The RTL's own 6-cycle handoff assertion catches the first, but mutants are
drawn without assertions. Gate-level simulation of the longer ``sizes`` run passed inside run full6.
