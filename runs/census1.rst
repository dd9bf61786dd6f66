Run census1: register census for clock gating
=============================================

Release 1.0 gates only the engines' partition slots, 352 bits behind eight ``sg13g2_slgcp_1``
cells, while the registers draw most of the block's power. Run census1 measured how often every
other register is loaded in the sustained workload, to decide where further gates pay. It is
``make census`` (``scripts/README.rst``, section Register census) on commit f06f94d, with the
register record of release 1.0's synthesis and the typical-corner power table of run full6. The RTL
is release 1.0's.

Method
------

Yosys elaborated the RTL and folded every hold path into a register enable. Of 9,875 register bits,
66 were constant and removed (``u_handoff.sram_wr_data`` 22, ``u_handoff.forward_ctx`` 4,
``u_hdr_dec.u_mb.u_nearmv.biased[0]`` 30, ``source[0]`` 2, one bit each of ``ho_wr_ctx`` and
``u_token.value_pos`` in every engine). The other 9,809 fall in 462 groups, one per unit, clock and
load enable. Synthesis keeps 9,767 bits, and all 352 bits that its record puts behind a clock gate
matched the census. The enables were brought out on ports of a Verilog copy and counted on the
bench's workload run in Verilator::

  register_census: bench: FIGURE cycles_per_mb 337
  register_census: bench: BENCH PASS
  register_census: 476133 clk and 388953 fab_clk cycles counted

Registers per unit
------------------

Columns 1 to 64+ give the bits in enable groups of that width. Bits with no enable are loaded in
every cycle and count with share 1 in the mean of all bits. The gated bits are the partition slots.

==============  =====  ======  ===  ===  ===  ====  =====  ====  =====  =========  ===========
Unit            Bits   No en.  1    2-3  4-7  8-15  16-63  64+   Gated  Share all  Share en.
==============  =====  ======  ===  ===  ===  ====  =====  ====  =====  =========  ===========
u_stream_in     1373   346     4    3    0    31    235    754   0      0.272      0.027
u_stage_ctrl    463    287     0    0    59   117   0      0     0      0.621      0.004
u_hdr_dec       3164   185     35   125  76   618   976    1149  0      0.090      0.034
u_flag_queue    139    64      0    0    0    15    60     0     0      0.463      0.004
u_engine[0]     949    265     10   19   67   62    158    368   88     0.339      0.083
u_engine[1]     949    265     10   19   67   62    158    368   88     0.339      0.083
u_engine[2]     949    265     10   19   67   62    158    368   88     0.339      0.083
u_engine[3]     952    268     10   19   67   62    158    368   88     0.341      0.083
u_handoff       365    243     0    2    0    120   0      0     0      0.666      0.001
u_coef_merge    138    3       2    2    0    0     0      131   0      0.981      0.981
u_frame_ctrl    258    7       5    3    0    8     0      235   0      0.035      0.008
edec            110    110     0    0    0    0     0      0     0      1.000      0.000
total           9809   2308    86   211  403  1157  1903   3741  352    0.571      0.131
==============  =====  ======  ===  ===  ===  ====  =====  ====  =====  =========  ===========

Of the 7,501 bits with an enable, 5,644 are in groups of 16 bits or more, and the bit-weighted
enable share is 13%. The 2,308 bits with no enable are mostly data pipelines: SRAM read data
(``u_prob_hi.rd_data`` and ``u_prob_lo.rd_data`` in each engine, 48 bits each, and
``u_ctx_above.rd_data`` 64), the staging write and read words in ``u_stage_ctrl`` (128), the
handoff's forwarding registers (132), the broadcast probability word ``pw_west_data`` (88) and the
synchronizer stages.

Widest groups
-------------

