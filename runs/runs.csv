run,date,commit,stage,clk_wns_ns,clk_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,note
place1,2026-12-23,ca72c94,detailed placement,0.572,0.000,,0 (trial global route),,1013359,first full-size placement; ideal clocks; slow corner; 15 slew misses at u_prob_lo pins
route1,2026-12-23,a502b71,GDS,0.517,0.000,0.069,1 edge by 1 track over derated capacity (free tracks),0,,netlist of 8dfd60d; sign-off timing group: 48 trunk nets unannotated; 206 ports without buffer; slew and load at 2 SRAM pins; clock slew 152 ps at typical
route2,2026-12-23,20a9368,GDS,0.511,0.000,0.052,13 edges by 18 tracks over derated capacity (free tracks),0,1055420,netlist of 8dfd60d; timing and layout groups: clock slew 174 ps at typical in the u_prob_lo channels; 9 tied RESET_B pins at 2.94 ns slew
route3,2026-12-23,049a7fc,GDS,-0.264,-0.264,0.057,1 edge by 1 track over derated capacity (free tracks),0,,netlist of 8dfd60d; timing group: clocks and limits pass; broadcast from u_hdr_dec to engine 0 u_prob_lo misses setup (no repeater in this RTL)
full1,2026-12-23,049a7fc,whole sign-off,0.325,0.000,0.029,0 after the incremental route (19 edges by 20 tracks in the first pass),0,1092118,RTL of 41cfc79; SIGNOFF FAIL with 26 passed; misses: crossings unlisted; 87 fF at a u_prob_lo read-data pin; mutants 70%; no recorded figures; DRC and LVS clean
route4,2026-12-23,3ef6637,GDS,0.218,0.000,0.042,0 after the incremental route (16 edges by 16 tracks in the first pass),0,1090942,timing and layout groups: 9 RESET_B pins of a reset buffer at 2.56 ns slew against 2.51; clock report fails on a gated register ending chain 5
route5,2026-12-23,6eb45b8,GDS,0.390,0.000,0.038,48 edges by 48 tracks over derated capacity (free tracks),0,1093769,timing routing antenna and placement groups pass; 817 repair cells pulled into the u_prob_lo fences; clock report and scan shift of all 8 chains pass
route6,2026-12-24,5cbda37,GDS,0.360,0.000,0.025,11 edges by 11 tracks over derated capacity (free tracks),0,1105600,timing routing antenna placement grid and macros groups all pass; 1697 reset drivers at size 4; clock report and scan shift of all 8 chains pass
full2,2026-12-24,2593f8e,whole sign-off (stopped in DRC),,,,,,,27 checks passed; stopped in the DRC deck once a stale pending row was seen to fail the record check
full3,2026-12-24,1ce8c89,whole sign-off,0.360,0.000,0.025,0 after the incremental route,0,1105620,SIGNOFF PASS with 29 checks; own checks pass (four-state; scan shift of 8 chains; clock report)
route7,2026-12-24,7652e79,GDS,0.438,0.000,0.056,1 edge by 1 track in the first pass; 11 edges by 11 tracks after repair,0,1103003,rebuild of the full3 floorplan; overflow at the outlets between engines 2 and 3 and 0 and 1; flow estimates
route8,2026-12-24,661bea8,GDS,0.525,0.000,0.068,0 in both passes,0,1103224,outlets 100 um at 10% and south pin gap 140 um; flow estimates
trial2,2026-12-24,661bea8,global route (second revision outline),0.518,0.000,0.100,0 in both passes,,1101522,frozen netlist placed afresh in 4021.92 x 1058.40 um; 56.0% after repair; flow estimates
rev1_t1,2026-12-24,2994d75,sign-off layout and timing groups,0.517,0.000,0.045,0 in both passes,0,1105800,first revision on the route8 floorplan; placement grid macros antenna routing electrical slack clocks sdc power pass
eco1,2026-12-24,11a761a,sign-off layout timing and frozen groups,0.390,0.000,0.061,0,0,1114400,second revision by ECO; frozen logic fails (840 cones rebuilt by setup repair); clock-pin slew 190 ps at typical on 16 pins
eco2,2026-12-24,8893235,sign-off frozen electrical slack clocks placement,0.406,0.000,0.033,0,0,1108100,second revision by ECO with setup repair held to sizes and buffers; own checks pass (scan shift; clock report; outline 55.8%; pin comparison)
timing1a,2026-12-24,7652e79,GDS,0.360,0.000,0.025,11 edges by 11 tracks over derated capacity (free tracks),0,1105616,slack clocks and electrical groups pass; clock skew 0.522 ns; 1795 hold cells; same figures as full3
timing1b,2026-12-24,a0d5f67,GDS,0.467,0.000,0.089,3 edges by 3 tracks over derated capacity (free tracks),0,1108185,gates and channels fed one trunk stage ahead and 19 pad buffers at early branches; hold margin 0.15 ns; clock skew 0.292 ns; 1857 hold cells; slack clocks and electrical groups pass
mutants2a,2026-12-24,7652e79,mutants,,,,,,,default draw: all 26 of 30 and control 18 of 20 caught (pass); survivors 2 3 14 23 and control 90 100
mutants2b,2026-12-24,7652e79,mutants,,,,,,,draw of seed 2: all 24 of 30 (fail) and control 19 of 20; survivors 5 8 15 16 21 29 and control 100
mutants2c,2026-12-24,b7beee8,mutants,,,,,,,default draw with bench and coverage: all 27 of 30 and control 18 of 20 (pass); bench 16 of 16; survivors 2 3 14
mutants2d,2026-12-24,b7beee8,mutants,,,,,,,draw of seed 2 with bench and coverage: all 26 of 30 and control 19 of 20 (pass); bench 16 of 16; survivors 8 16 21 29
full4,2026-12-24,16213d6,whole sign-off of both revisions,0.517,0.000,0.045,0 in both passes,0,1105840,edec SIGNOFF PASS with 29 checks; edec_rev2 killed for want of memory after 26 checks passed; own checks pass on both
full5,2026-12-24,ee64c3e,whole sign-off (edec),0.333,0.000,0.083,0 in both passes,0,1110674,SIGNOFF PASS with 29 checks and the outline goal; figures recorded; own checks pass at 1cc7f67 (clock report on extracted parasitics); release passes
full5_rev2,2026-12-24,ee64c3e,whole sign-off (edec_rev2),0.375,0.000,0.099,0 in both passes,0,1114281,SIGNOFF PASS with 30 checks (frozen logic and pins; cut die goal); run again alone after a kill for want of memory; pin comparison 0 moved on N S W
mutants3a,2026-12-24,e85aae4,mutants,,,,,,,default draw with bench and coverage on the new bench (abort order check and case ahead): all 27 of 30 and control 19 of 20 (pass); survivors 2 3 14 and control 100
mutants3b,2026-12-24,d9d60cd,mutants,,,,,,,draw of seed 2 with lock design bench and coverage: all 26 of 30 and control 19 of 20 (pass); survivors 8 16 21 29 and control 100
full6,2026-12-24,d9d60cd,whole sign-off (edec),0.333,0.000,0.083,0 in both passes,0,1110674,SIGNOFF PASS with 29 checks; final DEF byte-identical to full5; mutants all 27 of 30 and control 19 of 20; own checks pass
full6_rev2,2026-12-24,d9d60cd,whole sign-off (edec_rev2),0.375,0.000,0.099,0 in both passes,0,1114281,SIGNOFF PASS with 30 checks beside full6; final DEF byte-identical to full5_rev2; pin comparison 0 moved on N S W
ring1,2026-12-24,d3317cf,formal proof,,,,,,,ring-full proof (default 14): all 9 rings never written while full by k-induction on smtbmc --syn z3 (119 to 245 s each) with covers reaching a write at 55 beats; the word-level model left ring 8 open after 37 min on Yices and ring 2 open after 33 min on z3; demo with 57 credits fails at step 91
census1,2026-12-24,f06f94d,register census (RTL and workload),,,,,,,9809 register bits in 462 groups from 9875 elaborated (66 constant); bench PASS at 337 cycles per MB; enable share 13% bit-weighted; gate 1.831 uW against 4.458 uW clock power per bit (full6 typical) so gating pays from 1 bit below share 0.59; groups of 8 bits or more: 204 gates for an estimated 26 mW
exceptions1,2026-12-24,eaccc98,sign-off timing and crossings (edec),0.333,0.000,0.083,,,,full6 layout with narrowed exceptions: reset bounds and hold cuts end at their synchronizers and the FIFO word bound names its 79 registers; resets timed as inputs in shift; excepted endpoints 5990 to 628 and timed 46152 to 46150; timing and crossings pass
gating1a,2026-12-24,e49469c,synthesis,,,,,,,clock gating on the functional constraints: 0 gates for any minimum bank width; every register sits behind the untimed test-mode reset bypass
gating1b,2026-12-24,15fcb0f,partial sign-off (edec),0.532,0.000,0.090,0 in both passes,0,,synthesis constraints time the reset and test pins: 1128 inferred gates for 5897 bits and 39746 cells; power 36.117 mW (goal 44.7); power slack clocks electrical structure crossings equiv rtl size pass
gating1c,2026-12-24,5a2a693,partial sign-off (edec),0.489,0.000,0.089,0 in both passes,0,,with the narrowed exceptions: 1088 gates for 5662 bits; power 37.494 mW; timing crossings power equiv rtl structure size pass; excepted endpoints 628
full7,2026-12-24,cf8190d,whole sign-off of both revisions (stopped),,,,,,,stopped in the DRC stage to make room for full8 after the exceptions merge; every finished check of both revisions passed
full8,2026-12-25,24f2c25,whole sign-off (edec),0.489,0.000,0.089,0 in both passes,0,1069797,SIGNOFF PASS with 29 checks and every goal; power 37.494 mW (goal 44.7); own checks pass
full8_rev2,2026-12-25,24f2c25,whole sign-off (edec_rev2),0.473,0.000,0.085,0 in both passes,0,1073131,FAIL clocks: slew 176.6 ps at typical on 12 pins of one narrow gate whose bank the cut parted; fixed in f39ad06
full9,2026-12-25,f39ad06,whole sign-off of both revisions (stopped),,,,,,,stopped at once: the cut's first bank fix left u_frame.index parted (clock slew 179.46 ps on 10 pins by a partial sign-off of the rebuilt second revision)
rev2clk,2026-12-25,94afea8,partial sign-off (edec_rev2 clocks),,,,,,,banks that reach below the band move whole in the cut: clocks 16 of 16 pass; worst clock slew 132.6 ps at typical
full10,2026-12-25,94afea8,whole sign-off (edec),0.489,0.000,0.089,0 in both passes,0,1069797,SIGNOFF PASS with 29 checks and every goal (power 37.494 mW); final DEF byte-identical to full8; own checks pass; pins equal release 1.0's
full10_rev2,2026-12-25,94afea8,whole sign-off (edec_rev2),0.478,0.000,0.094,0 in both passes,0,1072855,SIGNOFF PASS with 30 checks (frozen logic and pins; clock slew 133 ps); power 37.480 mW; pin comparison 0 moved on N S W; pins equal release 1.0's
release11,2026-12-25,94afea8,release sign-off of both revisions,0.489,0.000,0.089,,0,1069797,signoff run --release: edec SIGNOFF PASS (30 checks) and edec_rev2 SIGNOFF PASS (31) with every recorded figure within 2%
views11,2026-12-25,f365cf2,hand-off views of both revisions,,,,,,,make views-all on full10's layouts: first a crash on the functional SDC (cell variable written as handles) then a missing clock in the shift SDC; both writer faults fixed; every view check passes
skew1,2026-12-25,83a6de2,partial sign-off (clocks slack electrical power),0.408,0.000,0.091,0,,1076534,narrow gates centred on their banks and gate trees built last; clk skew 0.303 ns (clock report 0.269 at slow and 0.149 at fast); port skew 0.203 ns; clock slew 134.5 ps; power 40.47 mW
spares1a,2026-12-25,2543e45,spare stage (first revision),,,,,,,grid rows stopped 25 um short of the east edge: 96 clusters; 61 registers beyond 150 um (up to 197.4 um); last points moved inside the edge: 99 clusters and 146.1 um
spares1b,2026-12-25,2543e45,partial sign-off (structure placement equiv electrical slack),,,,,,,structure fails on 99 undriven spare clock pins (clock pins have their own type and were not tied); placement equiv electrical slack pass
spares1c,2026-12-25,7e0331f,spare stage (second revision),,,,,,,clusters pulled with the cut: 312 registers beyond 150 um; held in place: 44 beyond; straddling clusters moved west and held: 94 clusters and 146.1 um
base12,2026-12-25,6b1bf7f,whole sign-off (edec),0.381,0.000,0.064,0 in both passes,0,1109700,base of release 1.2: SIGNOFF PASS with 29 checks and every goal (power 40.65 mW); 99 spare clusters; clk skew 0.287 ns; own checks pass
base12_rev2,2026-12-25,6b1bf7f,whole sign-off (edec_rev2),0.378,0.000,0.109,0 in both passes,0,1110337,base of release 1.2: SIGNOFF PASS with 30 checks (frozen logic and pins against the first revision with 5 spare clusters out); 94 clusters; 0 pins moved on N S W
eco12,2026-12-25,55c2c28,whole sign-off (edec),0.381,0.000,0.064,0 in both passes,0,1109700,status count ECO on the base of base12: SIGNOFF PASS with 30 checks and every goal; frozen base layers placement tree ports pins outline (0 cells added removed moved resized; 2 nets rerouted); equiv and rtl against the changed RTL; patch takes no spare cell
eco12_rev2,2026-12-25,55c2c28,whole sign-off (edec_rev2),0.378,0.000,0.109,0 in both passes,0,1110337,status count ECO on the cut base: SIGNOFF PASS with 30 checks and every goal; 0 cells added removed moved resized; 2 nets rerouted; own checks pass; make signoff ended with exit 2 at the mask comparison (base GDS never merged)
masks12,2026-12-25,f71db9f,mask comparison of both revisions,,,,,,,make frame-count-masks in eco12's checkout after the fix: Metal2 Via1 Via2 Metal3 differ in both revisions (12 2 4 9 and 11 2 3 9 shapes); no other layer; PASS
views12,2026-12-25,55c2c28,hand-off views of both revisions,,,,,,,make views-all on eco12's ECO layouts with the changed RTL's netlist: every view check passes; LEF equal to the base's
release12,2026-12-25,f71db9f,release sign-off of both revisions,0.381,0.000,0.064,,0,1109700,signoff run --release in eco12's checkout: edec and edec_rev2 SIGNOFF PASS (31 checks each) with every recorded figure within 2%
trial13,2026-12-25,1b48636,partial sign-off of both revisions (logic layout timing),0.381,0.000,0.064,,,1109700,working tree with the uncommitted release 1.3 patch and layouts: size structure placement antenna grid crossings parasitics electrical corners slack equiv clocks constrained sdc exceptions frozen macros rtl lvs passed on both; stopped during drc to free memory for eco13 (drc power ir routing goals not finished)
bench13,2026-12-25,f65dd55,bench coverage and mutants of the release 1.3 bench,,,,,,,signoff --only bench then coverage and mutants on the RTL with both changes (working tree): 16 of 16 bench items; lines 99.222% branches 98.375%; mutants 26 of 30 (survivor 24 new: short proof out of time) and 19 of 20; error-clear-bench-demo: 5 checks fail on release 1.2 RTL and 3 on mutants
eco13,2026-12-25,d3e0923,whole sign-off (edec),0.381,0.000,0.064,,0,1109700,error clear ECO on release 1.2's layout: SIGNOFF PASS with 30 checks and every goal; frozen against the base layers of base12 (0 cells added removed moved resized; 6 nets rerouted of which 4 in 1.3); spare_c16_nor2b_1 taken; equiv and rtl against the RTL with both changes; mutants 26 of 30
eco13_rev2,2026-12-25,d3e0923,whole sign-off (edec_rev2),0.378,0.000,0.109,,0,1110337,error clear ECO on the cut base's release 1.2 layout: SIGNOFF PASS with 30 checks and every goal; 0 cells added removed moved resized; 6 nets rerouted; own checks and the four mask comparisons pass (Metal2 to Metal4 and Via1 to Via3 only)
release13,2026-12-25,d3e0923,release sign-off of both revisions,0.381,0.000,0.064,,0,1109700,signoff run --release in eco13's checkout: edec and edec_rev2 SIGNOFF PASS (31 checks each) with every recorded figure within 2%
views13,2026-12-25,d3e0923,hand-off views of both revisions,,,,,,,make views-all on eco13's layouts with the netlist of the RTL with both changes: every view check passes; LEF equal to release 1.2's; Liberty values within 0.6 ps of release 1.2's
final13,2026-12-25,4e2b6a1,make signoff end to end (both revisions),0.381,0.000,0.064,,0,1109700,release 1.3's checkout on a clean clone: every final DEF byte-identical to eco13's; edec and edec_rev2 SIGNOFF PASS (31 checks each with the record check; 91 of 92 figures equal to eco13's); own checks and the four mask comparisons pass; exit 0 after 90 minutes
compact1,2026-12-25,c2590ad,whole sign-off (edec_compact) stopped after the timing groups,-0.007,-0.007,,0,,,first floorplan of the compact derivative (237 rows; u_handoff in the north row; density 0.72): global route without overflow (1.10% of routing cells above 90%); sign-off setup -0.007 ns on engine 0's bool loop; fab_clk port skew 0.94 ns from the spare beat's clock gates; clock slew 161 ps at typical; stopped for compact2
compact2,2026-12-25,a5063b8,whole sign-off (edec_compact),0.350,0.000,0.108,0,0,1108393,compact derivative with its own synthesis (release 1.3's gating) and 0.3 ns setup margin: SIGNOFF PASS with 29 checks and every goal (die 3374863 um2; 38.60 mW; cell area 1108393 um2); recorded; own checks and views pass
release14,2026-12-25,15c1c29,release sign-off (edec_compact),0.350,0.000,0.108,,0,1108393,signoff run --release on compact2's layout: SIGNOFF PASS (30 checks) with every recorded figure within 2%
views14,2026-12-25,922993f,hand-off views (edec_compact),,,,,,,make views-compact on compact2's layout: every view check passes; LEF 3674.16 x 918.54 um with 248 pins; Liberty at slow typical and fast
final14,2026-12-25,f407491,make signoff end to end (both revisions and the derivative),0.350,0.000,0.064,,0,1108393,release 1.4's checkout on a clean clone: every final DEF byte-identical to eco13's and compact2's; edec and edec_rev2 SIGNOFF PASS (31 checks each) and edec_compact SIGNOFF PASS (30 checks) with the record check; own checks and the four mask comparisons pass; exit 0 after 130 minutes
budget1,2026-12-25,8cf75d8,timing of compact2's layout at 7.692 ns,-0.112,,0.108,,,1108393,scripts/path_groups.tcl on compact2's routed layout with sign-off's slow extraction: SRAM reads -0.112 ns (28 endpoints); loop first cycle -0.074 ns through the 11-way select; second cycle +0.662 ns; every other group +0.77 ns or more
fast0,2026-12-25,86d0fbc,global route (speed grade flow on release 1.3's netlist),0.016,,0.150,0,,1120860,three trials: fences of the whole band (wire 5.11 m against 2.74 m; registers 306 um from spares); sized fences with late gates moved in three rounds (880 pads; 1139028 um2); one round and slew 0.20 ns (581 pads)
fast1,2026-12-25,86d0fbc,GDS and sign-off timing (edec_fast),0.039,0.000,0.101,0,,,patched RTL; loop cycles +0.746 and +1.038 ns at global routing; sign-off electrical fails: clk_late2_3 drives 64 gates (limit 8)
fast2,2026-12-25,08c74a8,whole sign-off stopped (edec_fast),,,,0,,1123871,late gates' buffers split at the fanout limit; sign-off electrical fails: trunk net clk_arm_w_4 drives 12 loads; other checks up to routing pass
fast3,2026-12-25,0492e17,whole sign-off stopped at DRC (edec_fast),0.329,0.000,0.103,0,,1125627,a lead climbs the trunk past a full net: timing and electrical pass; workload 43.28 mW over the goal of 43.0 mW (engine configuration copies 1.45 mW ungated)
fast4,2026-12-25,0492e17,GDS (edec_fast),0.042,,0.044,0,,1136852,flow's own timing: engine gates on the engine's tap; register skew 0.727 ns against fast3's 0.604 ns and 893 pads; not kept
fast5,2026-12-25,0492e17,GDS (edec_fast),-0.280,,0.101,0,,1135742,flow's own timing: clock slew target 0.22 ns; a read request into the staging arbiter at -0.280 ns and 911 pads; not kept
fast6,2026-12-25,eaf0e1d,whole sign-off (edec_fast),0.112,0.000,0.082,0,0,1133269,speed grade with the configuration copies gated and setup repaired on the routed extraction: SIGNOFF PASS with 29 checks and every goal (40.93 mW; cell area 1133269 um2; die 3374863 um2; 337 cycles a macroblock); recorded; own checks and views pass
views15,2026-12-25,d0971f4,hand-off views (edec_fast),0.112,,0.082,,,,make views-fast on fast6's layout: every view check passes; LEF 3674.16 x 918.54 um with 248 pins; Liberty at slow typical and fast; SDC by mode and corner at 7.692 ns
release15,2026-12-25,e2a58e1,release sign-off (edec_fast),0.112,0.000,0.082,,0,1133269,signoff run --release on fast6's layout: SIGNOFF PASS (30 checks) with every recorded figure within 2%
final15,2026-12-25,e17088b,make signoff end to end (both revisions and both derivatives),0.112,0.000,0.082,,0,1133269,release 1.5's checkout on a clean clone: every final DEF byte-identical to eco13's compact2's and fast6's; edec and edec_rev2 SIGNOFF PASS (31 checks each) and edec_compact and edec_fast SIGNOFF PASS (30 checks each) with the record check; own checks and the four mask comparisons pass; exit 0 after 144 minutes
sp1,2026-12-26,6f8f63e,global route (edec_sp),-0.092,,0.150,0,,1120812,single-port derivative's first floorplan: u_handoff 360 um east of the north pin gap; slack by path group at global routing (second bool cycle +0.164 ns); 1.21% of routing cells above 90% with a hot place under u_handoff where the staging arbiter and the ring's registers meet; not kept
sp2,2026-12-26,6f8f63e,global route (edec_sp),0.375,,0.150,0,,1101283,u_handoff 520 um east of the pin gap over its own registers: every group improved (+0.375 ns at global routing); 0.99% above 90%; kept
sp3,2026-12-26,6f8f63e,global route (edec_sp),0.149,,0.150,0,,1100658,u_handoff right after the pin gap to open the row over the arbiter: worse on every measure (+0.149 ns; 1.16% above 90%); the arbiter and the ring's registers met again at x 1540 um; dropped
sp4,2026-12-26,0cbd875,whole sign-off (edec_sp),0.356,0.000,0.127,0,0,1116444,single-port derivative on sp2's north row with the routed repair stage: SIGNOFF PASS with every goal (39.29 mW; cell area 1116444 um2; die 3102812 um2; 337 cycles a macroblock); recorded; own checks and views pass
release16,2026-12-26,1c5ba7d,release sign-off (edec_sp),0.356,0.000,0.127,,0,1116444,signoff run --release on sp4's layout: SIGNOFF PASS (30 checks) with every recorded figure within 2%; views of sp4's layout pass every view check
final16,2026-12-26,8b1ae56,make signoff end to end (both revisions and three derivatives),0.356,0.000,0.127,,0,1116444,release 1.6's checkout on a clean clone: every final DEF byte-identical to eco13's compact2's fast6's and sp4's; edec and edec_rev2 SIGNOFF PASS (31 checks each) and edec_compact edec_fast and edec_sp SIGNOFF PASS (30 checks each) with the record check; own checks and the four mask comparisons pass; exit 0 after 197 minutes
sp5,2026-12-26,2450578,whole sign-off (edec_sp),0.356,0.000,0.127,,0,1116444,ring write check in place of the stream FIFO check (which could not fail) and demonstrations on mutants of the changed logic: netlist and final DEF byte-identical to sp4; SIGNOFF PASS (30 checks) with the record check; mutants 27/30 and 19/20 with sp4's survivors; local CI 18 of 18
