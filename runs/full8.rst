Run full8: both gated revisions, first revision signed off
==========================================================

This run was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 24f2c25, with a
copy of the specification's limits beside it: the clock gating of run gating1 with the narrowed
exceptions of run exceptions1. It took 78 minutes with both sign-offs side by side. A first whole
run of commit cf8190d (full7, before the narrowed exceptions) was stopped in its DRC stage to make
room for this one; every check it had finished passed, including ``frozen`` of the second revision.

The first revision passed, with every goal::

  PASS  power        4 of 4 items passed, 1417 s
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS edec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  power_mw 37.494 (at most 44.7), cell_area_um2 1069797 (at most 1110674), synth_cells 40354 (at most 50880)

The second revision failed one check::

  FAIL  clocks       14 of 16 items passed, 723 s
        fail slew/func/typ_1p20V_25C: 176.6 ps (at most 150), u_hdr_dec.u_frame.index[2]$_DFFE_PP0P_/CLK; 12 of 9767 pins over
  SIGNOFF FAIL edec_rev2 (not signed off): 29 passed; failed: clocks

Diagnosis and fix
-----------------

The six registers of ``u_hdr_dec.u_frame.index`` share the narrow gate ``clockgate$_350``. In the
first revision they stand within 13 um of it. The cut pulls cells in the band towards x = 2,200 um
and cells below the band, east of the south row, towards the row's end, by different factors. Two of
the six registers lay below the top of the south row and landed 110 um east of their gate, whose
small output stage then drove the stretched net at 176.6 ps.

A first fix (commit f39ad06) moved each gate's registers by the gate's own shift, but left alone
any register that would then land over the south row, so this bank stayed parted: sign-off's clock
check on the rebuilt second revision read 179.46 ps on 10 pins. The whole run of that commit
(full9) was stopped at once. The cut now moves a bank that reaches below the band as a whole, by
the pull below the band at the bank's mean position (``eco/rev2/README.rst``); 1,829 cells moved,
the six ``index`` registers stand within 12 um east and 50 um south of their gate, and ``signoff run
signoff/edec_rev2.toml --only clocks`` passed with a worst clock slew of 132.6 ps at the typical
corner. Run full10 signs both revisions off with this change.

Figures
-------

=================================  ==============  ==============  ==============
Figure                             edec full6      edec full8      rev2 full8
                                   (release 1.0)
=================================  ==============  ==============  ==============
setup slack, slow (ns)             +0.333          +0.489          +0.473
hold slack, fast (ns)              +0.083          +0.089          +0.085
workload power (mW)                63.81           37.49           37.47
cell area (um2)                    1,110,674       1,069,797       1,073,131
synthesized cells                  50,880          40,354          40,354
clock latency, slow (ns)           2.92            3.14            3.14
clock skew (ns)                    0.435           0.684           0.637
clock slew, typical (ps)           101             131             177 (fail)
port skew (ns)                     0.175           0.336           0.317
static IR drop                     0.06%           0.08%           0.08%
excepted endpoints                 5,990           628             628
=================================  ==============  ==============  ==============

The worst setup path of the first revision is the staging SRAM's read into its capture register
(``u_stage_ctrl.u_stage_lo.u_macro`` to ``rd_data[31]``, +0.489 ns), no longer the bool loop. The
worst hold path at the fast corner runs from ``u_handoff.sram_wr_addr[3]`` into the handoff SRAM
(+0.089 ns). The clock report on the layout's own extraction gives the worst register path into a
gate enable as +1.478 ns of setup at the slow corner (``u_engine[2].u_core.u_bool.split[1]`` to
``clockgate$_992``) and +0.191 ns of hold at the fast one.

The own checks passed on both layouts: the four-state reset check, the scan shift of the eight
chains (19,662 bits), the clock report at both corners, the outline check, the power breakdown and
the pin comparison (0 moved on the north, south and west edges, 0 SRAMs moved). The run's clone
predates the comparison of each pin file with release 1.0's; run full9 makes it.
