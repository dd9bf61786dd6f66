Run release12: release sign-off of release 1.2
==============================================

``signoff run signoff/edec.toml --release`` and ``signoff run signoff/edec_rev2.toml --release``
ran side by side in run eco12's checkout at commit f71db9f (the mask fix, which changes no file
that a layout or sign-off check reads), on eco12's layouts and with the figures that eco12
recorded. Both passed in 27 minutes, every recorded figure within its 2%::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS edec: 31 passed; not applicable: rebuilt, levels, faults
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS edec_rev2: 31 passed; not applicable: rebuilt, levels, faults

The release leaves out the DRC deck's extra rules, as sign-off notes for a block of over 10,000
cells; run eco12 passed them on the same GDS files.
