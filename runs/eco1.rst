Runs eco1 and eco2: the second revision by ECO
===============================================

Both runs built the first revision with the floorplan of route8 and then the ECO of
``eco/rev2`` on its routed layout (``make rev2-gds``), and put each layout through sign-off's
layout, timing and ``frozen`` checks alone (``signoff run signoff/edec_rev2.toml --only ...``).
The first revision's layout of the same commit was put through the same groups as run rev1_t1.

eco1 (commit 11a761a)
---------------------

The cut, the pin moves and the new grid were right: placement, grid, antenna, macros, routing,
electrical, parasitics, corners and slack passed, with setup slack +0.390 ns and hold slack
+0.061 ns. Two checks failed::

  FAIL  frozen       4 of 5 items passed
        fail logic: 840 changes: u_engine[0].u_core.u_bool.split[0] (its logic differs from
             remap22684.Y, remap22695.X on), ...
  FAIL  clocks       14 of 16 items passed
        fail slew/func/typ_1p20V_25C: 189.9 ps (at most 150),
             u_engine[3].u_core.lo_wr_data[46]$_DFF_P_/CLK; 16 of 9767 pins over

The logic changes came from setup repair, which rebuilds cones of logic where it can (the cells
named ``remap*``), both in the ECO's own repair and in the global-route stage that the ECO reuses.
The frozen logic allows only sizes, buffers, inverter pairs, cloned gates and swapped pins. Setup
repair now runs with ``-skip_pin_swap`` in the ECO, and the global-route stage passes it when
``KEEP_LOGIC=1``, which only the second revision's rule sets.

The 16 clock pins belonged to registers of engine 3's ``u_prob_lo`` inputs that stood east of
the south row, below the band. The proportional pull had moved them west onto engine 3's SRAMs,
and legalization put some back in the outlet and others over the SRAMs in the band, up to 245 um
from their leaf clock buffer. Cells below the band east of the south row are now pulled towards
the row's end instead (a factor of 0.648), so none lands on a macro.

eco2 (commit 8893235)
---------------------

::

  PASS  placement    3 of 3 items passed
  PASS  frozen       5 of 5 items passed
        note: pins: frozen.except allows 67 changes
  PASS  electrical   19 of 19 items passed
  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed

The project's own checks passed on the same layout: scan shift of all eight chains (19,662 bits)
on the final netlist with the first revision's chain description, the clock report at both
corners, the floorplan check of the final layout (utilization 55.8% of the cut core, fillers not
counted) and the pin comparison (0 pins moved on the north, south and west edges, 67 east pins
moved with the edge, no SRAM moved).

===========================================  ============  ============  ============
Figure                                       rev1_t1       eco1          eco2
===========================================  ============  ============  ============
die (um)                                     4,233.60      4,021.92      4,021.92
setup slack, worst (ns)                      +0.517        +0.390        +0.406
hold slack, worst (ns)                       +0.045        +0.061        +0.033
clock skew, clk (ns)                         0.628         0.635         0.619
clock latency, clk, slow (ns)                2.852         2.841         2.838
port skew (ns)                               0.136         0.134         0.133
clock-pin slew at typical (ps)               104           190           132
cell area (um2)                              1,105,800     1,114,400     1,108,100
cells added                                                1,375         318
cells resized                                              1,151         1,000
cells moved                                                33,130        32,859
frozen logic                                 not judged    840 changes   pass
===========================================  ============  ============  ============

DRC, LVS, equivalence, crossings and the function group were not run on these layouts; the
whole run of both revisions follows in the next record.
