Run release15: release sign-off of the speed grade
==================================================

This run was ``signoff run signoff/edec_fast.toml --release`` in run fast6's checkout, at commit
e2a58e1 with the figures that fast6 had just written to ``runs/signoff.csv`` (committed next in
85569d4), on fast6's layout. No file that the layout is built from changed after eaf0e1d; the commits in
between changed the views' constraints, the pin comparison, the group report and documents. It
passed, with every recorded figure within 2%::

  PASS  record       16 of 16 items passed, 0 s
  figures: bench_cycles_per_mb=337 synth_cells=40575 die_area_um2=3.3749e+06 ...
    power_mw=40.927 period_ns=7.692 setup_slack_ns=0.11191 hold_slack_ns=0.082323 ...
  SIGNOFF PASS edec_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run leaves out the DRC deck's extra rules and the density check, as its notes say::

  note: the kit's extra rules were not run: this is a release of over 10,000 cells
  note: density was not checked

Run fast6's whole sign-off ran those rules on the same GDS and passed.

``make views-fast`` at commit d0971f4 (run views15) made the speed grade's hand-off views from
fast6's layout, with every view check passed: a LEF of 3,674.16 × 918.54 µm with 248 pins,
Liberty models at slow, typical and fast with 246 pins, the netlists, the SPEF of each corner,
the SDC of each mode and corner at 7.692 ns, the timing reports and the pin file. The views' own
timing reads +0.112 ns of setup at the slow corner and +0.082 ns of hold at the fast one, as
sign-off read. An earlier run of the views, before d0971f4, timed the models at 8.169 ns, because
the views read the released functional constraints by name (design review, row 59); its files were
removed and made again.
