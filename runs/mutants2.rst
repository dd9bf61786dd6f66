Run mutants2: surviving mutants of two draws
=============================================

The mutant check passed with the default draw on commit 7652e79, but only just, and the draw with
``--seed 2`` failed. Both draws were run on that commit with
``signoff run signoff/edec.toml --only mutants``, each with its own ``--out`` folder::

  default   PASS  all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
  --seed 2  FAIL  all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

The survivors were read from ``mutants/mutants.csv`` and repeated one at a time from the
``.log.cmd`` files beside each run's log, with ``+signoff_mutant=N`` on a copy of the mutated bench.
Three of them fell to bench changes, and none of the changes touches the RTL or the draw.

Ring 4's request threshold (seed 2, number 15) moved from 32 to 36 credits at a burst's first beat,
so ``dma_req[4]`` fell for one cycle with 18 credits left. The interface specification states when
the deduction shows on ``dma_req``, but no run checked it. ``reset_both`` now follows the credit
count of rings 1 to 8 through bursts of 16, 6, 8 and 1 beats after a frame whose first partition
never comes, and checks ``dma_req[k]`` before each burst, in the cycle after its first beat and
after the last burst::

  check failed: dma_req[4] 0 in the cycle after the first beat of a burst, with 18 credits left

``+inject=credit`` starts the expected count at 48 and fails the unchanged design in the same check
(``dma_req[1] 1 in the cycle after the first beat of a burst, with 10 credits left``).

Engine 3's block type (seed 2, number 5) toggled bit 0 in every cycle. Between loads the token loop
moves in steps of two cycles, so the inversion cancels unless a token stalls for an odd number of
cycles. Output backpressure does that, but the ``backpressure`` run used only ``multi``, whose three
rows never reach engine 3. The run now also decodes ``modes`` (four engines, eight rows)::

  check failed: frame 4 (case frame 0) row 7 record 395: got last 0 data 038f60000000fffd, expected last 0 data 038f580000000001

The header reader's window (default draw, number 23) takes its stale second beat when it releases
the head in the cycle that the next beat arrives. This needs a starved first partition, and
``refresh0`` met it in 3 of 44 seeds with one pass of its three frames. ``refresh0`` now loops the
case 16 times. Shorter trickle pauses did not help (0 of 10 seeds at pauses below 60 or 120
``fab_clk`` cycles), because the reader then never waits. At pauses below 400 cycles and 12 passes,
26 of 30 seeds caught it, and seed 2 of the run catches it at 16 passes::

  check failed: frame 4 (case frame 1) header record 4: got last 0 data 80000186000dfffe, expected last 0 data 8000020000000000

After the changes (commit b7beee8), both draws were run with ``--only bench,coverage,mutants``::

  default   PASS  bench 16 of 16, coverage 3 of 3, mutants all 27 of 30, control 18 of 20
  --seed 2  PASS  bench 16 of 16, coverage 3 of 3, mutants all 26 of 30, control 19 of 20

=========================================  ==============  ==============  ==============  ==============
Figure                                     default before  default after   seed 2 before   seed 2 after
=========================================  ==============  ==============  ==============  ==============
all modules, caught of 30                  26              27              24              26
control logic, caught of 20                18              18              19              19
verdict of the mutant check                pass            pass            fail            pass
line and branch coverage (%)                               99.1 / 98.3                     99.1 / 98.3
=========================================  ==============  ==============  ==============  ==============

In bench-only runs the twelve runs took 17.0 s of wall time together with the credit count alone
(commit 0e8dec2) and 23.2 s with all three changes, of which ``refresh0`` took 6.0 s. With the two
sign-off runs side by side they came to 29.6 and 32.6 s, under the bench's 40 s.

Seven survivors remain, and none has a proof. The merge's take during an abort (default, 2) moves
only the round-robin pointer, and the first take after the abort sets it again. A probe in a
scratch copy of the RTL saw engine 0 alone offering at that take in all 53 aborts of ``reset_fab``
and ``reset_both``, and it never saw a record offered while the skid slot was free during an abort.
The order at an abort was therefore left free in the interface specification, since no run could
show a stated order at that point. The probability select of engine 1 (default, 3) reads
128 bits out of range, and the simulator wraps the index onto the same bits. The full compare of
ring 2 (default, 14) can only act on a write into a full ring. That needs more beats kept than
credits given, and the input side drops a burst that starts without a request and every beat past
16. No formal proof of that was run, because it spans both clocks, the input FIFO and the freed
counts. What stands in for it is a check over the runs: the block flags a write into a full ring
on ``status_error``, and every run fails on an unexpected ``status_error``, so the unmutated block
never met the condition in any run of either draw. The handoff's direct path from engine 3 to engine 0 (seed 2, 8) and the staging arbiter's
pointer (seed 2, 16) change only timing. The measured workload frame took 323,468 cycles with each
of them and without them. The header's update reader (seed 2, 21) inverts its waiting flag in every
cycle, and the two-cycle bool step brings it back to 1 whenever a result arrives. The tree reader
(seed 2, 29) is left waiting after an abort until the next frame's first header bool clears it,
because the shared bool decoder reports every result to every reader.

Because every bench run is repeated on the netlists, ``--only gatesim`` was also run on commit
b7beee8, with the synthesized and final netlists of an unchanged copy of the same RTL. It passed 24
of 24 in 453 s, and ``refresh0`` took 42 to 48 s on each netlist start, against about 6 s on the
RTL. The other sign-off groups and draws other than the default and seed 2 were not run. The control survivors (default 90 and 100, seed 2 100) were not studied, as both control
counts stay well above their bar of 14.
