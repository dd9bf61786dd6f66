Run full4: first whole run of both revisions
=============================================

This run was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 16213d6: both
revisions built to GDS, the two whole sign-offs side by side, then the project's own checks on
each layout. Its layouts have the wider outlets of route8 and the ECO of eco2, but not yet the
balanced clock branches of timing1 or the bench changes of mutants2. It took 93 minutes.

The first revision ended in a pass, with the outline goal met::

  PASS  goals        2 of 2 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS edec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The second revision's run was killed by the kernel for want of memory 75 minutes in, once run
full5 had been started beside it (four whole runs on one machine). By then 26 of its checks had
passed, ``frozen``, ``equiv``, ``crossings``, ``gatesim``, ``mutants``, ``routing`` and ``ir``
among them, and ``rtl``, ``lvs``, ``drc``, ``goals`` and ``record`` had not finished::

  Out of memory: Killed process 22027 (python3) total-vm:13607768kB, anon-rss:8339680kB
  make[1]: *** [Makefile:235: signoff-edec_rev2] Error 137

The own checks passed on both layouts: the four-state check, the scan shift of all eight chains
on each final netlist, the clock report at both corners on each layout, the floorplan check of
each final layout, and the pin comparison (0 pins moved on the north, south and west edges, 67
east pins moved with the edge, 0 SRAMs moved).

================================  ==============  ==============
Figure                            edec            edec_rev2
================================  ==============  ==============
verdict                           PASS            killed
setup slack, worst (ns)           +0.517          (not reported)
hold slack, worst (ns)            +0.045          (not reported)
die area (um2)                    4,480,840       4,256,800
cell area (um2)                   1,105,840
power, workload (mW)              63.5
================================  ==============  ==============

Two whole runs side by side took 22 to 33 GB of memory here; four do not fit in 47 GB. The second revision was
signed off in full5 (runs/full5.rst).
