Run spares1: spare cell placement in both revisions
===================================================

These runs built the spare stage (``flow/spares.tcl``) and the second revision's handling of the
spares (``eco/rev2/cut.tcl``) on the working layout, one trial at a time, from commit 2543e45 to
7e0331f, with the tree of release 1.1. The final figures below come from the layouts of commit
6b1bf7f with the rebuilt tree of run skew1, which run base12 built again from a clean clone with
the same result. ``make spare-report`` and ``make spare-report-rev2`` printed them.

Placement
---------

Each cluster holds the sixteen cells of the specification's mix (Kettledrum-EDEC specification,
Spare cells), 228.6 um2. The grid is staggered at a 200 um pitch in five rows. A first version
stopped each row 25 um short of the core's east edge. It placed 96 clusters and left 61 registers
of the header decoder's east end up to 197 um from a cluster::

  spares: farthest register u_hdr_dec.u_mb.sub_mv\[39\]$_DFFE_PP_ at (4207.0, 565.1), 197.4 um from a cluster
  spares: 9767 registers, nearest cluster at most 197.4 um (median 73.3, 90% within 103.7), 61 beyond 150 um

The last point of each row now stands 25 um inside the edge instead of being dropped, which gives 99
clusters. Legalization with every other cell locked moved no cell but the spares (largest spare
move 30.2 um), and no spare stands in an outlet.

=====================  ======  =======  =========  =========  =====
Cell                   Band    Channel  North row  South row  All
=====================  ======  =======  =========  =========  =====
each of the 16 types   71      8        13         7          99
=====================  ======  =======  =========  =========  =====

The first revision has 99 clusters, 1,584 cells and 22,633 um2, 2.09% of its other 1,081,290 um2
of standard cells on the final layout. The farthest register lies 146.2 um from a cluster's centre
(``u_stream_in.u_fab.spare_beat[11]``, at the top of the north pin gap), the median 72.7 um, and
90% lie within 102.1 um.

The first sign-off trial (``--only structure,...`` on the layout of 2543e45) failed the structure
check on 99 undriven pins, the spare registers' clock pins::

  fail undriven: 99 undriven nets and pins not listed under [[allow]] what = "undriven": spare_c00_sdfrbpq_1.CLK, ...

The stage tied only pins of signal type, and a clock pin has its own type in the LEF. Clock pins are
now tied low too, and the check passed on the next layout.

Second revision
---------------

The cut pulls the cells east of x = 2,200 um west in proportion. In a first trial it took out the
clusters east of the new core's edge and pulled the rest with the cells. The clusters that had stood
at the old east end then came to rest about 200 um further west, and 312 registers of the new east
end lay beyond 150 um (up to 256 um). Holding the clusters where they stand while the cells move
around them left 44 registers beyond 150 um (up to 190 um), because the three clusters that reach
past the new edge were moved west and then pulled in with the cells. They are now moved west on
the sites just far enough to fit and held too::

  eco: 99 spare clusters, 5 removed east of the new edge, 2 moved west, the rest held
  spare_c91 moved 31.00 um west, centre at x 4009.68 um, past the core's edge
  spare_c93 moved 35.00 um west, centre at x 4008.36 um, past the core's edge
  spare_c94 removed, centre at x 4105.41 um, east of the core's edge
  (spare_c95 to spare_c98 likewise)

The second revision has 94 clusters, 1,504 cells and 21,490 um2, 1.97% of its other standard
cells. The farthest register lies 146.2 um from a cluster, the median 71.8 um. With the tree of
release 1.1 three clusters reached past the edge; with the rebuilt tree ``spare_c92`` fits without
a move.

Not checked
-----------

The reach is a figure of the placed registers. Free space with no register, in the south row east
of the engines, lies up to about 180 um from a cluster (design review row 21). No spare was used or
timed here; the status count ECO of release 1.2 needed none (run eco12).
