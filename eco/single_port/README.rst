Single-port derivative RTL
==========================

Release 1.6's derivative ``edec_sp`` puts the staging rings, the flag queue and the handoff ring on
single-port macros of the kit. Its RTL is release 1.3's with five patches to the units that own
those memories. Every memory keeps its addresses and content, every read keeps its latency, and
every port carries release 1.3's records in the same order. Only the cycle in which a record
leaves or a credit comes back can move. The testbench is release 1.3's, unchanged, and every one of
its runs must pass on the patched RTL.

Release 1.3's sources are themselves a patched copy (``make error-clear-source``), so ``make``
applies this folder's patches to a copy of that copy, refusing any offset or fuzz. You build it
with ``make single-port-source``, and ``signoff run signoff/edec_sp.toml`` reads the result
through ``build/sp/design.json``, which names the derivative's five memory masters.

Files
-----

===========================  ====================================================================
File                         Content
===========================  ====================================================================
``stage.patch``              ``u_stage`` (RM_IHPSG13_1P_512x64) in place of ``u_stage_lo`` and
                             ``u_stage_hi``: the ring write first, the readers in the cycles
                             left, and the checks on each grant's wait and on the port's sharing
``flag_queue.patch``         ``u_flag_queue`` on RM_IHPSG13_1P_512x16: the header decoder writes
                             in any cycle that no read takes
``handoff.patch``            ``u_handoff`` on RM_IHPSG13_1P_512x32: phase *e* to consumer *e*'s
                             read, else its producer's write, and the context bound over every
                             context from either source
``ring_write_check.patch``   the check that every beat the ring write takes is on ``u_stage``'s
                             port in the next cycle, at its address and with its data
``two_port_wrappers.patch``  removes the two-port wrappers, which nothing instantiates any more
``models.f``                 the simulator's model list for release 1.3's memories and the
                             derivative's, passed to the bench scripts as ``BENCH_MODELS``
``source.mk``                copies ``build/error_clear/src`` to ``build/sp/src``, applies the
                             five patches in order, checks the testbench against release 1.3's
                             and writes ``build/sp/design.json``
``bench.mk``                 the bench runs with the probe, the directed runs, the record
                             comparison against release 1.3 and the demonstrations below
``probe.sv``                 counts bound into ``edec`` for the bench runs: each reader's longest
                             grant wait, cycles with all five readers eligible, handoff waits and
                             sources, and the pending accesses that each reset meets
``directed.patch``           release 1.3's testbench with the directed runs added, applied to a
                             copy in ``build/sp/directed``
``make_cases.py``            the directed runs' cases, written to ``build/sp/cases`` by the
                             reference model
``*_demo.patch``             mutants of the derivative's own logic for the demonstrations only:
                             a reader left out of the staging requests, requests held back by
                             the previous cycle's write, a ring write one cycle late, the
                             producer's write ahead of the consumer's read in a handoff turn,
                             and one staging bit written inverted
===========================  ====================================================================

Each patch begins with a short text that gives the reason of each hunk, and ``patch`` skips that
text.

Checks
------

=============================  ===========================================================  ===============================
Target                         What runs                                                    Expected
=============================  ===========================================================  ===============================
``single-port-bench``          every locked bench run on the patched RTL with the probe,    12 of 12 pass; 337 cycles a
                               and release 1.3's workload                                   macroblock on both
``single-port-directed``       full-rate streaming with all five readers asking, 1, 2, 4    5 of 5 pass, each checking its
                               and 8 partitions with runs of skipped macroblocks, with and  records against the model
                               without backpressure, and resets of either domain and
                               aborts against every kind of pending access
``single-port-starve-demo``    the ``tokens`` run with reader 2 left out of the requests    fails on
                                                                                            ``grant_within_250_cycles``
``single-port-sharing-demo``   the ``tokens`` run with the requests held back by the        fails on the check that no read
                               previous cycle's write                                       is granted in a ring write cycle
``single-port-write-demo``     the ``tokens`` run with each ring write a cycle late and     the bench passes; fails on
                               reads kept out of that cycle                                 ``ring_write_next_cycle`` alone
``single-port-handoff-demo``   the ``modes`` run with the producer's write taking the       the bench passes; fails on
                               turn before its consumer's read                              ``context_within_6_cycles``
``port-trace-sp``              every locked run against release 1.3's RTL, by record        11 of 12 equal; ``reset_both``
                               (``m_axis`` row by row)                                      differs (below)
``port-trace-sp-demo``         bit 0 written inverted at staging address 60 (ring 1)        fails on the first record that
                                                                                            differs
=============================  ===========================================================  ===============================

The record comparison cannot match ``reset_both``: that run draws its DMA gaps and its reset
points from one random generator, and its DMA follows ``dma_req``, whose credits come back a few
cycles later on the derivative, so the resets land elsewhere and the two runs decode different
frames. It stays in as a listed miss.
