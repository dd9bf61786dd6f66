Run exceptions1: endpoints of each timing exception
===================================================

The constraints of ``edec`` hold 20 exception lines in ``constraints/edec_common.sdc``, which both
modes read: two ``set_case_analysis`` lines that select the mode, and nine pairs of
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, one pair for each reset pin
and each crossing. On the release 1.0 layout (run full6) sign-off counted 20 exceptions and 5,990
excepted endpoints of 46,152 timed endpoints, with no record of which line took which endpoint.
This run lists them with ``make exception-endpoints`` (guide of the project checks, section
Exception endpoints), narrows the lines that took more than the path their comment names, and
times the result again with sign-off. The layout is full6's (``build/flow`` and ``build/synth``
copied from that run), and the constraints before the change are those of commit e49469c.

How the counts relate
---------------------

Sign-off's excepted endpoints are a sum over the 18 path exception lines and over both modes. For
each line it counts the endpoints that any setup or hold path through the line's ``-from`` and
``-to`` reaches, with the delay bounds in place and before the false paths are cut. Each crossing
endpoint is therefore counted twice in a mode, once by its bound and once by its hold false path,
and again in the other mode. The two case analysis lines are among the 20 exceptions but add
nothing to the count. The script's column ``reached_either`` is the same count, and it gives
exactly sign-off's figures: 318 in ``func`` and 5,672 in ``shift`` make 5,990 before, and 314 and
314 make 628 after. Sign-off's timed endpoints are the endpoints with a setup path in each mode,
23,078 and 23,074 before (46,152), as the script counts them too.

The script's own measure is stricter. A line takes an endpoint only when the endpoint's worst path
on the line's side is the one that the line bounds or cuts. Counted that way, the lines took 159
distinct endpoints in ``func`` and 2,836 in ``shift`` before, and 157 in each mode after.

What the exceptions took
------------------------

Counts are endpoints whose worst path the line takes, then endpoints that it reaches on either
side, in ``func`` and ``shift``. Line numbers are those after the change.

=================================================  ===============  ================  ===============  ===============
Exception (line)                                   func before      shift before      func after       shift after
=================================================  ===============  ================  ===============  ===============
``rst_n`` bound (72)                               3 / 3            2,391 / 2,391     2 / 2            2 / 2
``rst_n`` hold false path (74)                     0 / 3            0 / 2,391         0 / 2            2 / 2
``fab_rst_n`` bound (77)                           3 / 3            293 / 293         2 / 2            2 / 2
``fab_rst_n`` hold false path (79)                 0 / 3            0 / 293           0 / 2            2 / 2
write pointer, bound and hold (84, 86)             4 / 4            4 / 4             4 / 4            4 / 4
FIFO word bound (90)                               0 / 79           0 / 79            0 / 79           0 / 79
FIFO word hold false path (92)                     79 / 79          79 / 79           79 / 79          79 / 79
error toggle, bound and hold (94, 96)              1 / 1            1 / 1             1 / 1            1 / 1
fabric reset level, bound and hold (98, 100)       1 / 1            0 / 0             1 / 1            1 / 1
read pointer, bound and hold (104, 106)            4 / 4            4 / 4             4 / 4            4 / 4
freed-beat counts, bound and hold (108, 110)       63 / 63          63 / 63           63 / 63          63 / 63
clk reset level, bound and hold (112, 114)         1 / 1            1 / 1             1 / 1            1 / 1
sum of reached, sign-off's count                   318              5,672             314              314
=================================================  ===============  ================  ===============  ===============

The synchronizer lines each take the first stage of their synchronizer and nothing else: the four
bits of ``u_stream_in.u_fifo.u_write_sync`` and ``u_read_sync``, the 63 bits of the nine
``u_freed_sync`` counters (seven each), and one flop each of ``u_stream_in.u_clk.u_error_sync``,
``u_fab_rst_to_clk`` and ``u_clk_rst_to_fab``. The case analysis of ``scan_en`` takes the scan
enable pins of the 9,775 scan flops in each mode, and that of ``test_mode`` takes the D pins of
``clk_side_reset`` and ``u_stream_in.u_fab.clear`` in ``shift``, whose reset levels
``test_mode`` holds off. Neither changed.

Reset bounds
------------

In ``func`` the ``rst_n`` bound took the two flops of ``u_rst_sync_clk`` and the input of the
synchronizer's bypass multiplexer (``_054461_/A1``), where the case analysis of ``test_mode`` ends
the path. ``fab_rst_n`` took the same three on the fabric side. In ``shift``, ``test_mode`` passes
each reset pin past its synchronizer to every reset pin of its domain, and the bound then took
2,391 flops in 247 register groups (``u_hdr_dec.u_frame.mv_prob`` alone has 304) and 293 fabric
flops in 24 groups. Those paths had one period (40 ns) of wire delay as their only limit and no
removal check, although the comment names only the release through the synchronizer.

