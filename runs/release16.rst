Run release16: release sign-off of the single-port derivative
=============================================================

This run was ``signoff run signoff/edec_sp.toml --release`` at commit 1c5ba7d, which holds the
figures that run sp4 wrote to ``runs/signoff.csv``, on sp4's layout. No file that the layout is
built from changed after 0cbd875; the commits in between added records and documents. It passed,
with every recorded figure within 2%::

  PASS  record       16 of 16 items passed, 0 s
  figures: bench_cycles_per_mb=337 synth_cells=40715 die_area_um2=3.1028e+06 ...
    power_mw=39.294 period_ns=8.169 setup_slack_ns=0.35647 hold_slack_ns=0.12704 ...
  SIGNOFF PASS edec_sp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run leaves out the DRC deck's extra rules and the density check, as its notes say.
Run sp4's whole sign-off ran those rules on the same GDS and passed.

``make views-sp`` on sp4's layout made the derivative's hand-off views in
``build/views/edec_sp``, with every view check passed: the LEF, Liberty models at slow, typical
and fast, the netlists, the SPEF of each corner, the SDC of each mode and corner at 8.169 ns, the
timing reports and the pin file. The views' own timing reads +0.356 ns of setup at the slow
corner, as sign-off read.
