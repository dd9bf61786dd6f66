Runs sp1 to sp3: the single-port derivative's north row
=======================================================

These runs built ``edec_sp`` from the single-port RTL (``make single-port-source``) through global
routing, in ``build/sp``, with the settings of ``flow/sp.tcl`` and three positions of the north
row's macros. Every run has the same outline, south row and density: 227 rows, a die of
3,522.96 × 880.74 µm, 61.8% starting utilization, and 910,023 µm² of cells in 1,734,128 µm² of
free rows (52.5%) under a target density of 0.72. Each run was judged at placement with its clock
tree (``6_cts``) and at global routing (``7_groute``) by three results: the worst paths by group
(``scripts/path_groups.tcl`` on ``constraints/edec_sp_func.sdc`` at the slow corner), the
congestion map with its summary outside the macros (``make sp-congestion``), and the layout
picture (``make sp-picture``). The pictures are beside this record as ``sp1_placed.png``,
``sp1_congestion.png`` and so on. The runs were made on top of commit 6f8f63e, before the flow's files were
committed in 0cbd875; their settings differ from 0cbd875's only in ``north_spaces``, as the table
gives it.

================  =======================  ==============  ==============  =======  ========
Run               ``u_handoff`` (x, µm)     worst, placed   worst, routed   > 90%    overflow
================  =======================  ==============  ==============  =======  ========
sp1               1,314.72 to 1,731.36     +0.312 ns       −0.092 ns       1.21%    0
sp2 (kept)        1,474.56 to 1,891.20     +0.535 ns       +0.375 ns       0.99%    0
sp3               954.72 to 1,371.36       +0.592 ns       +0.149 ns       1.16%    0
================  =======================  ==============  ==============  =======  ========

"Worst" is the slack of every path at the slow corner, at placement on the placement's estimate
and at global routing on the global routes' estimate of sign-off's RC. "> 90%" counts the routing
cells outside the macros above 90% of their capacity (compact2: 0.47%, fast6: 0.73%).

Run sp1
-------

``u_handoff`` stood 360 µm east of the north pin gap, over the middle of the engines, and
``u_flag_queue`` midway between it and ``u_ctx_above``. The SRAM reads kept +0.365 ns at placement
(``u_stage``'s data into its capture register), so no early SRAM clock was needed. At global
routing the second bool cycle fell to +0.164 ns and one path missed by 0.092 ns; the flow's own
report read −0.258 ns on engine 1's loop (``u_bool.value[1]`` to ``u_window.lo_bits[12]``)::

  congestion: 483 cells (1.21%) above 90% of their capacity
  congestion: 0 cells (0.00%) above 100% of their capacity
  congestion:  100.0% at (3207.5, 507.6) um, 334 um north of u_engine\[3\].u_core.u_prob_hi.u_macro

Besides the header decoder's corner east of engine 3, as in compact2 and fast6, the map showed a
new hot place in the middle of the band (x 1,480 to 1,640 µm, y 480 to 600 µm), right under
``u_handoff``. Of its 1,513 nets most belong to ``u_stage_ctrl`` (154) and to the header
decoder's fetch (146). The staging arbiter and the ring pointers settle in the middle of their five
readers, and the handoff ring's own registers stood east of their macro (median x 1,795 µm), so
the two units met there with only the band's tracks above them. The fix carried into sp2 moved
``u_handoff`` east, over its own registers (520 µm from the gap).

Run sp2 (kept)
--------------

Every figure improved: +0.535 ns with the tree at placement, +0.375 ns at global routing, and
0.99% of the routing cells above 90%. The ring's registers stood under their macro (median x
1,662 µm), but the hot place stayed at about x = 1,540 µm, now with 290 of its 1,982 nets from
``u_handoff`` and 63 from ``u_stage_ctrl``::

  group          placed   routed
  sram_read       0.535    0.375
  loop_first      0.831    1.148
  loop_second     1.491    1.313
  handoff_in      0.914    0.790
  handoff_out     0.914    0.764
  frame_control   1.302    1.007

A second run of the same settings after a comment change gave the same global route, byte for
byte, so the flow repeats exactly at its thread count.

Run sp3
-------

To open the north row over the staging arbiter and the south pin gap, ``u_handoff`` moved right
after the pin gap and ``u_flag_queue`` against ``u_ctx_above``. Every measure was worse than sp2:
+0.149 ns at global routing (a reset recovery path into engine 0's FIFO) and 1.16% of the routing
cells above 90%. The opened column drew the arbiter and the header decoder's fetch east with it,
and the ring's registers stood east of their macro again, so the three met at about x = 1,540 µm
once more. The crossings fell to +1.568 ns (+5.444 ns in sp2), with the stream input stretched
from x 492 to 1,767 µm. The hot place follows the middle of the readers and the south pin gap, not
the north row, so sp3 was dropped and the layout went on with sp2's row.

What was not done
-----------------

The attempts moved only the north row. The south row, the density and the spare grid are the
compact derivative's, and no attempt changed the port schedules, because every goal was met with
room at sp2 (run sp4). The header decoder's corner east of engine 3 holds the fullest routing
cells in all three runs, as in compact2 and fast6.
