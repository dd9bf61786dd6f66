Run base12: the base layers of release 1.2, signed off
======================================================

This run was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 6b1bf7f, with a
copy of the specification's limits beside it. It laid both revisions out again from the RTL of
41cfc79 with the changes of release 1.2's base: the merge's output and skid registers without clock
gates, the clock tree of run skew1 and the spare cells of run spares1. At that commit the two
configurations were still those of the base (``signoff/edec.toml`` without a frozen table,
``signoff/edec_rev2.toml`` frozen against the first revision's routed DEF), so this is the base's
own sign-off. It took 82 minutes, both sign-offs side by side, and both passed::

  PASS  frozen       5 of 5 items passed, 416 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS edec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS edec_rev2: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check passed on both layouts: the four-state reset check, the scan shift through the
eight chains (19,662 bits each), the clock report at both corners, the outline check, the power
breakdown, the spare reports, the comparison of the two revisions' pins (0 moved on the north, south
and west edges, 67 east pins moved with the edge, 0 SRAMs moved) and the comparison of each pin
file with release 1.0's, line for line. The final DEFs are byte-identical to those of the working
build of the same commit, from which the spare figures of run spares1 were read. The second
revision's frozen table passed with the five spare clusters taken out (``logic``, ``ports``,
``pins`` and ``pin_order``), and the electrical check passed with each cluster's low tie on 29 pins.
The figures were written to the clone's ``runs/signoff.csv``; the committed file holds those of run
eco12, which replaced them.

Figures
-------

======================================  ==============  ==============  ==============  ==============
Figure                                  edec 1.1        edec 1.2 base   rev2 1.1        rev2 1.2 base
                                        (full10)        (base12)        (full10)        (base12)
======================================  ==============  ==============  ==============  ==============
workload power (mW)                     37.49           40.65           37.48           40.63
setup slack, slow (ns)                  +0.489          +0.381          +0.478          +0.378
hold slack, fast (ns)                   +0.089          +0.064          +0.094          +0.109
cell area, spares counted (um2)         1,069,797       1,109,700       1,072,855       1,110,337
synthesized cells                       40,354          40,888          40,354          40,888
placed cells                            54,397          56,412          54,809          56,702
clock latency, slow (ns)                3.14            3.06            3.14            3.06
clock skew (ns)                         0.684           0.287           0.654           0.306
port skew (ns)                          0.336           0.198           0.319           0.206
clock slew, typical (ps)                131             132             133             135
static IR drop                          0.08%           0.07%           0.08%           0.08%
spare clusters, cells                   none            99, 1,584       none            94, 1,504
======================================  ==============  ==============  ==============  ==============

The cell area goal (at most 1,110,674 um2, release 1.0's) holds with 974 um2 to spare in the first
revision and 337 um2 in the second. The spares take 22,633 and 21,490 um2 of it, the trees below
the narrow gates about 6,700 (run skew1), the merge's multiplexers about 3,600 (the synthesis of
commit 8ed4508: 40,901 cells against 40,367), and repair and hold cells the rest. The power rose by 3.2 mW, nearly all of it in the
narrow gates' trees (run skew1). The merge's bank without gates takes 1.14 mW against 1.18 in
release 1.1 (``make power-breakdown``).

The worst setup path is an engine's channel capture into its bool loop
(``u_engine[3].u_core.u_prob_lo.rd_data[37]`` to ``u_bool.split[7]``, +0.381 ns), and the worst hold
path a handoff write into ``u_handoff``'s SRAM (``sram_wr_data[3]``, +0.064 ns at the fast corner).
The clock report on the extracted layouts gives 2.829, 2.917 and 3.070 ns (min, mean and max) for
the ``clk`` registers of the first revision at the slow corner, a skew of 0.241 ns (0.238 in the
second), and the worst path into a clock gate's enable has 1.183 ns of setup at the slow corner and
0.201 ns of hold at the fast one.
Coverage (lines 99.1%, branches 98.3%) and mutants (90% and 95%) are those of the frozen bench.

Not run
-------

The release bars (``--release``) were not run on the base, since the release is the ECO's (run
eco12). The views of the base were not made; only its LEF was written once, to compare it with the
ECO's.
