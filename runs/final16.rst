Run final16: release 1.6's checkout, built and signed off end to end
====================================================================

This run was ``make signoff`` on a clean clone of commit 8b1ae56, the checkout of release 1.6,
with a copy of the specification's limits beside it. It built both revisions' bases, release 1.2's
and release 1.3's layouts, the compact derivative, the speed grade and the single-port derivative
in about 10 minutes, signed off the five configurations two at a time (``edec`` and ``edec_rev2``,
then ``edec_compact`` and ``edec_fast``, then ``edec_sp``), ran the own checks of both release 1.3
layouts, the four mask comparisons and the three derivatives' own checks, and exited 0 after 197
minutes.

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
``build/sp/flow/final.def``                   80a14b2181747f5844e70b7c4eaa7de1    sp4
============================================  ==================================  ==========

The released stages and settings therefore still build ``edec``, ``edec_rev2``, ``edec_compact``
and ``edec_fast`` exactly as releases 1.3 to 1.5 did. All five sign-offs passed, their record
checks included, which compared the figures with those that runs eco13, compact2, fast6 and sp4
had written to ``runs/signoff.csv``::

  SIGNOFF PASS edec: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS edec_rev2: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS edec_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS edec_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS edec_sp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures of the README's ``edec_sp`` 1.6 column are therefore this run's as well. The checkout
was unchanged at the end, since the pin files were written again equal to the committed ones.

The own checks passed: for both release 1.3 layouts, the compact derivative and the speed grade as
in final15 (the speed grade's port trace again 12 runs and 7,189,580 records equal), and for the
single-port derivative the outline, the scan shift through the eight chains, the clock report at
both corners, the spare report (every register within 142.5 µm), the four-state reset check on
its netlist, the power breakdown, the handoff report, the cell area by kind, the slack by path
group at both corners, the flow against sign-off on the worst 20 endpoints (−0.004 ns on
average), the SRAM slack report, and the pin comparison against ``edec_compact`` by edge, layer and
order.

Not run here: the single-port derivative's record comparison against release 1.3
(``make port-trace-sp``), which is not part of ``make signoff`` because it fails on the locked
bench's ``reset_both`` run (a listed miss, see the README), and its directed runs and
demonstrations, which CI runs.
