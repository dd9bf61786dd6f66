Run final13: release 1.3's checkout, built and signed off end to end
====================================================================

This run was ``make signoff`` on a clean clone of commit 4e2b6a1, the checkout of release 1.3,
with a copy of the specification's limits beside it, on an otherwise idle machine. It built both
revisions' bases, release 1.2's layouts and release 1.3's layouts in 3 minutes, signed off both
configurations side by side in 73 and 71 minutes, ran the own checks on both release 1.3 layouts
and the four mask comparisons in 14 minutes, and exited 0 after 90 minutes. The checkout was
unchanged at the end, since the pin files were written again equal to the committed ones.

Every final DEF is byte-identical to run eco13's, and so to base12's and eco12's where they
overlap:

==========================================  ==================================
Layout                                      final DEF, MD5
==========================================  ==================================
``build/flow/final.def``                    b9badc4fa3b10a81cd293de2d0f3d617
``build/rev2/flow/final.def``               e2bc572ca533a9c58f3f28680b6b8a29
``build/error_clear/edec/final.def``        54ef0fa63ab6c04bf98339bbf69e99ed
``build/error_clear/edec_rev2/final.def``   933b53044cbfd34c0caf9eb8c3cfbd2d
==========================================  ==================================

Both sign-offs passed. Without ``--record`` the record check compared the figures with the ones
that run eco13 had written to ``runs/signoff.csv``, and all passed::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS edec: 31 passed; not applicable: rebuilt, levels, faults
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS edec_rev2: 31 passed; not applicable: rebuilt, levels, faults

Of the 92 figures in each sign-off's report, 91 equal eco13's exactly, and only the bench's
simulation time differs (26.9 against 29.0 s, and 26.5 against 26.5 s). The figures of the
README's release 1.3 columns are therefore this run's as well.

The own checks passed as in eco13: the floorplan check, the spare reports (every register within
146.2 µm of a cluster), the pin comparison between the revisions and against release 1.0, and the
four mask comparisons, each with Metal2, Via1, Via2, Metal3, Via3 and Metal4 alone::

  compare-pins-release: pins/edec.pins.csv equals release 1.0's pins/edec.pins.csv, every port and macro
  compare-pins-release: pins/edec_rev2.pins.csv equals release 1.0's pins/edec_rev2.pins.csv, every port and macro
  compare_gds_layers: PASS, 6 layers differing, all of them metal or via, 134.4 s
  compare_gds_layers: PASS, 6 layers differing, all of them metal or via, 144.1 s
  compare_gds_layers: PASS, 6 layers differing, all of them metal or via, 143.1 s
  compare_gds_layers: PASS, 6 layers differing, all of them metal or via, 152.5 s

This is the first end-to-end ``make signoff`` since release 1.2 that exited 0. It also rebuilt
release 1.2's layouts byte-identical to eco12's, but it signed off release 1.3's, not release
1.2's. The release run (``--release``) was not repeated here; run release13 made it on eco13's
identical layouts.
