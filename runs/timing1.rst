Runs timing1a and timing1b: clock skew and hold margin of the first revision
============================================================================

The signed-off layout of ``full3`` had 0.52 ns of skew on ``clk``, while the eight taps of the
trunk agreed within 53 ps, and its fast-corner hold slack was only +25 ps. This run found where
the skew comes from, fixed the part that the clock tree stage causes, and set the hold repair
margin on purpose. Each layout was built with ``make gds`` and timed with
``signoff run signoff/edec.toml --only slack,clocks,electrical``. The latency of every clock pin
by branch comes from ``scripts/clock_report.sh`` on the final DEF with sign-off's SPEF files.
Latencies below are at the slow corner unless marked.

The layout before the change (``timing1a``, commit 7652e79) gave exactly the figures of
``full3``. The layout after it is ``timing1b`` (commit a0d5f67).

Worst paths before the change
-----------------------------

Setup in ``func`` at the slow corner, +0.360 ns. Both registers hang on the tree of
``clk_tap_2``, and the clocks nearly cancel (launch 3.262 ns, capture 2.949 ns plus 0.263 ns of
reconvergence credit). The path is the bool decoder's loop, 34 cells after the register and
7.196 ns of data, and 0.600 ns of it is a hold delay cell at the D pin::

  Startpoint: u_engine[0].u_core.u_bool.split[1]$_DFFE_PP_
  Endpoint: u_engine[0].u_core.u_window.remaining[20]$_DFFE_PP0P_
    3.2617 ^ u_engine[0].u_core.u_bool.split[1]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
    ...
   10.4575 ^ hold21530/X (sg13g2_dlygate4sd3_1)         0.5998
   10.8178   data required time
    0.3600   slack (MET)

That delay cell serves a short path from ``u_frame_ctrl.frame_cfg[47]``, which hangs on
``clk_tap_1`` (1.184 ns at the fast corner), into the same register on ``clk_tap_2``
(1.560 ns). The 0.376 ns between the two tap trees is what costs the setup path its 0.6 ns.

Setup in ``shift`` at the slow corner, +25.349 ns, from ``m_axis_tready`` to
``u_coef_merge.m_axis_tdata[62]``. It is set by the port budget (10 ns of input delay in
``shift``) and 2.94 ns of ready fan-out, and is far from critical.