============  =======  =====  ======  ====================================================
Unit          Clock    Width  Share   Name
============  =======  =====  ======  ====================================================
u_stream_in   fab_clk  552    0.0377  u_stream_in.u_fifo.storage
u_hdr_dec     clk      360    0.0000  u_hdr_dec.u_frame.saved_* (ymode, uv, mv)
u_stage_ctrl  clk      287    1       u_stage_ctrl.* (no enable)
u_engine[3]   clk      268    1       u_engine[3].u_core.* (no enable)
u_engine[0]   clk      265    1       u_engine[0].u_core.* (no enable), also engines 1 and 2
u_stream_in   fab_clk  263    1       u_stream_in.u_* (no enable)
u_handoff     clk      243    1       u_handoff.* (no enable)
u_engine[0]   clk      240    0.0524  u_engine[0].u_core.u_fifo.entries, engines 1 to 3 alike
u_frame_ctrl  clk      235    0.0000  u_frame_ctrl.frame_cfg
u_hdr_dec     clk      185    1       u_hdr_dec.* (no enable)
u_hdr_dec     clk      156    0.0042  u_hdr_dec.u_mb.*
edec          clk      106    1       pw_west_data, pw_west_addr and the resets (no enable)
u_hdr_dec     clk      88     0.0002  u_hdr_dec.u_coef.old_next
u_hdr_dec     clk      88     0.0004  u_hdr_dec.u_coef.update_cur
u_stream_in   clk      83     1       u_stream_in.u_* (no enable)
u_hdr_dec     clk      72     0.0250  u_hdr_dec.u_tree.probs_held
u_stream_in   fab_clk  69     0.0377  u_stream_in.u_fab.main_beat
u_stream_in   fab_clk  69     0.0000  u_stream_in.u_fab.spare_beat
u_coef_merge  clk      66     1.0000  u_coef_merge.m_axis_*
u_coef_merge  clk      65     1.0000  u_coef_merge.skid_*
u_hdr_dec     clk      65     0.0000  u_hdr_dec.skid_*
u_engine[0]   clk      64     0.0076  u_engine[0].u_core.u_window.hi_bits, engines 1 to 3 alike
u_engine[0]   clk      64     0.0076  u_engine[0].u_core.u_window.lo_bits, engines 1 to 3 alike
============  =======  =====  ======  ====================================================

The report (``build/checks/census/census.txt``) lists the 30 widest groups one by one, and
``groups.tsv`` all 462. A share shown as 0.0000 is under 0.00005.

Candidates for unit-wide enables
--------------------------------

================================  ========================================  ====  ==========================
Candidate                         Groups                                    Bits  Share
================================  ========================================  ====  ==========================
frame and partition config.       ``u_frame_ctrl.frame_cfg`` and 7 small    251   under 0.00005
header state between passes       ``u_hdr_dec.u_frame.saved_*``, ``valid``  361   under 0.00005
frame header fields               89 groups in ``u_hdr_dec.u_frame``        617   under 0.0008
probability update                ``u_hdr_dec.u_coef``: 22 groups           313   0.0002 to 0.005, 1 bit at 1
probability broadcast             ``pw_west_data``, ``pw_west_addr``        96    1 (no enable)
stream input FIFO words           ``u_stream_in.u_fifo.storage``            552   0.0377 on ``fab_clk``
engine input FIFO (each engine)   ``u_core.u_fifo.entries``                 240   0.052
engine bit window (each engine)   ``u_window.hi_bits``, ``lo_bits``         128   0.0075
engine bool decoder (each)        ``u_bool.range``, ``split``, ``value``    24    0.345 to 0.348
================================  ========================================  ====  ==========================

No enable loads bits in all four engines except the one of ``u_window.remaining`` (22 bits each),
which is asserted in every cycle. An idle engine therefore has no common enable today. Each engine
holds 949 bits in about 60 groups, 265 of them with no enable. Its bool decoder registers are
loaded in 34.5% to 34.8% of the cycles, which, if they load once per bool at one bool every two
cycles, means that an engine decodes in about 70% of the workload's cycles. In engine 0, 321 bits load in under 1% of the
cycles, 295 in 1% to 10%, 39 in 10% to 50% and 29 in half or more, and the other engines differ
by at most 3 bits per band.

Break-even bank width
---------------------

The power figures are the mean ``total_w`` per instance in the full6 sign-off table at the typical
corner, with the workload's activity::

  sg13g2_sdfrbpq_1 clocked every cycle, all:            9303     4.661 uW
  sg13g2_sdfrbpq_1 clocked every cycle, share < 1%:     4533     4.783 uW
  sg13g2_sdfrbpq_1 behind an existing clock gate:       352     0.325 uW
  sg13g2_slgcp_1 clock gate:                            8     1.831 uW

The quiet registers (enable share under 1%, matched to the census by name) draw about what all
ungated ones do, so a register's power is almost all clock. One bit's clock power is taken as the
quiet mean less the gated mean, 4.458 uW. A gate over W bits at enable share s saves
W x 4.458 x (1 - s) uW and costs 1.831 uW, so it pays when

  W > 0.411 / (1 - s)

