Run release14: release sign-off of the compact derivative
=========================================================

This run was ``signoff run signoff/edec_compact.toml --release`` in run compact2's checkout, at
commit 15c1c29 with the figures that compact2 had just written to ``runs/signoff.csv`` (committed
next as 263d412), on compact2's layout. No file that the layout is built from changed after
a5063b8. It passed, with every recorded figure within 2%::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS edec_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run leaves out the DRC deck's extra rules and the density check, as its notes say::

  note: the kit's extra rules were not run: this is a release of over 10,000 cells
  note: density was not checked

Run compact2's whole sign-off ran those rules on the same GDS and passed.

``make views-compact`` at commit 922993f, while compact2's sign-off ran (run views14), made the derivative's hand-off views from
compact2's layout, with every view check passed: a LEF of 3,674.16 × 918.54 µm with 248 pins,
Liberty models at slow, typical and fast with 246 pins, setup, hold and clock-to-output arcs, the
netlists, the SPEF of each corner, the SDC of each mode and corner, the timing reports and the pin
file. The port reports give every port group positive setup and hold slack against its budget at
each corner, the least 1.49 ns of setup (east inputs, slow) and 0.14 ns of hold (south and
north inputs, fast).
