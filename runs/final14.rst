Run final14: release 1.4's checkout, built and signed off end to end
====================================================================

This run was ``make signoff`` on a clean clone of commit f407491, the checkout of release 1.4,
with a copy of the specification's limits beside it. It built both revisions' bases, release 1.2's
and release 1.3's layouts and the compact derivative in 7 minutes, signed off the three
configurations two at a time (``edec`` and ``edec_rev2`` side by side, then ``edec_compact``), ran
the own checks of both release 1.3 layouts, the four mask comparisons and the derivative's own
checks, and exited 0 after 130 minutes. The checkout was unchanged at the end, since the pin files
were written again equal to the committed ones.

Every final DEF is byte-identical to the run that signed it off:

============================================  ==================================  ==========
Layout                                        final DEF, MD5                      equal to
============================================  ==================================  ==========
``build/flow/final.def``                      b9badc4fa3b10a81cd293de2d0f3d617    eco13
``build/rev2/flow/final.def``                 e2bc572ca533a9c58f3f28680b6b8a29    eco13
``build/error_clear/edec/final.def``          54ef0fa63ab6c04bf98339bbf69e99ed    eco13
``build/error_clear/edec_rev2/final.def``     933b53044cbfd34c0caf9eb8c3cfbd2d    eco13
``build/compact/flow/final.def``              1a19e83801ccd0b683f654836283874b    compact2
============================================  ==================================  ==========

The released stages and settings therefore still build ``edec`` and ``edec_rev2`` exactly as
release 1.3 did. All three sign-offs passed, their record checks included, since the run compared
the figures with those that runs eco13 and compact2 had written to ``runs/signoff.csv``::

  SIGNOFF PASS edec: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS edec_rev2: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS edec_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Of the figures in each sign-off's report (92, 92 and 87), all but one equal those of eco13 and
compact2 exactly; only the bench's simulation time differs. The figures of the README's release
1.3 and 1.4 columns are therefore this run's as well.

The own checks passed as in eco13 and compact2: the floorplan check of every final layout, the
scan shift through the eight chains, the clock report at both corners, the four-state reset check,
the power breakdown, the spare reports (146.2 µm in both revisions, 138.4 µm in the derivative),
the handoff report and the cell area of the derivative, the pin comparison between the revisions
and against release 1.0, and the four mask comparisons, each with Metal2, Via1, Via2, Metal3, Via3
and Metal4 alone. The largest resident set of the run was 9.3 GB for one process.
