Run full6: both revisions again, with the new bench
===================================================

This run was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit d9d60cd, with a
copy of the specification's limits beside it. Since full5 the commits changed the bench (the order
check after ``ABORTED`` and case ``ahead`` in the ``sizes`` run), added the formal mutant checks and
the four-state bench, reworded RTL comments (the synthesized netlist is byte-identical) and folded
the flow's per-corner slack report into one procedure. Both final DEF files came out byte-identical
to full5's, so the layouts are the released ones. ``make signoff`` took 63 minutes, with both
sign-offs side by side and nothing else running. Both passed::

  PASS  bench        16 of 16 items passed, 26 s
  PASS  gatesim      24 of 24 items passed, 548 s
  PASS  mutants      2 of 2 items passed, 720 s
  PASS  drc          3 of 3 items passed, 3448 s
  SIGNOFF PASS edec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  PASS  frozen       5 of 5 items passed, 374 s
  PASS  drc          3 of 3 items passed, 3287 s
  SIGNOFF PASS edec_rev2: 30 passed; not applicable: rebuilt, levels, faults, record

The recorded figures equal full5's, so ``runs/signoff.csv`` did not change. The own checks passed on
both layouts (four-state reset, scan shift through the eight chains with 19,662 bits, the clock
report at both corners, the outline check), and the pin comparison gave::

  compare_pins: north   80 pins, 0 moved or changed
  compare_pins: south   67 pins, 0 moved or changed
  compare_pins: west    32 pins, 0 moved or changed
  compare_pins: east    67 pins, 67 moved with the edge, 0 not
  compare_pins: macros 13 in the first revision, 13 in the second, 0 moved or changed

==========================  ==============  ==============  ==============  ==============
Figure                      edec full5      edec full6      rev2 full5      rev2 full6
==========================  ==============  ==============  ==============  ==============
setup slack, slow (ns)      +0.333          +0.333          +0.375          +0.375
hold slack, fast (ns)       +0.083          +0.083          +0.099          +0.099
power, workload (mW)        63.8            63.8            63.8            63.8
mutants, default draw       27 of 30        27 of 30        27 of 30        27 of 30
mutants, control            18 of 20        19 of 20        18 of 20        19 of 20
==========================  ==============  ==============  ==============  ==============

The default draw's all-module count was already 27 at full5. The control count rose because the
``ahead`` case kills the flag-queue survivor (run record mutants3). The release run
(``--release``) was not repeated on this commit, since the layouts and views are those of release
1.0.
