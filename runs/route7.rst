Runs route7, route8 and trial2: global-route overflow at the outlets
=====================================================================

Every routed layout of the first revision left gcell edges over the router's derated capacity
after its first global-route pass, and detailed routing had been left to close them. These runs
found the cause, changed the floorplan, and placed the frozen netlist once in the second revision's
outline as a trial. Each run is ``make route-global`` (route7, route8) or ``EAST_CUT=0.05 make
route-global`` (trial2) from synthesis on; route7 and route8 were then taken to GDS.

route7 (commit 7652e79, the floorplan of full3)
-----------------------------------------------

The rebuild of the signed-off floorplan gave, in ``logs/7_groute.log``::

  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
  [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 113. ...
  [INFO GRT-9010] 11 gcell edges exceed the adjusted capacity by 11 tracks; all have free tracks.

All eleven edges carry vertical wires (Metal2 and Metal4, the only layers that run north and south
beside the SRAMs). Nine lie in the outlet between engines 2 and 3 (x 2,844 to 2,916 um, y 187 to
310 um) and two in the outlet between engines 0 and 1 (x 734 um). The congestion report names the
channel nets of ``u_prob_lo`` there: ``lo_wr_data``, ``lo_addr`` and ``u_prob_lo.rd_data`` of
engines 2 and 3, and the repair's buffers on them.

``make outlet-report`` counts the nets that cross each opening of the south row at the height of
the channels, from the global routes:

====================================  ======  ===========================================
Opening (x, um)                       Nets    Units joined (most)
====================================  ======  ===========================================
west end (10 to 90)                       99  engine 0 channel 35, engine 0 40
engines 0 and 1 (687 to 767)             256  engine 0 channel 122, engine 1 channel 76
engine 1 and ``u_handoff`` (1,364)       153  engine 1 channel 116
south pin gap (2,129 to 2,250)           346  merge 113, engine 2 channel 100, engine 2 64
engines 2 and 3 (2,846 to 2,927)         246  engine 2 channel 83, engine 3 channel 85
east end (3,523 to 3,623)                213  engine 3 channel 80, header decoder 48
====================================  ======  ===========================================

The two outlets between engine pairs each carry the channel nets of two engines, about 170 of
their 250 nets, in 80 um: about 3.1 nets per um of width, against 2.9 in the 120 um south pin gap
(where the merge's wires to the south ports join engine 2's channel) and 1.1 to 2.1 at the row's
ends and beside ``u_handoff``. The overflow sits where these wires rise past ``u_prob_hi`` to the
band, since no wire may cross the macros there. The outlets also held cells at 20% density, whose
pins take Metal2 tracks in the same place.

route8 (commit 661bea8)
-----------------------

The outlets were widened from 80 to 100 um and their partial blockages lowered from 20% to 10%,
and the south pin gap from 120 to 140 um, so that each opening gives a sixth to a quarter more
tracks. The south row now ends at 3,722 um, 290 um inside the
second revision's core. Both global-route passes end without an edge over the derated capacity,
and the same count of nets now crosses wider openings:

====================================  ======
Opening (x, um)                       Nets
====================================  ======
west end (10 to 110)                     129
engines 0 and 1 (707 to 807)             258
engine 1 and ``u_handoff`` (1,403)       148
south pin gap (2,189 to 2,329)           331
engines 2 and 3 (2,925 to 3,025)         283
east end (3,622 to 3,722)                100
====================================  ======

The pictures are the congestion map of a global route of each placement after the clock tree
(``make congestion-placed``): ``route7_congestion_before.png`` and ``route7_congestion_after.png``.
They come from the open router, which itself reports no overflow on either placement, so they
show where the demand lies rather than the edges above.

trial2 (commit 661bea8, ``EAST_CUT=0.05``)
------------------------------------------

The frozen netlist was placed afresh in the second revision's outline (4,021.92 x 1,058.40 um) and
routed globally. Utilization after placement was 54.6% and 56.0% after repair, by the placer's
count. Neither global-route pass left an edge over capacity. This is a trial only: the second
revision itself is made by the ECO on the routed first revision (runs/eco1.rst).

=============================================  ============  ============  ============
Figure                                         route7        route8        trial2
=============================================  ============  ============  ============
edges over capacity, first global-route pass   1 (1 track)   0             0
edges over capacity, after the repair          11 (11)       0             0
setup slack after global route, slow (ns)      +0.336        +0.516        +0.518
hold slack after global route, fast (ns)       +0.098        +0.099        +0.100
setup slack after extraction, slow (ns)        +0.438        +0.525        not routed
hold slack after extraction, fast (ns)         +0.056        +0.068        not routed
detailed-routing violations                    0             0             not routed
cell area after repair (um2)                   1,103,003     1,103,224     1,101,522
=============================================  ============  ============  ============

Slacks are the flow's own estimates (``reports/*_slack.txt``), not sign-off's.