=============  ======  ======  ======  ======  ======  ======  ======
Share s        0       0.05    0.10    0.25    0.50    0.75    0.90
=============  ======  ======  ======  ======  ======  ======  ======
W (bits)       0.41    0.43    0.46    0.55    0.82    1.64    4.11
Minimum bank   1       1       1       1       1       2       5
=============  ======  ======  ======  ======  ======  ======  ======

Power alone therefore sets no useful minimum below a share of about 0.6. The saving left out here
favours gating further: the leaf clock nets and the clock buffers that drive them are booked to the
tree's cells, not to the registers, and a gated bank also drops its enable multiplexers. The saving
of one gate per ungated enable group, from the same figures:

=============  ======  =====  ==============
Minimum width  Groups  Bits   Saving (mW)
=============  ======  =====  ==============
1              440     7149   28.9
2              354     7063   28.7
4              277     6852   28.0
8              204     6449   26.4
16             80      5292   21.7
64             30      3741   15.4
=============  ======  =====  ==============

Against the full6 workload power of 63.8 mW, of which the ``sg13g2_sdfrbpq_1`` cells draw 43.5 mW,
these are estimates from a typical-corner table, at the activity of one workload run. The
``fab_clk`` groups are counted with the ``clk`` figure, which overstates their saving by about 18%.

On area, ``sg13g2_slgcp_1`` is 30.8448 um2 in the kit's typical Liberty and ``sg13g2_mux2_1``
18.144 um2, so a gate costs less area than the multiplexers of two bits, if synthesis built each
enable as a ``mux2``. Which enable logic synthesis actually used per bit was not measured.

Recommendation
--------------

Gate enable groups of 8 bits or more, on ``clk`` and ``fab_clk``, where the share is under 0.5.
That takes 204 gates and saves about 26 mW by the estimate above, with one gate per 32 bits on
average, whereas going down to single bits adds 236 gates for 2.5 mW more and puts far more gates
on the clock tree. By unit, from ``groups.tsv``:

================  ======  ====  ====================
Unit              Groups  Bits  Saving (mW)
================  ======  ====  ====================
u_hdr_dec         117     2743  11.6
u_stream_in       12      1020  4.4 (mostly fab_clk)
u_engine[0..3]    13 each 500   2.0 each
u_frame_ctrl      2       243   1.1
u_handoff         8       120   0.5
u_stage_ctrl      9       117   0.5
u_flag_queue      2       75    0.3
u_coef_merge      2       131   0
================  ======  ====  ====================

The widest single wins are the header decoder's saved probability sets (360 bits, loaded in
under 0.005% of the cycles), frame control's configuration (235 bits), the stream FIFO's words (552
bits at 3.8%), each engine's input FIFO (240 bits at 5%) and bit window (128 bits under 1%), and
the probability update's registers in ``u_hdr_dec.u_coef``. The header decoder's 117 groups may
share fewer gates. The frame header fields of ``u_hdr_dec.u_frame`` (617 bits in 89 groups) all
load in under 0.1% of the cycles, and if they load only while the frame header is read, one gate
on that phase would replace 89. That enable does not exist in the RTL, and its share was not
measured. Leave
``u_coef_merge`` ungated, since its output and skid registers are loaded in 98% of the cycles.
The bool decoder's registers (share 0.35) still pay by power, but they sit on the two-cycle bool
loop, where a gate's enable timing is the tightest in the block.

The registers with no enable (2,308 bits) are the next step: the probability broadcast word
``pw_west_data`` and the SRAM read-data registers are loaded in every cycle, though they carry a
new value only with a valid or a read. Giving them an enable from that valid or read would move
them into gateable groups. The share of those valids was not counted, because they are not enables
today.

What was not measured
---------------------

The census runs on the RTL as Yosys folds it, not on the netlist, so an enable that synthesis
builds differently, or a register that it merges, is not reflected; synthesis keeps 42 bits fewer
than the census. The counts cover one bench run, from time 0 to the end, reset cycles included,
at ``+seed=1``. The power model takes the gate's power as measured at a share near 0 and leaves out
the clock tree's own power, the enable multiplexers and the extra timing of the enable paths. The
figures rest on the typical-corner power table and are estimates. No gate was added and no
synthesis or layout was run for this record.
