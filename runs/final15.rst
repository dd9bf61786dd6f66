Run final15: release 1.5's checkout, built and signed off end to end
====================================================================

This run was ``make signoff`` on a clean clone of commit e17088b, the checkout of release 1.5,
with a copy of the specification's limits beside it. It built both revisions' bases, release 1.2's
and release 1.3's layouts, the compact derivative and the speed grade in 9 minutes,
signed off the four configurations two at a time (``edec`` and ``edec_rev2`` side by side, then
``edec_compact`` and ``edec_fast``), ran the own checks of both release 1.3 layouts, the four mask
comparisons and both derivatives' own checks, and exited 0 after 144 minutes.

Every final DEF is byte-identical to the run that signed it off:

============================================  ==================================  ==========
Layout                                        final DEF, MD5                      equal to
============================================  ==================================  ==========
``build/flow/final.def``                      b9badc4fa3b10a81cd293de2d0f3d617    eco13
``build/rev2/flow/final.def``                 e2bc572ca533a9c58f3f28680b6b8a29    eco13
``build/error_clear/edec/final.def``          54ef0fa63ab6c04bf98339bbf69e99ed    eco13
``build/error_clear/edec_rev2/final.def``     933b53044cbfd34c0caf9eb8c3cfbd2d    eco13
``build/compact/flow/final.def``              1a19e83801ccd0b683f654836283874b    compact2
``build/fast/flow/final.def``                 57ec3fcfee10e12fd649ec1e50295d60    fast6
============================================  ==================================  ==========

The released stages and settings therefore still build ``edec``, ``edec_rev2`` and
``edec_compact`` exactly as releases 1.3 and 1.4 did. All four sign-offs passed, their record
checks included, since the run compared the figures with those that runs eco13, compact2 and fast6
had written to ``runs/signoff.csv``::

  SIGNOFF PASS edec: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS edec_rev2: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS edec_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS edec_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

The recorded figures of all four equal those in ``runs/signoff.csv``, and of the 87 figures in each
derivative's report, all but one equal those of compact2 and fast6 exactly; only the bench's
simulation time differs. The figures of the README's 1.4 and 1.5 columns are therefore this run's
as well. The checkout was unchanged at the end, since the pin files were written again equal to the
committed ones.

The own checks passed: for both release 1.3 layouts and the compact derivative as in final14, and
for the speed grade the outline, the scan shift through the eight chains, the clock report at both
corners, the spare report, the four-state reset check on its netlist, the power breakdown, the
handoff report, the cell area by kind, the slack by path group on its own extraction at both
corners, the port trace against release 1.3 over all twelve bench runs, the flow against
sign-off on the worst 20 endpoints, and the pin comparison against ``edec_compact`` with 0 moved
pins on every edge.
