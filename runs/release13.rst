Run release13: release sign-off of release 1.3
==============================================

This run was ``signoff run signoff/edec.toml --release`` and ``signoff run signoff/edec_rev2.toml
--release`` in run eco13's checkout (commit d3e0923), on eco13's layouts and with the figures that
eco13 had written to ``runs/signoff.csv``. Both passed, with every recorded figure within 2%::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS edec: 31 passed; not applicable: rebuilt, levels, faults
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS edec_rev2: 31 passed; not applicable: rebuilt, levels, faults

The release run leaves out the DRC deck's extra rules and the density check, as its notes say::

  note: the kit's extra rules were not run: this is a release of over 10,000 cells
  note: density was not checked

Run eco13's whole sign-offs ran those rules on the same GDS files and passed.

``make views-all`` in the same checkout (run views13) then made the hand-off views of both
revisions from eco13's layouts, with every view check passed. The LEF of each revision equals
release 1.2's (run views12), and the Liberty models differ from release 1.2's by at most 0.6 ps in
any value, because only four nets were routed again.
