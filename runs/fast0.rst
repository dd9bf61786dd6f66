Run fast0: the speed grade's flow on release 1.3's netlist at 7.692 ns
=======================================================================

Before the RTL patches, the speed grade's flow steps were tried on release 1.3's RTL
synthesized at 7.692 ns (40,681 cells, 9,767 registers), through global routing, in three
trials (a to c) with the settings of commit 86d0fbc as they stood at each step. Each was judged
at global placement and global routing, with the spare stage's distances and the cell area by
kind at global routing. No trial was routed in detail.

Trial a: fences of the whole band
----------------------------------

Each engine's fence covered the band over its pair from one outlet's middle to the other's, and
held only the engine's registers, because synthesis names only the registers by their unit::

  global placement: engine_0 holds 897 cells in x 60.4 to 756.9 um, y 315.6 to 680.2 um
  [INFO GPL-1018] Final HPWL (um): 5107556.07
  spares: 9767 registers, nearest cluster at most 306.3 um (median 81.1, 90% within 172.5), 1567 beyond 150 um

The same netlist without fences ended global placement at 2.74 m. A fence keeps every other cell
out, so the four fences held the band over the engines for their registers alone, and the engines'
logic, the front end, the merge and the handoff unit were pushed into the east end and the pin
gaps. The spare stage stopped, because the grid points in the fences got no free space nearby.

Fix carried into trial b: the fence rises from the pair only by the height that the engine's
cells fill at the placement density, with 15% to spare, and a cell joins an engine when every
labelled cell on its nets of at most 16 pins belongs to that engine (registers are labelled by
their unit). The engines then hold about 3,200 cells and 78,000 µm² each, in fences about 180 µm
high.

Trial b: sized fences, late gates moved in three rounds
-------------------------------------------------------

::

  global placement: engine_0 fences 3277 cells of 78495 um2 in x 60.4 to 756.9 um, y 315.6 to 495.6 um
  [INFO GPL-1018] Final HPWL (um): 3478661.11
  clock tree: round 1, 47 gates later than the target by more than 0.10 ns moved earlier
  clock tree: round 2, 151 gates later than the target by more than 0.10 ns moved earlier
  clock tree: round 3, 129 gates later than the target by more than 0.10 ns moved earlier
  clock tree: 880 pad buffers

Global routing ended without overflow at +0.157 ns of setup and +0.150 ns of hold by the flow's
estimate. The cell area at global routing was 1,139,028 µm² (the goal is 1,141,700), with
39,917 µm² of clock pads and 45,424 µm² of other clock cells, against 30,255 and 24,656 in
compact2. The same trial without fences used 1,683 pads and 1,173,008 µm². Moving gates in every
round chased the pads' own overshoot: a pad adds about 0.1 ns, so a branch padded near the target
came out more than 0.1 ns late and moved again. The slew target of 0.18 ns added clock buffers.

Fix carried into trial c: late gates move once, as the trees are built, and only when over
0.15 ns late, and the slew target is 0.20 ns.

Trial c: one round of moves, slew target 0.20 ns
-------------------------------------------------

::

  clock tree: round 1, 21 gates later than the target by more than 0.15 ns moved earlier
  clock tree: 581 pad buffers
  spares: 9767 registers, nearest cluster at most 140.1 um (median 57.2, 90% within 84.0), 0 beyond 150 um

The cells of each global route's database were counted by kind from their names and masters: the
pads ``clk_pad_*``, the other clock cells ``clk*`` and the tree's buffers, the delay cells, the
spares, and the rest as logic (fillers left out).

=========================  ==========  ==========  ==========  ==========
Cells at global routing    compact2    trial b     trial c     µm² change
=========================  ==========  ==========  ==========  ==========
logic                      988,541     996,594     1,007,868   +19,327
hold delay cells           42,618      34,804      27,907      −14,711
clock pads                 30,255      39,917      26,354      −3,901
other clock cells          24,656      45,424      36,440      +11,784
spares                     22,290      22,290      22,290      0
all                        1,108,361   1,139,028   1,120,860   +12,499
=========================  ==========  ==========  ==========  ==========

The SRAM branches came out at 2.33 to 2.43 ns against their target of 2.36 ns, 0.5 ns ahead of
the registers, and the SRAM inputs needed 35% less area of hold delay cells than in compact2.

The flow's own slack
--------------------

A session that timed trial b's global route with both corners read the worst path
(``u_hdr_dec.u_mb.sub_index[1]`` to ``u_hdr_dec.u_tree.probs_held[66]``) at +0.016 ns, and a
session with the slow corner alone at −0.257 ns. With the nominal values the path read
+0.119 ns, with the slow corner's values set for the slow corner alone +0.016 ns, and with the
same values set for every corner −0.226 ns. The flow's values without a corner are therefore the
slow corner's, and each corner gets its own beside them. Which estimate is closer to sign-off is
measured on the final layout (run fast2).

Not checked in these trials: detailed routing, sign-off, power.
