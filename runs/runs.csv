run,date,commit,stage,wns_in_ps,wns_out_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
place-01,2026-12-21,afd1792,detailed placement,-142.4,-161.9,-34775,-4.8,12078,,19594.1,109733
place-02,2026-12-21,d3ba1b1,global route,-112.4,-112.7,-21450,-2.4,77,,19172.2,93570
place-03,2026-12-21,485630b,global route,11.1,-368.1,-100779,-6.9,18417,,19435.0,100550
route-01,2026-12-21,e487748,final (detailed route),-6.1,-82.6,-88.7,-5.6,4428,1580,20304.0,96055
place-04,2026-12-21,3a6e8d4,global route,9.2,-200.7,-32682,-3.7,276,,19048.0,92446
route-02,2026-12-21,7db9015,final (detailed route),52.9,17.9,0,4.6,41,0,19938.0,92576
route-03,2026-12-21,07820a9,final (detailed route),38.1,16.4,0,6.3,28,0,20638.0,97843
route-04,2026-12-21,0fb3e33,detailed route (stopped),-21.0,-83.4,,,51,3643,,
place-05,2026-12-21,0fb3e33 with 9cc6ab1,global route after the tree (stopped),-2.0,-42.4,,,172,,,
route-05,2026-12-21,f869a86 less 64ff2aa,final (detailed route),40.7,5.9,0,8.0,74,0,,
route-06,2026-12-21,f869a86,final (detailed route),35.6,14.0,0,0.8,74,0,20810.0,
route-07,2026-12-21,59df4c4,final (detailed route),34.0,22.5,0,5.9,48,0,21137.0,103765
signoff-04,2026-12-22,522c559,whole sign-off (worst setup of all clocks +29.2 ps),,,0,1.3,,0,21137.0,103765
route-08,2026-12-22,c421b39 with the hold ECO of b72fa37,final (detailed route; worst setup +12.1 ps; placed out_clk -96.2 ps),,,0,17.7,34,0,,
route-09,2026-12-22,b72fa37,final (detailed route; worst setup +25.5 ps; clock report failed),,,0,17.0,14,0,20931.0,
route-10,2026-12-22,44758fd,final (detailed route),50.8,18.3,0,16.7,46,0,20988.0,
signoff-05,2026-12-22,a4bcdd3 (layout of 44758fd),whole sign-off SIGNOFF PASS (worst setup +20.8 ps),,,0,15.7,,0,20988.0,103455
release-1a,2026-12-22,16fbc20,release run make signoff: SIGNOFF FAIL (faults 6 of 8: placed DEF not yet built),,,0,15.7,,0,20988.0,103455
release-1.0,2026-12-22,41b12c9,release run make signoff: SIGNOFF PASS with 30 checks (worst setup +20.8 ps),,,0,15.7,,0,20988.0,103455
eco1-a,2026-12-22,1279a79,ECO 1 whole sign-off --record: SIGNOFF FAIL (electrical: slew 328.4 ps on the port net that the ingress cone reads),,,0,15.7,,0,,103449
eco1-b,2026-12-22,f5662cf,ECO 1 whole sign-off --record: SIGNOFF PASS with 30 checks (worst setup +20.5 ps),,,0,15.7,,0,,103450
release-1.1,2026-12-22,d6a3103,release run make signoff: block SIGNOFF FAIL (faults 7 of 8: block hand-off not built) and ECO SIGNOFF PASS with 31 checks,,,0,15.7,,0,,103450
release-1.1-faults,2026-12-22,d6a3103,block faults check alone after make layout-handoff in the release build: 8 of 8 passed,,,,,,,,
release-1.1b,2026-12-23,4428ec1,release run make signoff: block SIGNOFF PASS with 30 checks and ECO SIGNOFF PASS with 31 checks (worst setup +20.5 ps),,,0,15.7,,0,,103450
power-up-01,2026-12-23,53b8c1c,power-up capture check over four sequences on release-1.1b's views: ECO's three views 4 of 4 pass; release 1.0's three views 0 of 4,,,,,,,,
faults-02,2026-12-23,fa58ed2,ECO configuration faults check alone (--only faults) on the working build with 53b8c1c's power-up check: 9 of 9 passed,,,,,,,,
ci-01,2026-12-23,fa58ed2,.ci/run from a fresh clone with an empty build folder and an empty HOME: make ci exit 0 in 1206.8 s,,,,,,,,
power-01,2026-12-23,4428ec1,sign-off power check alone (--only power) on release 1.1's database: 240.69 mW; SRAM clock pins 131.87 mW of it,,,,,,,,
bench-04,2026-12-23,94f416a,"bench, coverage and mutants of revision 2's RTL (--only lock,design,bench,coverage,mutants): 18 of 18 items, lines 99.5 %, branches 99.4 %, mutants 29 of 30, control 20 of 20",,,,,,,,
route-11,2026-12-23,9215038,"final (detailed route; flow setup +13.2 ps; clock report PASS; placed SLVT share 25.2 %, FAIL)",,,0,8.9,,0,,
route-12,2026-12-23,71cab41,final (detailed route; flow setup +14.5 ps),,,0,18.9,48,0,20671.0,97271
frozen-01,2026-12-23,71cab41,"[frozen] of ports, pins, pin_order and outline with release 1.1's die-and-pins DEF as start (--only frozen, scratch configuration): ERROR, start.v holds no cell; the floorplan check holds the pins",,,,,,,,
signoff-06,2026-12-23,71cab41,"whole sign-off --record -j 8 of route-12's build: SIGNOFF FAIL on faults 10 of 12 (two clean copies lacked built files), every other check passed; power 135.38 mW (goal at most 180); record written",,,0,16.6,,0,,97271
faults-03,2026-12-23,71cab41,faults check alone (--only faults) with the two faults' needs lists mended: 12 of 12 passed,,,,,,,,
ci-02,2026-12-23,9ded7bf,.ci/run from a fresh clone with an empty build folder and an empty HOME: make ci exit 0 in 1761.4 s,,,,,,,,
release-2.0,2026-12-23,16ab30f,"release run make signoff from a fresh clone with an empty build folder: SIGNOFF PASS with 30 checks (record 17 of 17, goals 3 of 3, power 135.38 mW), every own check passed; make exit 0 in 2 h 19 min 20 s",,,0,16.6,48,0,,97271
signoff-07,2026-12-23,8d32abc,"whole sign-off --record -j 8 of release 2.0's build (final DEF byte-identical to release-2.0): SIGNOFF PASS with 29 checks (faults 12 of 12, goals 3 of 3, power 135.38 mW), record written unchanged; 46 min",,,0,16.6,,0,,97271
grade2-01,2026-12-23,6b179d9,"grade 2 baseline: release 2.0 RTL synthesized, placed and globally routed at grade 2; placed +27.4/-37.9, global route before the trees -9.0/-114.4, after the trees and repair (shown here)",34.2,13.0,0,,52,,,98913
signoff-08,2026-12-23,2557c67,"whole sign-off --record -j 8 of the grade 2 configuration on the build of 6edd39c: SIGNOFF PASS with 29 checks (faults 1 of 1, goals 2 of 2), setup +12.8 ps (SS), hold +10.8 ps (FF), power 136.13 mW at grade 1 activity; record written; 65 min",,,0,10.8,,0,,99130
grade2-02,2026-12-23,45371b9,"grade 2 closure, first routed block: flow final setup +8.1 ps, hold +15.2 ps at grade 2, 0 router violations",14.9,8.1,0,15.2,,0,,
clock-02,2026-12-23,45371b9,"clock report at both grades on grade2-02: FAIL, out_clk skew 61.4 ps at SS (limit 60), the read gates' macro pins last at 375.5 ps",,,,,,,,
grade2-03,2026-12-23,6edd39c,"grade 2 closure with the SRAM gate buffers at 2.5 drive units a gate: flow final setup +1.7 ps, hold +14.1 ps at grade 2 (grade 1: +46.4 ps), 0 router violations, SLVT 6.1/9.1/8.2 % synthesized/placed/final; own checks on this build all pass at both grades (scan, capture, power-up, SRAM edges, xcheck, clock, scan enable, read latency, SLVT, floorplan, route, IR, hand-off read-back)",15.3,1.7,0,14.1,,0,,99130
clock-03,2026-12-23,6edd39c,"clock report at both grades on grade2-03: PASS, skew in_clk 36.7 ps, out_clk 46.7 ps (SS), gate pairs within 52.6 ps, enable setup slack +143.3 ps (grade 1) and +102.3 ps (grade 2), 46 crossing bounds a grade within their periods",,,,,,,,
signoff-09,2026-12-23,d492a88,"whole sign-off --record -j 8 of the grade 1 configuration on the build of 6edd39c: SIGNOFF PASS with 29 checks (faults 12 of 12, goals 3 of 3), setup +52.8 ps (SS), hold +10.8 ps (FF), power 136.13 mW (goal at most 180); record written; 56 min",,,0,10.8,,0,,99130
ci-03,2026-12-23,7fcf40f,".ci/run from a fresh clone with an empty HOME: make ci exit 0 in 1131.5 s; flow at grade 2 through detailed routing, early check of grade 2, route check at both grades (grade 1 +46.4 ps, grade 2 +1.7 ps)",,,,,,,,
lock-01,2026-12-23,705c0b5,"signoff run --only lock of both configurations in the working tree (signoff/ and tb/ the same files as deb42d6): 3 of 3 items passed each",,,,,,,,
release-3.0,2026-12-23,deb42d6,"release run make signoff from a fresh clone with an empty build folder: grade 1 SIGNOFF PASS (29 checks, record 17 of 17, goals 3 of 3, faults 12 of 12, power 136.13 mW), grade 2 SIGNOFF PASS (29 checks, record 17 of 17, goals 2 of 2, faults 1 of 1), every own check passed at both grades; make exit 0 in 2 h 14 min 6 s",,,0,10.8,52,0,,99130
bench-r3,2026-12-24,9f2573c,"locked bench (signoff --only design,bench) on the repaired RTL: 18 of 18 items; the first repair of the held converter ports (frozen on the converter enable) had failed egress_s16, egress_s32 and illegal_map (bench-r1), fixed by loading the copies while the converter is inactive",,,,,,,,
repairs-rtl,2026-12-24,26f66db,"repair bench (make check-repairs-rtl): cases 1 to 4 pass on the RTL of 9f2573c at both grades; every case fails on release 3.0 (--rtl-commit 8860311)",,,,,,,,
repair-01,2026-12-24,9f2573c,"repairs of release 3.0 laid out once at grade 2 (make final layout-handoff LAYOUT_THREADS=8): flow final setup +5.3 ps at grade 2, +45.3 ps at grade 1, hold +12.9 ps, 0 router violations, overflow 17 tracks, SLVT 6.3/7.9/7.4 % synthesized/placed/final, utilization at floorplan 57.30 % (listed as floorplan_utilization); own checks on this build pass (scan, capture, power-up, SRAM edges, xcheck, scan enable, read latency, repairs on the final netlist, route, IR, hand-off)",45.3,5.3,0,12.9,17,0,,98591
clock-04,2026-12-24,9f2573c,"clock report at both grades on repair-01: PASS, skew in_clk 25.2 ps, out_clk 47.7 ps (SS), 58 crossing bounds a grade (21 func, 15 shift, 22 capture) within their periods",,,,,,,,
signoff-10,2026-12-24,70245e0,"whole sign-off --record -j 8 of the grade 2 configuration on the build of repair-01: SIGNOFF PASS with 29 checks (faults 1 of 1, goals 2 of 2), setup +15.9 ps (SS), hold +10.5 ps (FF), power 136.00 mW at grade 1 activity, mutants 28 of 30 and control 19 of 20 (survivors 14, 26, 93); record written; 58 min",,,0,10.5,,0,,98591
signoff-11,2026-12-24,70245e0,"whole sign-off --record -j 8 of the grade 1 configuration on the build of repair-01: SIGNOFF PASS with 29 checks (faults 12 of 12, goals 3 of 3), setup +55.9 ps (SS), hold +10.5 ps (FF), power 136.00 mW (goal at most 180), mutants 28 of 30 and control 19 of 20; record written; 65 min",,,0,10.5,,0,,98591
repairs-02,2026-12-24,c77a4f3,"repair bench with case 2 ending on a disabled ingress port and case 4 overflowing all eight converters: make check-repairs passes on the RTL and the final netlist of repair-01 (794 s for the netlist); every case fails on release 3.0; mutants 26 and 93, put into copies of the RTL by hand, fail cases 4 and 2 in Verilator",,,,,,,,
mutants-01,2026-12-24,c77a4f3,"signoff --only bench,coverage,mutants (grade 1 configuration) with the repair bench as an extra bench: mutants 29 of 30 (26 now caught), control 19 of 20 (93 survives: the draw is converter 3's load enable, not the copy's value); branches 191 of 192",,,,,,,,
mutants-02,2026-12-24,c77a4f3,"the same with case 2's held-port check (converter 1) in the working tree: mutant 93 still survives, since it touches converter 3 only",,,,,,,,
mutants-03,2026-12-24,26f04c1,"the same with case 5 (every converter's ports written while active): mutants 29 of 30 (survivor 14, listed), control 20 of 20; lines 599 of 602, branches 191 of 192",,,,,,,,
repairs-03,2026-12-24,26f04c1,"repair bench case 5: passes on the RTL and the final netlist of repair-01, fails on release 3.0 (map flagged after 8 of 8 writes), fails with mutant 93 put into a copy of the RTL",,,,,,,,
lock-02,2026-12-24,80f59b0,"signoff run --only lock of both configurations in the working tree: 3 of 3 items passed each",,,,,,,,
release-3.1,2026-12-24,976559e,"release run make signoff from a fresh clone with an empty build folder: grade 1 SIGNOFF PASS (29 checks, record 17 of 17, goals 3 of 3, faults 12 of 12), grade 2 SIGNOFF PASS (29 checks, record 17 of 17, goals 2 of 2, faults 1 of 1), every own check passed (utilization left open by its pending row); netlists and DEF identical to repair-01; make exit 0 in 2 h 23 min 56 s",,,0,10.5,17,0,,98591
repairs-04,2026-12-24,7d2b26c,"repair bench case 6 (48 overflows, each followed 0 to 4 ns after its flush by an ingress reset of 2 to 6 in_clk cycles): fails on release 3.1's RTL (976559e) with 20 of 48 reports lost at grade 1 and 20 of 48 at grade 2; fails on release 3.0's RTL (8860311) with STATUS unknown from its power-up fault; passes at both grades on the RTL of 7d2b26c, where cases 1 to 5 pass too (case 4 four-state and two-state, seeds 1 to 3)",,,,,,,,
repair-02,2026-12-24,7d2b26c,"repair of release 3.1's overflow report laid out once at grade 2 (make final layout-handoff LAYOUT_THREADS=8, 9 min 17 s): flow final setup +5.4 ps at grade 2, +45.1 ps at grade 1, hold +15.6 ps (grade 2) and +9.7 ps (grade 1), 0 router violations, overflow 22 tracks, SLVT 6.6/8.3/6.1 % synthesized/placed/final, utilization at floorplan 57.46 % (listed as floorplan_utilization); make -k own-checks passes every check (clock report: skew in_clk 40.4 ps, out_clk 49.1 ps, gate pairs -57.9 to +12.4 ps, 61 crossing bounds a grade; scan-enable margin +1,123.3/+773.1 ps at grade 1; repair bench cases 1 to 6 on the RTL and the final netlist; flow drop 2.52/2.43 %)",45.1,5.4,0,15.6,22,0,,100773
bench-r4,2026-12-24,6c4cde0,"make bench (signoff --only lock,design,bench,coverage,mutants -j 6) with repair bench case 6 as an extra bench: PASS; bench 18 of 18, lines 599 of 602, branches 191 of 192, mutants 29 of 30 (survivor 14, listed), control 20 of 20; 5 min 40 s",,,,,,,,
signoff-12,2026-12-24,6c4cde0,"whole sign-off --record -j 8 of the grade 2 configuration on the build of repair-02: SIGNOFF PASS with 29 checks (faults 1 of 1, goals 2 of 2), setup +17.0 ps (SS, output port out_data[234]), hold +12.9 ps (FF, shift), power 136.47 mW at grade 1 activity, IR 1.86/2.00 %, mutants 29 of 30 and control 20 of 20 with the extra bench; record written; 61 min 20 s",,,0,12.9,,0,,100773
signoff-13,2026-12-24,6c4cde0,"whole sign-off --record -j 8 of the grade 1 configuration on the build of repair-02: SIGNOFF PASS with 29 checks (faults 12 of 12, goals 3 of 3), setup +57.0 ps (SS, output port out_data[234]), hold +12.9 ps (FF, shift), power 136.47 mW (goal at most 180), IR 1.86/2.00 %, mutants 29 of 30 and control 20 of 20 with the extra bench; record written; 64 min 22 s",,,0,12.9,,0,,100773
ci-05,2026-12-24,f0068f8,".ci/run in a fresh clone with an empty HOME and an empty build folder: exit 0 in 1,222.6 s (make ci: tests, bench with mutants, read latency, repair bench on the RTL, synthesis, layout to the final netlist, early sign-off, floorplan and route checks, equivalence of the final netlist); synthesized netlist, final DEF and final netlist identical to repair-02's",,,,,,,,
repairs-05,2026-12-24,40698bc,"make check-repairs with repair bench case 7 (16 overflows, each followed 0 to 12 ns after its flush by a ring reset; STATUS must read 0 after it): cases 1 to 7 pass on the RTL (17 runs, 33.5 s) and on the final netlist of repair-02 (877.5 s); case 7 passes on release 3.1's RTL and fails in 16 of 16 rounds on a hand-made copy of the RTL whose requests stand through the ring reset and whose acknowledge the ring reset clears",,,,,,,,
bench-r5,2026-12-24,40698bc,"make bench (signoff --only lock,design,bench,coverage,mutants -j 6) with repair bench cases 6 and 7 as extra benches: PASS; bench 18 of 18, lines 599 of 602, branches 191 of 192, mutants 29 of 30 (survivor 14, listed), control 20 of 20; 6 min 17 s",,,,,,,,
ci-06,2026-12-24,4eadc9f,".ci/run in a fresh clone with an empty HOME and an empty build folder, with repair bench case 7: exit 0 in 1,206.5 s; synthesized netlist, final DEF and final netlist identical to repair-02's",,,,,,,,