Both bounds and their hold false paths now end at their synchronizer (``-to [get_cells
u_rst_sync_clk.stage*]`` and ``u_rst_sync_fab.stage*``). In ``shift`` the reset pins are timed as
west inputs instead, with 25% of the period against ``clk`` and ``fab_clk`` as every other port
of that mode. Every flop's reset pin now has recovery and removal checks in ``shift``. The hold
false paths of the reset pins take no endpoint in ``func``, because a pin without an input delay
has no hold path there, and they stay because sign-off asks for a bound and a hold cut on each
asynchronous input.

FIFO word bound
---------------

The bound from ``u_stream_in.u_fifo.storage*`` to ``clk`` reached 79 endpoints: the 71 registers
of the popped beat in ``u_stream_in.u_clk`` (``ring_wr_data``, ``ring_wr_ring``, ``ring_wr_valid``,
``config_beat``, ``config_last``) and the eight bits of the FIFO's read pointer (``read_count``,
``read_gray``). The read pointer is reached because the pop decision reads the head word's ring
number and configuration flag. That is still the read of the word, which stays unchanged while it
is read, so the line covered nothing beyond its named path. Its ``-to [get_clocks clk]`` would take
any new ``clk`` endpoint of the word without notice, so it now names those registers. The bound
takes no endpoint's worst setup path: at each of the 79 the worst is the ``clk`` path from the
read pointer through the word select (53 from ``read_count``, 26 from ``read_gray``).

Sign-off after the change
-------------------------

``signoff run signoff/edec.toml -j 3 --only timing,crossings --out build/signoff_exc`` on commit
eaccc98, with the lock copied in first (equal to the project's files). ``--only`` has no group or
check named ``ports``. Port budgets are part of the ``sdc`` check, which the timing group runs. The
run took 8 minutes::

  PASS  crossings    7 of 7 items passed, 41 s
  PASS  slack        42 of 42 items passed, 222 s
  PASS  clocks       16 of 16 items passed, 457 s
  PASS  constrained  19 of 19 items passed, 457 s
  PASS  exceptions   3 of 3 items passed, 457 s
  PASS  sdc          21 of 21 items passed, 457 s
  figures: period_ns=8.169 setup_slack_ns=0.33305 hold_slack_ns=0.083059 timed_endpoints=46150 exceptions=20 excepted_endpoints=628 max_delays_ns=58.169
  SIGNOFF PARTIAL edec (not signed off): 9 passed; not run: lock, design, ...

==================================================  =========  ===================
Figure                                              full6      exceptions1
==================================================  =========  ===================
exceptions                                          20         20
excepted endpoints                                  5,990      628
timed endpoints                                     46,152     46,150
setup slack, ``func`` slow (ns)                     +0.333     +0.333
hold slack, fast (ns)                               +0.083     +0.083
setup slack, ``shift`` slow (ns)                    +25.361    +25.361
recovery slack, ``shift`` slow (ns)                 +34.203    +22.638
removal slack, ``shift``, worst corner (ns)         no check   +0.365 (fast)
port registers of ``clk`` / ``fab_clk``, ``shift``  227 / 194  2,464 / 428
port skew, ``shift`` slow, ``clk`` (ns)             0.175      0.201 (at most 1.2)
==================================================  =========  ===================

The two timed endpoints fewer are the bypass multiplexer inputs, which ended the reset bounds in
``func``. The worst recovery in ``shift`` is still that of ``u_hdr_dec.skid_data[7]`` from
``rst_n``, now against a ``clk`` edge with 10 ns of input budget instead of the 40 ns bound. The
worst removal is that of a freed-beat flop from ``fab_rst_n`` (+0.977 ns slow, +0.365 ns fast).

The early check of the landing checks also passes with the new constraints on full6's global
placement (``signoff run signoff/edec.toml --early build/flow/4_gplace.def``): ``exceptions``,
``constrained`` and ``sdc`` pass, with 628 excepted of 46,134 timed endpoints. The flow itself was
not run again.

What was not checked
--------------------

* Only the first revision was timed. The second revision reads the same constraints and was not
  run. ``runs/signoff.csv`` still records 5,990 excepted and 46,152 timed endpoints for both
  revisions, so the next ``make signoff`` needs ``SIGNOFF_FLAGS=--record``.
* The exception tables are taken at the slow corner alone, with the layout's own SPEF
  (``final.spef``), and sign-off's parasitics differ from it. Which path is worst at an endpoint can
  change with the corner, so the worst-path counts hold for that corner. The reach counts do not
  depend on it.
* That the FIFO word stays unchanged while it is read, and that the Gray codes change one bit at a
  time, rest on the RTL and the bench, as before. No proof was added, and no multicycle or false
  path inside a clock was added.
* The hand-off views were not rebuilt, so their SDC files still hold the old reset bounds until
  ``make views`` runs.
* In ``shift`` the reset pins now have the budget of every other port of that mode. The scan shift
  simulation holds both resets inactive and does not test a reset edge during shift.
