run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
units-1/fp32_add,4a8b017,synthesis (unit),0,0,,,,127.3,957,"met at 1000 ps by the layout estimate; a speed build leaves 399 ps"
units-1/lane,4a8b017,synthesis (unit),1,0,,,,542.7,3373,"lane loop through the adder and thread select; a speed build leaves 294 ps; RTL from the working tree"
units-1/fitter,4a8b017,synthesis (unit),1,0,,,,399.8,2845,"a speed build leaves 286 ps; RTL from the working tree"
units-1/input,4a8b017,synthesis (unit),13,0,,,,1370.4,9235,"one-tile staging; RTL from the working tree"
units-1/coder,4a8b017,synthesis (unit),12,0,,,,97.7,685,
units-1/packer,4a8b017,synthesis (unit),12,0,,,,790.0,5475,
units-1/sector_fifo,4a8b017,synthesis (unit),51,0,,,,1196.7,2015,"area includes four two-port macros"
units-1/formatter,4a8b017,synthesis (unit),9,0,,,,186.1,1270,
units-1/metadata,4a8b017,synthesis (unit),4,0,,,,933.6,1713,"area includes the metadata macro"
units-1/joined,2d36532,synthesis (trial top),3,0,,,,17253.5,61959,"units joined under a trial top; 9 macros included; 18085 INVx1 behind inverted-output flip-flops"
synth-1,0bebb4c,synthesis,1,0,,,,17275.7,62195,"layout estimate at SS; -49 ps with fan-out wires before buffering; SLVT 4.7%; equivalent to the RTL"
synth-2-aim90,409202e,synthesis (trial),92,0,,,,17303.5,62354,"aim at 90% of the period; -104 ps with fan-out wires; not kept"
synth-2,409202e,synthesis,53,0,,,,17278.4,62385,"aim at 95% of the period; -13 ps with fan-out wires; SLVT 4.3%; equivalent to the RTL"
place-eq-1,a9cced1,equivalence (placed netlist),,,,,,,71897,"the flow's placed netlist from synth-2, 20179 scan flip-flops stitched, equal to the RTL with scan_en at 0; SLVT 17.1% after the flow's repair"
place-1/equal-lanes,e3b793c,placement (trial),-3453,-67230315,-18.6,0.097,,19855.9,71248,"first floorplan with equal lane regions and no ring node region; functional -89.1 ps and -8287 ps without the paths from scan_en; area and cells with the macros"
place-1,6aed5c1,placement,-3485,-67411952,-11.1,0.098,,19897.2,71553,"scan_en's ring_clk delay fails 20179 ends; functional -92.7 ps and -1563 ps; 54.1% utilization at the floorplan; SLVT 11.9%; area and cells with the macros"
place-1/scan-en-setup-free,c5f5df6,placement (trial),35,0,-4.9,0.098,,19407.1,67601,"constraints copied with a setup-only false path from scan_en; +109 ps and hold +1.6 ps after the flow's timing repair; SLVT 1.6%; area and cells with the macros"
place-2,a868196,placement,-3489,-67299863,-11.0,0.097,,19625.2,70457,"FIFO macros with their own M5 straps and M7 every 10.8 um: static drop estimate 1.53% VDD, 1.64% VSS (was 4.60%); functional -70.0 ps and -515 ps; SLVT 8.4%; area and cells with the macros"
place-3,f9df4aa,placement,-23.1,-98.0,-2.5,0.098,,19440,67952,"scan_en setup-only false path in the layout's constraints; worst path lane 3's recurrence; ideal clocks, no repair after placement; SLVT 1.3%; area with the macros"
cts-1/nearest-leaf,ae7718e,clock tree (trial),7,0,-75.0,,,,,"SRAM clock pins on the nearest leaf net, 55 to 102 um from its driver at the banks; hold margin 15 ps; hold repair stopped at its cap of 14874 buffers; not kept; placement parasitics"
cts-1,ae7718e,clock tree,41,0,7.7,,,20844.8,82171,"placement copy of c5f5df6 with the interim two-port grid; each SRAM on a BUFx12f of its own; 14211 hold buffers; scan_en setup check dropped in a build copy of the constraints; placement parasitics; area and cells with the macros"
route-1/grt-m4-20,ae7718e,global route (trial),46,0,10.0,83,,,,"M4 to M7 adjustment 0.20; gcell edges over adjusted capacity after repair, none over real tracks; not kept"
route-1/grt,ae7718e,global route,46,0,9.8,49,,21100.1,84914,"M4 adjustment 0.10, M5 to M7 0.15; gcell edges one track over adjusted capacity, none over real tracks; 2695 hold buffers"
route-1,ae7718e,detailed route,53,0,6.2,,4,21303.0,86062,"flow's extraction at both corners; 4 router violations where the stacked banks abut; drop estimate 29.5% at the interim two-port grid's macro pins"
cts-2,ae7718e,clock tree,36,0,6.1,,,20776.9,83241,"same scripts on the placement of ca7530a (committed grid); 13368 hold buffers; placement parasitics"
route-2/grt,ae7718e,global route,31,0,9.9,11,,20974.4,85367,"gcell edges one track over adjusted capacity, none over real tracks; 2086 hold buffers"
route-2,ae7718e,detailed route,37,0,4.0,,4,21064.1,85891,"flow's extraction at both corners; the same 4 router violations at the bank junctions; drop estimate 1.84% VDD, 1.76% VSS over all M9 straps at default activity"
signoff-1/a,ae7718e,sign-off,57.7,0,3.8,,4,21100.1,84905,"route-1's layout; FAIL: gatesim, rtl, routing, power, ir, electrical; power and drop not run (the workload failed on scan_out); area and cells by the sign-off, area with the macros"
signoff-1/b,ae7718e,sign-off,48.3,0,1.6,,4,20974.4,85358,"route-2's layout; FAIL: gatesim, and power and ir on stale pending rows only; open: rtl, routing, electrical; static drop 1.20%; power 89.1 mW at TT; area and cells by the sign-off, area with the macros"
signoff-2,fa861d8,sign-off (whole),81.7,0,2.3,0,0,21008,85614,"SIGNOFF FAIL on electrical alone (ring_rst_n without a port buffer); 26 checks pass; power 88.5 mW, drop 1.20%; area with the macros"
signoff-3,aba141b,sign-off (electrical and slack only),45.3,0,1.9,,0,,,"port_buffers passes with the input port buffers kept through the repair after the clock tree; no whole run"
place-4,b160074,placement,71.4,0,-7.0,,,11547.7,67268,"frozen RTL (73a64bc) on the frozen outline, 226.152 x 140.94 um core at 54.0%; report read once a1f907d's scan_en early arrival was in the constraints; ideal clocks; SLVT 1.7%; area without the macros"
signoff-4,7e16da1,sign-off (whole),87.6,0,0.5,,0,13035,83188,"SIGNOFF FAIL on design (13 bench runs, at most 12) and clocks (71.8 ps clock slew at TT, limit 60); 26 checks pass; power 89.0 mW, drop 1.33%; 12,762 hold buffers at the tree; area without the macros"
signoff-5,ff767ee,sign-off (whole),105.7,0,6.7,0,0,13030,82361,"SIGNOFF PASS; own checks pass; clock slew 49.8 ps at TT, port skew 30.0 ps; power 90.5 mW, drop 1.33%; 11,647 + 2,405 hold buffers; global route 114 tracks over adjusted capacity, none over real tracks; area without the macros"
signoff-6,14fd113,sign-off (bench groups only),,,,,,,,"lock, design, bench, coverage, gatesim and mutants pass; mutant 103 now caught (19 of 20 in control, 29 of 30 over all); gate-level runs on a local build of signoff-5's layout inputs"
faults-1,772b3b6,sign-off (faults only),,,,,,,,"4 of 4 project faults caught in 403 s: late freeze and credit at 17 by the RTL's assertions in test=workload (and by the bench's link checks with assertions off), lane 5 on the neighbouring tile by BENCH FAIL, one-flop synchronizers by crossings"
mutants-2,ed3bbac,sign-off (mutants only),,,,,,,,"30 of 30 and 20 of 20 caught; 6 and 90 caught by the macro checks at the models; 92 and 106 proved equivalent, 97 set aside by rule"
views-1,7e86748,views,,,,,,33478,,"LEF, Liberty SS/FF, netlist, SPEF, SDC and pin table from the routed database in 1 min 44 s, byte-identical twice; each port class within 0.7 ps of the routed block after derating the writer's clock-to-output and clock-tree tables (728 misses before), 20 rop_data hold arcs up to 11.6 ps pessimistic"
signoff-7,81d6395,sign-off (whole),105.7,0,6.7,0,0,13030,82361,"SIGNOFF PASS, 30 checks (goals with die area 33,478 of 33,480 um2, rebuilt views, 4 project faults, mutants 30/30 and 20/20); own checks pass; layout byte-identical to signoff-5's inputs; 56 min"
release-1.0,11dc75c,release (whole + views + --release),105.7,0,6.7,0,0,13030,82361,"make signoff SIGNOFF PASS (30) and signoff --release SIGNOFF PASS (31, record 17 of 17 equal); own checks pass; views byte-identical to views-1; no pending list"
recovery-1,9d07f95,breakdown and trials at the tree and global route,,,,,,,82361,"release 1.0: 14,052 hold buffers (9,973 on scan links between leaves, 1,883 at SRAM inputs, 1,189 at data pins), 16,459 inverters behind QN, 37.67 mW outside the macros (registers 19.63, clock tree 9.43); trials: chains by leaf 5,302 hold buffers, SRAMs two levels up 3,308, tree repair 3,349 (dropped), HB cells 2,801, xp sizes 2,483, tree from BUFx4f 2,298, clusters of 40 (slew 107 ps, dropped), hold margin 15 ps 12,954 after the tree (dropped)"
power10,9d07f95,sign-off (power only),,,,,,,82361,"release 1.0's layout: 90.50 mW, 52.83 in the macros, 37.67 outside"
s1,5571da8,sign-off (slack electrical clocks),115.0,0,5.4,,,,72129,"slack and electrical pass; clocks FAIL: port skew 54.9 ps, 3 of 601 port registers, because each chain began on a late leaf (fixed in 6e2a1d1); cells counted with decaps"
drc1,9b50b10,sign-off (drc only),,,,,0,,68090,"xp sizes: DRC pass, 60,829 markers in stock-broken rules against 63,240 for release 1.0; 0 router markers; cells counted with decaps"
power1,9b50b10,sign-off (power only),,,,,,,68090,"xp sizes: 86.82 mW, 34.03 outside the macros"
clk2,f73fa0d,sign-off (slack clocks),46.1,0,3.5,,,,62711,"load gates, xp sizes, tree from BUFx4f: pass, port skew 25.0 ps, clock slew 47.7 ps at TT; built beside other runs, and a quiet rebuild of the same files differed"
power2,f73fa0d,sign-off (power only),,,,,,,62711,"80.41 mW, 27.60 outside the macros (registers 15.13, clock 6.01)"
views-2,d5fc237,views,,,,,,33478,,"Liberty rebuilt, LEF equal to release 1.0's byte for byte; every port class within 0.78 ps of the block at SS and FF; core_clk insertion 170/303 ps at SS, 106/189 at FF"
signoff-8,d5fc237,sign-off (whole),89.2,0,8.0,0,0,10732,63956,"SIGNOFF PASS, 30 checks, goals 6 of 6 (63,956 cells, 79.14 mW, 26.38 outside the macros), 2,423 hold cells, own checks pass; 48 min on a quiet machine"
release-1.1,1ab9662,release (make signoff on d5fc237 + --release on 1ab9662 + views),89.2,0,8.0,0,0,10732,63956,"make signoff SIGNOFF PASS (30, signoff-8) and signoff --release SIGNOFF PASS (31, record 18 of 18 equal, rebuilt 3 of 3, goals 6 of 6, faults 4 of 4) in 38 min on the same build; make views up to date; no pending list"
release-1.1b,1ab9662,sign-off (whole),89.2,0,8.0,0,0,10732,63956,"make signoff on a clean clone of 1ab9662: same routed DEF as signoff-8 byte for byte, own checks pass, SIGNOFF PASS (30), runs/signoff.csv rewritten with the same bytes; make views up to date; 45 min"
spares-1/s1,0fcc13d+,routed (trial),,,,,,,65215,"7 x 5 spare islands made before detailed placement: legalization moved islands up to 20 um, spares check fails (2,843 cells over 25 um, farthest 35.3 um); 2,678 hold cells"
spares-1/s2,0fcc13d+,routed (trial),,,,,,,66296,"islands fixed on legal sites after the grid: spares check passes; 3,110 hold cells from a tree with 85.1 ps of register spread at SS; over the 66,000 goal"
spares-1/r11,1ab9662,tree (rebuild),,,,,,,,"release 1.1 rebuilt beside other runs for the recovery report: 1,315 hold buffers after the tree, as recorded"
metal-rev-1,b184ed8,synthesis and benches,,,,,,16110.6,54964,"metal revision RTL: bench 16 of 16, four-state 12 of 12, coverage 99.9/99.5%, equivalent to the RTL and to release 1.1's netlist"
spares-1/s3,62c60fb+,routed (trial),,,,,,,64684,"s2 on the revision RTL: 2,643 hold cells, spares check passes (24.2 um); revision pairs pulled apart by legalization"
spares-1/s4,901e0b2,routed (trial),,,,,,,64965,"revision pairs set side by side after legalization: 2,454 hold cells, spares check passes (24.1 um)"
spares-1/sub4,901e0b2,sign-off (structure placement equiv rtl slack electrical clocks),,,,,,10844,64965,"all pass but clocks: port skew 53.7 ps (u_input.edge_valid) against 50; setup +160.0 ps, hold +6.8 ps"
eco-sub,ce84783,ECO trial 1 on s4 (lock design bench structure equiv rtl frozen),,,,,,,,"all pass but frozen, which kept the layers that the configuration meant to allow; base layers, pins, pin order, outline unchanged; 38 nets rerouted"
spares-1/s5,383dde5,routed (trial),,,,,,10868,64942,"8 x 5 islands: 880 spares (1.36%), farthest cell 22.7 um; 2,562 hold cells; 79.52 mW at TT (t2-power), spares 0.10 mW"
repeat-1/a,530100d,routed (clean clone),,,,,,,,"built with repeat-1/b beside it: routed DEF 2e801ee8, the same as the trial s5 built earlier in the main checkout; GDS files differ only in the date fields of their cell headers (578 bytes)"
repeat-1/b,530100d,routed (clean clone),,,,,,,,"routed DEF 2e801ee8, equal to repeat-1/a byte for byte"
repeat-1/c,e818233,routed (clean clone),,,,,,,65029,"clone of signoff-9 built with repeat-1/d beside it: routed DEF 8146c0be"
repeat-1/d,e818233,routed (clean clone),,,,,,,65029,"routed DEF 8146c0be, equal to repeat-1/c and to the trial t3 in the main checkout"
ci-1,e818233,CI rehearsal,,,,,,,,"bash .ci/run with env -i and an empty HOME: 16 passed, 1 failed (flow-ci: the floorplan check self-test moved a fixed spare buffer); fixed in 0870975"
signoff-9,e818233,sign-off (whole),120.2,0,6.1,0,0,10847,65029,"SIGNOFF PASS, 30 checks, goals 6 of 6 (65,029 cells, 79.38 mW, 26.61 outside the macros), 2,682 hold cells, own checks pass, spares check 22.8 um; 49 min"
views-3,e818233,views,,,,,,33478,,"LEF equal to release 1.1's byte for byte, Liberty rebuilt; every port class within 0.64 ps at SS and 0.33 at FF; core_clk insertion 180/314 ps at SS, 106/200 at FF"
eco-trial-1a,e818233,ECO trial 1 (whole configuration),120.2,0,6.1,0,0,10847,65029,"SIGNOFF FAIL: 28 passed; frozen kept M1 to M7, which the configuration meant to allow, and record missed logic_power_mw (no goals); base layers, pins, pin order, outline unchanged; 57 nets rerouted"
eco-trial-1b,2232885,ECO trial 1 (whole configuration),120.2,0,6.1,0,0,10847,65029,"SIGNOFF PASS, 30 checks: frozen 8 of 8 (0 cells added, 1 removed by its count, 0 resized, 0 moved, 57 nets rerouted), equiv and rtl to the changed RTL, DRC 0, LVS pass, record 18 of 18; 15 spares, 39 nets by the stage; base routed DEF 8146c0be"
ci-2,e1cefc9,CI rehearsal,,,,,,,,"bash .ci/run with env -i and an empty HOME on a clean clone: 17 passed, 0 failed; 14 min beside two sign-off runs"
signoff-10,e1cefc9,sign-off (whole),120.2,0,6.1,0,0,10847,65029,"clean clone of release 1.2: routed DEF 8146c0be as signoff-9, own checks pass, SIGNOFF PASS (30), runs/signoff.csv rewritten with the same bytes; make views up to date; 49 min"
release-1.2,e1cefc9,release (make signoff + make views + --release on one clean clone),120.2,0,6.1,0,0,10847,65029,"make signoff SIGNOFF PASS (30, signoff-10), make views up to date, signoff --release SIGNOFF PASS (31, record 18 of 18 equal, rebuilt 3 of 3, goals 6 of 6, faults 4 of 4) in 44 min; no pending list"
grade-1/plan,e1cefc9,timing plan (release 1.2's routed block at 833 ps),-54.8,-4226.4,,,,,,"262 failing endpoints: lane adders 112 (-49.5), other lane stages 91 (-33.7), fitter 46 (-54.8), coder 5, metadata 1; every lane loop short by 13.9 to 114.3 ps in total"
grade-1/t1,b4c81f6,routed (trial) and sign-off (timing of ztc_1200),74.1,0,8.0,0,0,,66017,"synthesis and layout at 833 ps: synthesis 55,986 cells, 9.4% SLVT; grt +63.3; timing passes at 833 ps (hold +8.0 FF); 17 cells over the 66,000 goal; 2,789 hold cells"
grade-1/t2,b4c81f6+,routed (trial),,,,,,,66370,"macro tie pins sharing ties: the repair after placement split them again"
grade-1/t3,b4c81f6+,routed (trial),,,,,,,66915,"shared ties held by dont_touch (179 ties); the tree's repair kept its buffers and hold took 3,160"
grade-1/t4,db46f33,routed (trial),19.0,0,,0,0,,65772,"placement and repairs give slack beyond the target for area: 1,122 buffers out, 491 in at the tree; grt +19.0 ps; 2,831 hold cells; main checkout rebuild equal byte for byte"
grade-1/t5,8741d41,routed (trial),26.1,0,,0,0,,65288,"ring_clk at 9,996 ps: grt +26.1 ps, 2,409 hold cells (1,536 and 873); +28.3 ps at SS on the views' extraction"
signoff-11,8741d41,sign-off (whole; both grades on one layout),35.0,0,6.8,0,0,10880,65288,"ztc_1200 (833 ps) and ztc (1.0 GHz) both SIGNOFF PASS (30): setup +35.0 / +202.0 ps, hold +6.8 ps FF, 91.87 / 79.64 mW (32.13 / 26.88 outside the macros), IR 1.54 / 1.32% VDD; own checks pass; 51 min"
views-4,8741d41,views,,,,,,33478,,"LEF equal to release 1.2's byte for byte, Liberty rebuilt; ports within 0.64 ps (SS) and 0.38 ps (FF) but rop_data and rop_row hold (view up to 11.1 ps more cautious); hand-off SDC for both grades read clean; core_clk insertion 188/296 ps SS, 113/187 FF"
ci-3,d5abb12,CI rehearsal,,,,,,,,"bash .ci/run with env -i and an empty HOME on a clean clone: 16 passed, 1 failed (flow-ci: the floorplan check's self-test tried to swap a shared macro tie under dont_touch); fixed in 1b30a6d, and the release build begun on d5abb12 was stopped"
ci-4,1b30a6d,CI rehearsal,,,,,,,,"bash .ci/run with env -i and an empty HOME on a clean clone of release 1.3's commit: 17 passed, 0 failed; 15 min beside the release build"
signoff-12,1b30a6d,sign-off (whole; both grades; clean clone),35.0,0,6.8,0,0,10880,65288,"clean clone of release 1.3: routed DEF 1b69937a as signoff-11, own checks pass, ztc and ztc_1200 SIGNOFF PASS (30 each), runs/signoff.csv rewritten with the same bytes; make views up to date; 59 min"
release-1.3,1b30a6d,release (make signoff + make views + --release of both configurations on one clean clone),35.0,0,6.8,0,0,10880,65288,"signoff --release SIGNOFF PASS for ztc (31: goals 6 of 6, record 18 of 18, rebuilt 3 of 3, faults 4 of 4) and for ztc_1200 (31: goals 8 of 8, record 18 of 18); no pending list; setup +35.0 ps at 833 ps and +202.0 ps at 1.0 GHz"
eco-trial-2,1b30a6d,ECO trial 1 on release 1.3 (both configurations),35.0,0,6.8,0,0,10880,65288,"ztc and ztc_1200 both SIGNOFF PASS (30): frozen 0 cells added, removed, resized or moved, 41 nets rerouted (3 neighbours, no clock net, 1,310 clock nets held); record 18 of 18 against each grade's rows; goals 6 and 8 of 8"
eco-spacing-1,8ea106c,metal-only ECO stage (scratch change: trial 1 on release 1.3),28.3,0,7.5,,0,,,"clock rule CTS_NDR_0 kept: nearest new wire to a clock wire 117, 71, 54, 72, 72, 160, 160 nm on M1 to M7 (rule 36 to 64), 0 shapes closer; every other net held, 79,381 guard bands, 38 nets with new wires, 0 neighbours, 0 router violations; stage 32 s (16 s before); slacks from the variant's extraction read back, same as with the unchanged stage"
views-trace-1,1b30a6d,views (trace) and release 1.2 rebuilt,,,,,,33478,,"the 52 ROP ports with a view hold gap (51 rop_data bits, rop_row[2]) drive both tied inputs of their AO32; the router's timer, which writes the view, times the two switching together (17.2 against 27.6 ps at SS); through the view they keep +8.9 ps and more at FF, and rop_tile[1] stays the nearest ROP end (+6.8 ps); ring_clk's tree has three levels (23 buffers) against two in release 1.2 (19), not because of the 9,996 ps period; release 1.2 rebuilt to routed DEF 8146c0be"
reset-path-1,1b30a6d,routed (read),,,,,,,65288,"core_rst_n reaches the synchronizer's first two flops 48 um below its pin, in the pocket under the metadata SRAM, through 19 buffers and 328.9 um of wire (446.7 ps at SS); the north row's regions keep the synchronizer and every repair buffer out"
reset-path-1/t1,1b30a6d+,routed (trial),12.2,,,,,,65668,"both first flops in the ring node's region: 3 buffers, 75.5 um, 77.5 ps from the pin, bound +485.5 ps against +133.9 ps on the same footing (views' extraction, 833 ps); worst setup +12.2 against +28.3 ps; not signed off"
hold-trial-1,e979d9b,routed (trial on release 1.3's layout),,,,,0,10905,65717,"hold repair alone after routing on the SS and FF parasitics of signoff-12, margin 10 ps: 429 hold buffers and 8 cells resized on 341 ends, 30 of them under the aim; router to 0 violations; routed DEF 65a48906; not released"
hold-trial-1/ztc,e979d9b,sign-off (whole; 1.0 GHz; trial variant),202.0,0,9.98,0,0,10905,65717,"SIGNOFF PASS (29; faults and rebuilt left out): hold +9.98 / +17.5 / +27.9 ps at FF / TT / SS, setup +202.0 / +298.5 ps func / shift, 79.66 mW, goals 6 of 6, record 18 of 18"
hold-trial-1/ztc_1200,e979d9b,sign-off (whole; 1.2 GHz; trial variant),35.0,0,9.98,0,0,10905,65717,"SIGNOFF PASS (29; faults and rebuilt left out): setup +35.0 / +131.5 ps func / shift, hold as at 1.0 GHz, 91.90 mW, goals 8 of 8, record 18 of 18"
rev-01-1,0a79f0c,metal-only change (revision 0x01) on release 1.3,41.6,0,20.1,,0,10880,65288,"dry run: 19 spares in islands x3y2, x3y3, x3y4, no NAND3, base slack through each of 19 tapped nets read at 833 ps (worst +107.3); sticky bit beside the register file broke the ENA slew limit (397.6 ps), at the midpoint island it passed; route kept the clock rule (nearest 53.1 nm on M3, 72 nm on M4 and M5), 42 nets with new wires, no neighbour moved; change's worst path +41.6 ps at 833, +208.6 ps at 1000"
views-5,0a79f0c,views (revision 0x01),,,,,,33478,,"LEF equal to release 1.3's byte for byte; Liberty rebuilt, ports within 0.59 ps (SS) and 0.27 ps (FF) of release 1.3's, within 0.64 and 0.38 ps of the block but the 52 rop ports' hold (11.06 and 6.25 ps, traced); ring_clk min period +36.9 ps SS; SDC read clean, worst +20.5 ps at 833 on the views' extraction (the change's snapshot term); masks M1 to M7 and V1 to V6"
ci-5,0a79f0c,CI rehearsal,,,,,,,,"bash .ci/run with env -i and an empty HOME on a clean clone of 0a79f0c: 19 passed, 0 failed (eco-bench and eco-bench-4state new); 16 min beside the release build"
signoff-13,0a79f0c,sign-off (whole; both grades; clean clone; revision 0x01),35.0,0,6.57,0,0,10880,65288,"clean clone of 0a79f0c: base DEF 1b69937a checked, changed DEF ac46bb58 as in the main checkout, own checks of the change pass, ztc and ztc_1200 SIGNOFF PASS (30 each), frozen 0/0/0/0, 42 nets rerouted, runs/signoff.csv rewritten; 57 min"
ci-6,5fcbfd9,CI rehearsal,,,,,,,,"bash .ci/run with env -i and an empty HOME on a clean clone of 5fcbfd9 (records, documents and the hold trial's stage after 0a79f0c): 19 passed, 0 failed; 16 min beside the release runs"
release-1.4,0a79f0c,release (make signoff + make views + --release of both of the change's configurations on one clean clone),35.0,0,6.57,0,0,10880,65288,"signoff --release SIGNOFF PASS for eco/rev-01/ztc.toml (31: rebuilt 3 of 3, frozen 8 of 8, goals 6 of 6, record 18 of 18) and eco/rev-01/ztc_1200.toml (31: goals 8 of 8); base DEF 1b69937a, changed DEF ac46bb58; no pending list; the change's worst path +41.6 ps at 833 ps and +208.6 ps at 1.0 GHz"
ztc_w-place-1a,de76e88,placement and global route (ztc_w trial a),-2.3,,,72,,,66417,"first floorplan: the floorplan check found four pin edges short of room (metadata SRAM 11 um from the banks, FIFO pair one halo in); 3,869 hold buffers"
ztc_w-place-1b,6b82a73,placement and global route (ztc_w trial b),23.5,0,,31,,,66397,"floorplan check PASS; the stock repair after global routing put 1,770 hold buffers on 567 failing ends, 3,650 in all"
ztc_w-place-1c,16d3242,route and hold repair after routing (ztc_w trial c),23.5,0,10.03,32,0,10900,65365,"hold repair of missed ends only: 65,113 cells at global route (2,390 hold buffers), setup +13.7 ps at global route; router 0 violations; hold repair after routing 217 ends, 252 cells; placed WNS at 833 ps"
ztc_w-signoff-1,e7ec9ae,sign-off (whole; both grades of ztc_w; main checkout),24.4,0,6.8,0,0,10900,65365,"29 passed in each, record failed for want of a row (no --record); hold +6.8 ps at FF from the hold stage's first version; power 79.36 / 91.55 mW, IR 1.24 / 1.44%"
ci-7,26cb4b8,CI rehearsal,,,,,,,,"bash .ci/run with env -i and an empty HOME on a clean clone of 26cb4b8: 28 passed, 0 failed, ci time 998 s (16.6 min) with ztc_w's eight steps in a second line beside ztc's twenty and the release build of the same commit running beside it; ztc_w's early sign-off PARTIAL with 5 passed, its floorplan check and flow check PASS with their self-tests, equivalence of its placed netlist exit 0"
signoff-14,26cb4b8,sign-off (whole; every level; clean clone; make signoff),24.4,0,9.89,0,0,10902,65409,"clean clone of 26cb4b8: base DEF 1b69937a checked, revision 0x01 ztc and ztc_1200 SIGNOFF PASS (30), ztc_w and ztc_w_1200 SIGNOFF PASS (30) with faults 4 of 4, own checks of both levels pass, runs/signoff.csv rewritten with ztc_w rows; ztc_w figures; 191 min"
release-1.5,26cb4b8,release (make signoff + make views + --release; incomplete),24.4,0,9.89,0,0,10902,65409,"make signoff PASS at every level (signoff-14), make views equal to the committed views of both levels; --release of eco/rev-01/ztc.toml FAIL on rtl (2,206 unpaired registers around SPECIAL's spare flops; passed in make signoff and in release 1.4), of eco/rev-01/ztc_1200.toml not run, of ztc_w and ztc_w_1200 SIGNOFF PASS (31 each, record 19 of 19, faults 4 of 4)"
mends-1,34845dc,unit benches (four port defects),,,,,,,,"each of the four tests fails on the RTL of 99494d0 and passes on the mended RTL; run.sh takes each mend back in a sed copy and expects its test to fail; every unit bench passes on main's RTL and on revision 0x02's copy"
ci-8,c52e134,CI rehearsal,,,,,,,,"bash .ci/run with env -i and an empty HOME on a clean clone of c52e134: 30 passed, 0 failed, ci time 985 s, with the release clone's two flows running beside it"
signoff-15/rev-02,de9fe98,sign-off (whole; revision 0x02 of ztc; clean clone; make signoff),19.7,0,10.08,6,0,10921,65501,"ztc and ztc_1200 SIGNOFF PASS (30), faults 4 of 4; hold repair after routing 51 ends, 51 cells; setup +186.7 ps at 1.0 GHz; power 91.80 / 79.90 mW; IR 1.54 / 1.43% and 1.32 / 1.23%; routed DEF ee2898c4, after the hold repair 9ab33bdd, as in the main checkout"
signoff-15/ztc_w,de9fe98,sign-off (whole; ztc_w revision 0x01; clean clone; make signoff),9.5,0,10.08,13,0,10947,65626,"ztc_w and ztc_w_1200 SIGNOFF PASS (30), faults 4 of 4; hold repair after routing 95 ends, 95 cells; setup +176.5 ps at 1.0 GHz; power 91.69 / 79.79 mW; IR 1.30 / 1.44% and 1.12 / 1.24%; routed DEF ffbc63b8, after the hold repair 3e5f882f, as in the main checkout"
release-1.6,de9fe98,release (make signoff on a clean clone; --release in the main checkout),9.5,0,10.08,13,0,10947,65626,"make signoff exit 0 in 77 minutes after the flows of c52e134 (flow inputs unchanged); all four configurations SIGNOFF PASS (30); the first make signoff on the clone failed on faults only, mended by e020399 and de9fe98; --release of ztc, ztc_1200, ztc_w and ztc_w_1200 SIGNOFF PASS (31 each) on the same layouts"
ci-9,6e76810,CI rehearsal,,,,,,,,"bash .ci/run with env -i and an empty HOME on a clean clone of 6e76810: 30 passed, 0 failed, ci time 808 s"
ci-10,80771e2,CI rehearsal,,,,,,,,"bash .ci/run with env -i and an empty HOME on a clean clone of 80771e2: 30 passed, 0 failed, ci time 867 s"