Hold at the fast corner, +0.025 ns, at a read address of the handoff ring::

  Startpoint: u_handoff.sram_rd_addr[3]$_DFF_P_
  Endpoint: u_handoff.u_handoff.u_macro
    1.2623 ^ u_handoff.sram_rd_addr[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    1.6596 ^ u_handoff.u_handoff.u_macro/B_ADDR[3] (RM_IHPSG13_2P_512x32_c2_bm_bist)
    1.3799 ^ u_handoff.u_handoff.u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
   -0.1138   clock reconvergence pessimism
    0.3183   library hold time
    0.0252   slack (MET)

Launch and capture share the tree of ``clk_tap_3`` down to ``clkbuf_0_clk_tap_3_net``, and after
the reconvergence credit the SRAM clock is only 4 ps later than the register's. The data takes
0.397 ns (0.218 ns clock to Q and three buffers) against the SRAM's hold time of 0.318 ns. The
thin hold paths therefore do not run between the early and the late sinks. All five worst hold
paths end at SRAM inputs (``u_handoff`` and ``u_stage_lo``), and they are set by the hold repair
margin. The repair works on estimated wires and left +0.098 ns after global routing, which
became +0.025 ns in sign-off's extraction.

Where the skew comes from
-------------------------

The clock report splits the latency of the 8,815 clock pins of ``clk`` by the branch that they
hang on (mean of early and late arrival, sign-off's slow SPEF):

==========================================  ==============  ==============
Branch                                      before (ns)     after (ns)
==========================================  ==============  ==============
channel trees of ``u_prob_lo``, mean        2.73 to 2.78    2.94 to 2.98
taps 0, 1, 5, 7 (three levels), mean        2.75 to 2.83    2.92 to 3.09
tap 6, mean                                 2.87            3.07
taps 2, 3, 4 (four levels), mean            2.96 to 2.97    2.97 to 2.99
gated slot registers, mean                  3.03 to 3.24    2.95 to 3.15
earliest pin                                2.716           2.838
latest pin                                  3.246           3.188
==========================================  ==============  ==============

Three things set the spread. The tree builder sizes each tap's tree alone, and it gave taps 2, 3
and 4 four levels and the other taps three, about 0.2 ns apart. The
``u_prob_lo`` channel trees have only two levels below their own buffer and came out earliest.
The clock gates of the partition slots hung on a buffer beside the tap, but their registers
spread over the whole engine (those of engine 3 over 1.4 mm), so the gated trees came out
latest, with ``u_engine[3].u_core.u_slots.slot0_state[41]`` at 3.246 ns.

The fix
-------

The clock tree stage now feeds the buffer for the gates and channels from the trunk one stage
ahead of its tap. Once the trees are built, it times every branch (taps, channels and gated
trees) on estimated wires and puts a ``sg13g2_buf_16`` at the root of every branch that is more
than 0.1 ns earlier than the latest tap tree, one at a time, until none is. The target stays
where the first measurement put it. In this layout 19 pad buffers went in.

The pad step took four attempts, each built and timed in full:

============================================  =========  =========  =========  ==========
Pad cell, placement and step                  setup      hold fast  skew       hold cells
============================================  =========  =========  =========  ==========
``buf_8`` at the driver, moving target        +0.494     +0.030     0.372      2,094
``buf_8`` at the first load, 40 ps step       +0.511     +0.030     0.376      1,933
``buf_16`` at the driver, 50 ps step          +0.362     +0.023     0.479      2,124
``buf_16`` at the driver, 100 ps step         +0.483     +0.041     0.257      1,632
============================================  =========  =========  =========  ==========

A ``buf_8`` pad that drives the wire to the tree's first level added 0.18 to 0.28 ns, far more
than one stage. The estimated wires also judge one tap tree against another up to 0.1 ns off the
extracted ones (taps 2 and 4 read 70 ps earlier than tap 3, while they are equal after
extraction), so a finer step padded trees that were already late.

With the last setting, hold at the fast corner still rested on the margin (+0.041 ns at
``u_handoff.sram_rd_addr[8]``). The repair margin is now 0.15 ns, which covers the 60 to
75 ps that the SRAM inputs lose between the estimate and sign-off's extraction, and adds 225
hold cells.

Before and after
----------------

==========================================  ==============  ==============
Figure                                      7652e79         a0d5f67
==========================================  ==============  ==============
setup slack, ``func``, slow (ns)            +0.360          +0.467
hold slack, fast (ns)                       +0.025          +0.089
hold slack, slow (ns)                       +0.170          +0.261
clock skew, ``clk`` (ns)                    0.522           0.292
clock latency, ``clk`` (ns)                 2.890           2.982
port skew (ns)                              0.151           0.101
clock-pin slew at typical (ps)              105             106
hold cells                                  1,795           1,857
clock pad buffers                           0               19
cell area (um2)                             1,105,616       1,108,185
==========================================  ==============  ==============

The worst setup path is now the bool decoder's loop in engine 1
(``u_engine[1].u_core.u_token.node[1]`` to ``u_bool.split[7]``, +0.467 ns, no hold cell on it),
followed by the read data of ``u_stage_lo`` (+0.511 ns). The worst hold path is still a read
address of ``u_handoff`` (+0.089 ns). Every item of the ``slack``, ``clocks`` and ``electrical``
groups passed, with port registers at most 0.101 ns from the clock's mean.

Not checked
-----------

Only the three timing groups were run. Routing, antennas, DRC, LVS, power and IR drop were not
run on the new layout. The router reported no violation, and global routing left 3 edges over
the derated capacity by 3 tracks (11 before), all with free tracks. The sign-off figures come
from a build whose settings differed from a0d5f67 in comments only, and a rebuild at a0d5f67
gave the same stage slacks and hold cell count. The figures in ``runs/signoff.csv`` still
belong to ``full3``, so a recorded whole run is needed. The gated tree of
``u_engine[3].u_core.u_slots.u_gate0`` stays the latest branch (3.15 ns), and taps 0 and 6
ended one pad stage late (3.09 and 3.07 ns), because the pads rest on estimated wires.
