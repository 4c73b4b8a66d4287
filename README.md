# Euanthe-XBAR

Euanthe-XBAR is a converter-sample crossbar router for a multi-ADC
aggregation bridge, built as one flat block (`euanthe_xbar`) on ASAP7 at
1.5 GHz. Four ingress ports from JESD204C receive deframers deliver eight
16-bit samples per cycle each. Every sample is written into its
converter's bank pair, two two-clock 128 x 64 SRAMs that form a FIFO, and
a frame scheduler reads it out through a 64-lane egress crossbar to four
egress ports of eight slots each, in its configured frame position. A
register-ring node holds the link maps. The block has 8 converter
channels, 16 SRAMs and about 91,000 placed cells, and runs in three
modes (func, shift, capture).

Revision 3 adds speed grade 2 for the bridge's faster product: in_clk at
1.6 GHz (625 ps) and out_clk at 1.6667 GHz (600 ps), against the
requirements' 1.5 GHz (666 ps) and 1.5625 GHz (640 ps) of grade 1. It is
one netlist and one layout, closed at grade 2 and signed off at both
grades, and a drop-in replacement for release 2.0: the same function,
ports, pin positions, layers and order, outline, modes, port budgets in
nanoseconds and targets. The clock ratio is unchanged, so every frame
plan, latency and throughput in cycles stays as it is (specification,
section "Speed grades"). Revision 2, whose release is 2.0, gated each
SRAM clock by its access enable and carried ECO 1's reset of the capture
controllers in its RTL; revision 3 keeps both. The repairs of release
3.0 mend four faults of its RTL (the start threshold, the start of a
group, the held configuration under a ring reset and STATUS after
power-up) in one new layout of the same outline and flow, signed off
again at both grades. A repair after release 3.1 keeps an overflow
report through an ingress reset, again in one new layout (run
repair-02) signed off at both grades.

![Routed layout](doc/layout_routed.png)

The picture, drawn by `flow/picture.py` from the final DEF of run
repair-02 (commit 7d2b26c), shows the routed block of the repaired RTL with
each cell coloured by its unit: ingress crossbar (blue), ingress maps
(light blue), bank-pair registers and the SRAM clock gates in the SRAM
channels (green), frame scheduler (yellow), egress crossbar (red), egress
maps (orange). The SRAMs are grey, the keep-out is in the northeast
corner, and the strips south and north of the SRAM block are kept free
of cells for the wires that cross it. The specification, the interface,
the integration notes and the review table are in `doc/`.

## Status

The RTL of commit 7d2b26c, release 3.1 with its overflow report kept
through an ingress reset, gives SIGNOFF PASS at both speed grades on one
new layout (run repair-02), in whole runs with `--record -j 8` at commit
6c4cde0: signoff-13 for grade 1 (29 checks, faults 12 of 12, goals 3
of 3, power 136.47 mW against at most 180 mW, worst setup +57.0 ps) and
signoff-12 for grade 2 (29 checks, faults 1 of 1, goals 2 of 2, worst
setup +17.0 ps, worst hold +12.9 ps). Every own check passed on that
build. The repair bench (`make check-repairs`, `sim/repair_bench.sv`)
has one case for each fault of release 3.0, a fifth that writes every
converter's ports while it is active, a sixth that resets the ingress
just after each of 48 overflows, and a seventh that resets the ring just
after each of 16; cases 1 to 5 fail on release 3.0's RTL, case 6 fails
on release 3.1's (20 of 48 reports lost at each grade), case 7 fails on
a variant whose requests stand through the ring reset, and every case
passes on the RTL and on the final netlist of repair-02 (run record
*Run repair-02: the overflow report through an ingress reset, laid
out*). Case 7 came after the sign-off runs (commit 40698bc), and runs
repairs-05 and bench-r5 give its results.

One own check misses its band and is listed in the pending list: the
utilization at the floorplan is 57.46 %, against the starting 56 % and
the check's band of 55 to 57 %, because the repairs add 166 registers
inside the outline that is locked since RTL freeze (section "Pending
items and weaknesses").

The repair after release 3.1 has no release run of its own: it is
signed off by the whole `--record` runs above, and no release number
was given to it.

Release 3.1 is commit 976559e, the repaired RTL with SIGNOFF PASS at
grade 1 and at grade 2. Its release run (release-3.1, `make signoff`
from a fresh clone with an empty build folder, 2 h 23 min 56 s, make
exit 0) rebuilt the synthesized netlist, the final DEF and the final
netlist to the same files as repair-01's build, ran both configurations
with the release bars (grade 1: 29 checks, record 17 of 17, goals 3 of 3,
faults 12 of 12; grade 2: 29 checks, record 17 of 17, goals 2 of 2,
faults 1 of 1) and then every own check, which all passed, with the
utilization left open by its pending row (run record *Release 3.1: the
release run*). The lock check was not applicable in the clone; run
lock-02 passed it on both configurations in the working tree. The
repair bench's fifth case and its use as an extra bench came after
976559e (commits c77a4f3 and 26f04c1), and a release does not count an
extra bench, so the release run's mutant check shows 28 of 30 and 19 of
20, above the bars.

Release 3.1 stays signed off as it was released, with the lost
overflow report that commit 7d2b26c mends. Release 3.0 (commit deb42d6)
stays signed off as it was released, with the four faults that the
repairs mend. Release 2.0 (commit 16ab30f), 1.1
(4428ec1) and 1.0 (41b12c9) stay signed off.

## Targets and measured results

Each figure names the commit of the sources and the run that measured
it. The runs are recorded in `runs/`, with their table in
`runs/runs.csv`. The sign-off figures come from the two whole `--record`
runs on the build of repair-02 (commit 7d2b26c): signoff-13 for grade 1
(`signoff/euanthe_xbar.toml`) and signoff-12 for grade 2
(`signoff/euanthe_xbar_grade2.toml`), both at commit 6c4cde0, whose
commits after 7d2b26c change the documents and the shared
configuration's reasons and extra bench only. The own checks ran on the
same build (repair-02's own checks, with the clock and scan-enable
reports). Figures that do not depend on the period are given once,
under grade 1.

| Target | Limit | Grade 1 (666 / 640 ps) | Grade 2 (625 / 600 ps) | Commit, run |
|---|---|---|---|---|
| Sustained throughput | at least 4.0 samples per ingress cycle per converter | 4.000 | 4.000 (the bench's grade 1 clocks) | 6c4cde0, signoff-13 and signoff-12 (bench, goals) |
| Bench runs | 12 pass, under 40 s | 12 pass (18 of 18 items); 24 of 24 gate-level items (synthesized and final netlist, four starts each) | as grade 1 | 6c4cde0, signoff-13; signoff-12 |
| Repair cases | each case passes, and fails on the release whose fault it covers | 7 of 7 on the RTL and the final netlist (cases 1, 2 and 6 at both grades' clocks, case 4 four-state and two-state); cases 1 to 5 fail on 8860311 (release 3.0), case 6 on 976559e (release 3.1); case 7, which keeps an outcome of release 3.1, passes there and fails on a variant with requests standing through the ring reset | as grade 1 | 7d2b26c, repair-02 (own checks), repairs-04; 40698bc, repairs-05 |
| Coverage | 90 % of lines and branches | lines 599 of 602 (99.5 %), branches 190 of 192 (99.0 %) by the design's bench; with the repair bench as an extra bench, branches 191 of 192 | as grade 1 | 6c4cde0, signoff-13; signoff-12; 40698bc (case 7 added), bench-r5, the same figures |
| Mutants | the command's bars (85 %, control 70 %) | with the repair bench as an extra bench, 29 of 30 and control 20 of 20 (survivor 14, listed); 28 of 30 and 19 of 20 by the design's bench alone | as grade 1 | 6c4cde0, signoff-13; signoff-12; 40698bc (case 7 added), bench-r5, the same figures |
| Synthesized cells | at most 110,000 to fit sign-off | 80,470 by the record (80,272 by the size check, buffers and ties aside) | one netlist | 6c4cde0, signoff-13; signoff-12 |
| Placed cells | about 80,000, within 25 % | 92,498 placed, 100,773 final | one layout | 7d2b26c, repair-02 |
| SLVT share | at most 25 % of cells | 6.6 % synthesized, 8.3 % placed, 6.1 % final | one netlist | 7d2b26c, repair-02 (vt_share) |
| Die area | at most 36,375 um2, release 1.1's outline | 36,374.9 um2 | 36,374.9 um2 | 6c4cde0, signoff-13 and signoff-12 (goals) |
| Pins | release 1.1's ports, pins, layers and order | 1,183 of 1,183 kept (floorplan check against `flow/release_1.1_pins.def`) | one layout | 7d2b26c, repair-02 (floorplan check) |
| Utilization at floorplan | 56 % | **57.46 %, outside the check's band of 55 to 57 %; listed as `floorplan_utilization`** | one layout | 7d2b26c, repair-02 (floorplan check) |
| Global-route overflow after the tree | at most 100 tracks over the derated capacity | 22 tracks (closed at grade 2) | 22 tracks | 7d2b26c, repair-02 |
| Router violations | none | 0; DRC and LVS pass at sign-off | 0; DRC and LVS pass | 7d2b26c, repair-02 (route check); signoff-13, signoff-12 (drc, lvs) |
| Final setup and hold (flow, slow and fast) | no negative slack | setup +45.1 ps, hold +9.7 ps | setup +5.4 ps, hold +15.6 ps | 7d2b26c, repair-02 (route check at both grades) |
| Setup and hold, three modes, three corners | no negative slack | worst setup +57.0 ps (func and capture, SS, an egress port register to its port, `out_data[234]`; register to register +57.7 ps), worst hold +12.9 ps (shift, FF, the Gray write pointer to the scheduler's synchronizer) | worst setup +17.0 ps (func, SS, an egress port register to its port, `out_data[234]`; register to register +17.7 ps), worst hold +12.9 ps (shift, FF, the Gray write pointer to the scheduler's synchronizer) | 6c4cde0, signoff-13; signoff-12 |
| Clock skew per fast domain | at most 60 ps, SRAM pins behind their gates included | in_clk 40.4 ps, out_clk 49.1 ps (scan_clk 65.0 ps, not held to the limit), SS, extracted | as grade 1 (the trees do not depend on the period) | 7d2b26c, repair-02 (clock report) |
| Insertion delay | at most 380 ps, controller included | in_clk 322.0 ps, out_clk 363.4 ps, scan_clk 338.4 ps (SS, extracted) | as grade 1 | 7d2b26c, repair-02 (clock report) |
| SRAM clock gate pairs | within 60 ps of the enable register | -57.9 to +12.4 ps over the modes and corners (SS -57.9 to -2.5 ps) | as grade 1 | 7d2b26c, repair-02 (clock report) |
| Gated SRAM clock pin slew | at most 60 ps at typical | 23.7 ps at typical (33.0 ps at SS); clock pin slews pass the sign-off clocks check | as grade 1 | 7d2b26c, repair-02 (clock report); signoff-13, signoff-12 (clocks) |
| Gate enable setup slack | at least 0 at SS | +170.5 ps | +129.5 ps | 7d2b26c, repair-02 (clock report) |
| Crossing bounds | each within one period of its clock (the shorter fast period for the Gray pointers and flush handshake) | 61 of 61 bounds over the three modes within 666 / 640 ps | 61 of 61 within 625 / 600 ps | 7d2b26c, repair-02 (clock report) |
| SRAM clock edges | an edge only in a cycle whose enable register holds 1 | no edge without its enable on any macro over the workload, the capture run and the chain shift, on the RTL, synthesized and final netlist | not period-dependent | 7d2b26c, repair-02 own checks |
| Scan enable before the first capture pulse | positive margin | in_clk +1,123.3 ps, out_clk +773.1 ps (SS, worst flop) | in_clk +1,000.2 ps, out_clk +653.1 ps (SS, worst flop) | 7d2b26c, repair-02 own checks (scan-enable report) |
| Scan enable settling, ring_clk capture and first shift | within the tester's 5.0 ns | 1,761.6 ps for the fall, 1,902.6 ps for the rise (SS) | as grade 1 | 7d2b26c, repair-02 own checks (scan-enable report) |
| Static IR drop per rail | at most 3 % | VDD 1.86 %, VSS 2.00 % (sign-off, workload activity); VDD 2.52 %, VSS 2.43 % (flow, gate enables held high) | VDD 1.86 %, VSS 2.00 % at the workload's activity; below 1.98 % and 2.13 % at grade 2's clocks (estimate) | 6c4cde0, signoff-13; signoff-12; 7d2b26c, repair-02 own checks (flow drop) |
| Power | at most 180 mW at grade 1 (goal of revision 2) | 136.5 mW (typical corner, workload; the SRAM figures are estimates) | 136.5 mW at grade 1's activity (no goal); 142.7 mW at grade 2's clocks (estimate) | 6c4cde0, signoff-13 (power, goals); signoff-12 |
| Egress read latency | at most 6 egress cycles; 4, and 5 for a carried word, as release 2.0 | 4 cycles, 5 for a carried word: 531,580 ordinary and 5,432 carried words held in the twelve runs with assertions on | the same cycles | 7d2b26c, repair-02 own checks (read-latency check) |
| Equivalence, final netlist | proven | the final netlist equals the synthesized netlist (sign-off equiv) and the RTL (sign-off rtl) | as grade 1 | 6c4cde0, signoff-13; signoff-12 |
| Scan chains | 16, every chain flushes | 16 pass | not period-dependent | 7d2b26c, repair-02 own checks |
| Capture pulses | programmed count, no runt | 1 and 2 pulses on both controllers | not period-dependent | 7d2b26c, repair-02 own checks |
| Capture from power-up, four states | no unknown or edge on a fast clock before the first shift, programmed counts | four tester sequences pass on the RTL, synthesized and final netlist | not period-dependent | 7d2b26c, repair-02 own checks |
| Hand-off views read back | within 2 ps | pass at both grades | pass | 7d2b26c, repair-02 own checks (hand-off read-back) |
| Continuous integration | about 30 minutes, at most 180 | `.ci/run` from a fresh clone with an empty HOME and build folder passed in 1,206.5 s (ci-06, with repair bench case 7; 1,222.6 s in ci-05 at f0068f8); both rebuilt the synthesized netlist, final DEF and final netlist to the same files as repair-02's | (CI runs the flow at grade 2) | 4eadc9f, ci-06; f0068f8, ci-05 |

## Power of release 2.0, revision 3 and the repaired builds

The sign-off power check runs the workload (`test=workload`, 4,111.3 ns)
at the typical corner in func mode, with the clock that has the most
registers at its SDC period: ring_clk, as the first grade 2 power check
(signoff-08) confirmed. The bench runs in_clk and out_clk at grade 1's
periods, so the check gives grade 1's activity at both grades, and grade
1's configuration holds the goal of at most 180 mW. The power at grade
2's clocks is an estimate by `scripts/power_breakdown.py`: the internal
and switching power of every instance outside the ring domain scaled by
the larger fast clock ratio, 640 / 600 = 1.0667, with the leakage, the
fixed 2.5 mW a macro and the ring domain as measured (specification,
section "Speed grades", "Power at grade 2"). Figures in mW.

| Figure | Release 2.0 (signoff-07, commit 8d32abc) | Revision 3 (signoff-09 and signoff-08, build of 6edd39c) | Release 3.1 (signoff-11 and signoff-10, build of 9f2573c) | Repair of 3.1 (signoff-13 and signoff-12, build of 7d2b26c) |
|---|---|---|---|---|
| Sign-off power, workload at grade 1's periods | 135.383 | 136.129 (both grades) | 136.003 (both grades) | 136.467 (both grades) |
| Internal | 74.150 | 74.699 | 74.783 | 74.996 |
| Switching | 19.003 | 19.141 | 18.958 | 19.218 |
| Leakage | 2.230 | 2.288 | 2.261 | 2.253 |
| Fixed SRAM power | 40.000 | 40.000 | 40.000 | 40.000 |
| Internal and switching outside the ring domain | 93.077 | 93.765 | 93.665 | 94.137 |
| Estimate at grade 2's clocks | 141.588 | 142.379 | 142.247 | 142.742 |
| Static IR drop, VDD and VSS, workload activity | 1.87 %, 1.86 % | 1.51 %, 1.44 % | 1.87 %, 1.73 % | 1.86 %, 2.00 % |
| IR drop at grade 2's clocks (estimate: the drop scaled by 1.0667) | about 2.0 %, 2.0 % | below 1.62 %, 1.54 % | below 2.00 %, 1.85 % | below 1.98 %, 2.13 % |

Revision 3 draws 0.75 mW more than release 2.0 at grade 1's activity,
from the cells that the repairs at grade 2 added or sized up (99,130 final
cells against 97,271). Release 3.1's build draws 0.13 mW less than
revision 3's, with 98,591 final cells, and the build of the repair after
it 0.46 mW more than release 3.1's, with 100,773. The drop of both
repaired builds is higher than revision 3's (1.86 % against 1.51 % on
VDD, 2.00 % against 1.44 % on VSS), at one SRAM gate buffer
(`sram_gate_buffer_1`), and within the 3 % limit.

## Power of release 1.1 and revision 2 (release 2.0)

Both figures are the sign-off power check on the same workload run
(`test=workload`, 4,111.3 ns), at the typical corner in func mode, with
the same activity rules: release 1.1 in run power-01 (commit 4428ec1,
the ECO's database of release-1.1b), revision 2 in signoff-06 (commit
71cab41), whose power figures release-2.0 gave again to the last digit. The groups are the check's, in mW. The fixed 2.5 mW of each
SRAM from the locked limits is part of the total and of the macro group
only. The units are the sums of the per-instance report by
`scripts/power_breakdown.py`, each cell in the unit whose registers it
drives; they leave the fixed 40 mW out. The run record *Runs route-11,
route-12 and signoff-06: closing revision 2*, section 5, gives the
classes and what each lever gave.

| Group | Release 1.1 (mW) | Revision 2 (mW) | Change (mW) |
|---|---|---|---|
| Internal | 168.120 | 74.150 | -93.970 |
| Switching | 30.233 | 19.003 | -11.230 |
| Leakage | 2.335 | 2.230 | -0.105 |
| Fixed SRAM power | 40.000 | 40.000 | 0 |
| **Total** | **240.687** | **135.383** | **-105.304** |
| Clock | 10.620 | 9.786 | -0.834 |
| Sequential | 29.319 | 26.935 | -2.384 |
| Combinational | 25.641 | 13.566 | -12.075 |
| Macro (SRAMs and fixed) | 175.107 | 85.097 | -90.010 |

| Unit | Release 1.1 (mW) | Revision 2 (mW) | Change (mW) |
|---|---|---|---|
| Bank pairs (16 SRAMs, their registers and gates) | 144.146 | 52.868 | -91.278 |
| Egress crossbar | 23.113 | 11.708 | -11.405 |
| Ingress crossbar | 21.380 | 21.418 | +0.038 |
| Frame scheduler | 5.760 | 6.670 | +0.910 |
| Map banks | 0.221 | 0.204 | -0.017 |
| Ring node | 0.037 | 0.037 | 0 |
| Clock controllers | 0.130 | 0.108 | -0.022 |
| Reset synchronizers | 0.009 | 0.010 | +0.001 |
| Output ports | 0.225 | 0.262 | +0.037 |
| Several units | 5.667 | 2.097 | -3.570 |
| All instances | 200.687 | 95.383 | -105.304 |

The 32 SRAM clock pins drew 131.9 mW in release 1.1 and draw 42.4 mW
behind their gates. The egress crossbar's fall comes from read data that
now changes only on a read: the SRAM model turns out a new word at an
rclk edge without a read, and release 1.1's free-running rclk gave one
in every out_clk cycle.

## What changed since release 3.1

- RTL (commit 7d2b26c, for repair bench case 6): the overflow request
  and pending flag of each converter are cleared by the ring reset,
  through a second `reset_sync` of `ring_rst_n` on in_clk
  (`u_in_ring_reset`), and no longer by the ingress reset, so an
  overflow just before `in_rst_n` falls is still reported in `STATUS`
  (specification, section 3.2, and the reset table of section 7).
- Constraints: the path from `ring_rst_n` to the new pair is bounded by
  one in_clk period, and the clock report has a rule for it (61 crossing
  bounds a grade). The shared sign-off configuration's reset and request
  crossing reasons describe the new pair.
- Checks: repair bench case 6 (48 overflows, each followed 0 to 4 ns
  after its flush by an ingress reset of 2 to 6 in_clk cycles) and case
  7 (16 overflows, each followed 0 to 12 ns after its flush by a ring
  reset, after which `STATUS` must read 0) run in `make check-repairs`
  and as extra benches of the coverage and mutant checks.
- Layout: one new build of the same floorplan, flow and settings
  (repair-02), closed at grade 2 with +5.4 ps at the flow's estimate. No
  ECO or metal change was made.
- Documents: the interface's `STATUS` reset text and response times,
  the integration notes' reset text and crossing table, the review's
  finding F5, and the order-of-events table, whose row for
  `in_emb_start` without `in_frame_start` has one outcome.

## What changed from release 3.0 to release 3.1

- RTL (commit 9f2573c, each change for a failing case of the repair
  bench): the scheduler limits its start threshold to min(D + fs, 896)
  samples, from the pointer loop of the specification, section 12.1; a
  group starts on one decision, in a cycle in which every active member
  is in ARM and every member's ingress port carries a marker; each fast
  domain keeps copies of the lengths, release depths and converter ports
  that load only while the covering enable is clear or the converter
  inactive; the overflow toggle became a four-phase request and
  acknowledge. The scheduler's resume select is registered, which kept
  synthesis's estimate at grade 2 met (+1 ps).
- Constraints: the request and acknowledge crossings replace the
  toggle's; the held lengths, release depths and converter ports are
  bounded by one period of the copies' clock, and the maps keep their
  ring_clk bound. Synthesis sets the maps' bound under the kept banks'
  names (`tools/synth.tcl`).
- Interface changes that software sees: a release depth plus fs above
  896 samples starts the port at 896 (984 was the limit before, and
  overflowed); the links that feed one group must carry their
  extended-multiblock markers on one ingress cycle; a length, release
  depth or converter port written while it is covered takes effect only
  once its port is disabled or its converter inactive; STATUS reads 0
  after power-up. The interface's order of events and a new table of
  response times give the rest (*Euanthe-XBAR interface*, sections 2.2,
  3 and 5).
- Layout: one new build of the same floorplan, flow and settings
  (repair-01), closed at grade 2 with +5.3 ps at the flow's estimate.
  No ECO or metal change was made, and none of the earlier ones is needed.
- Checks: the repair bench (`sim/repair_bench.sv`, `make check-repairs`)
  runs on the RTL in CI and on the RTL and final netlist among the own
  checks, and as an extra bench of the coverage and mutant checks. The
  floorplan check reads the pending list for the utilization alone. The
  clock report lists 58 crossing bounds a grade. The reference model
  follows the repairs.
- Documents: the specification, the interface, the integration notes and
  the review table (rows F1 to F4) describe the repaired design, with the
  gaps of the documents closed (fs of a group, the fill bound, response
  times, scan test from a configured block, ring_clk during shift).

## What changed since release 2.0

- Constraints: the fast periods of grades 1 and 2 stand in
  `constraints/speed_grades.sdc`; the mode files are shared and read
  through one folder a grade (`constraints/grade1/`,
  `constraints/grade2/`), and the 13 crossing bounds that were literal
  666 or 640 ps now follow their grade's periods (commit 8e42286). Grade
  1's constraints resolve to the same SDC as release 2.0's.
- Layout: the flow closes at grade 2 (`SPEED_GRADE ?= 2`). The buffers
  in front of the SRAM clock gates are sized at about 2.5 drive units a
  gate, up from 1.5, after out_clk's skew came out at 61.4 ps on grade
  2's first routed block (commit 6edd39c, runs clock-02 and clock-03).
  The outline, keep-out, pins, SRAM columns, channels, unit regions and
  trees are release 2.0's; no RTL, placement or floorplan lever was
  needed (run record *Runs grade2-02 and grade2-03: closing revision 3 at
  speed grade 2*).
- RTL: assertions only (commit f79d1b0, for review finding G2): the
  egress crossbar and the top level assert the read latency of four
  cycles, five for a carried word, in a bench build with assertions on.
  Synthesis drops them; the synthesized netlist at grade 2 is the same
  file with and without them.
- Sign-off: `signoff/euanthe_xbar_grade2.toml` judges the same build at
  grade 2 with the locked limits of grade 2, and holds the one planted
  fault whose check reads the period; the settings that both grades
  share stand in `signoff/euanthe_xbar_shared.toml`. `make signoff` runs
  both configurations with the release bars, one after the other, then
  the own checks.
- Own checks at both grades: the clock report (with each crossing bound
  against its clock's period), the scan-enable report, the route check
  and the hand-off read-back; the hand-off views carry an SDC and a
  slack table per grade and mode. A read-latency check
  (`make check-read-latency`) runs the twelve bench runs with assertions
  on, in CI and among the own checks.
- Records: the power breakdown gives an estimate at grade 2's clocks;
  `make final-paths` groups the routed block's near-critical paths by
  class.

## What changed in revision 2 (release 2.0) since release 1.1

- RTL: the capture controllers' pulse counts and capture enables clear
  from their domain's synchronized reset (commit 5f0f0fe), as ECO 1 did
  on release 1.0's routed block. Each `bank_ram` gates its macro's wclk
  and rclk by the registered write and read enables that the macro
  samples (`u_wclk_gate`, `u_rclk_gate`, ICGx8DC, test enable tied low,
  commit 94f416a). The function, the ports, the model and the bench are
  unchanged (specification, sections "SRAM clocking" and "Power").
- Clock trees: the 32 gates' clock pins are taken off the trees for the
  build and hung afterwards on the leaf net of their enable register,
  through buffers sized to their gates, and the SLVT flavour of the gate
  drives the macro pin (commit d8d4252; run record *Runs route-11,
  route-12 and signoff-06: closing revision 2*, section 2). The clock
  report lists each gate's pair with its enable register, the gated pins'
  slews and the enables' setup slack (commit 66e77bc).
- Layout: the pins are fixed from release 1.1's final DEF
  (`flow/release_1.1_pins.def`, written by `scripts/pins_def.py` and
  saying so), and the floorplan and SRAM placement are release 1.1's. The
  routed hold repair is the project's own per-endpoint stage, which stops
  at its margin, and a threshold swap to higher Vt follows it where slack
  at SS and FF allows (commit 9215038). The setup repair after placement
  touches only the cells of failing paths (commit 71cab41).
- Checks: an own check counts each macro's wclk and rclk edges against
  its writes and reads over the workload run, the capture run and the
  chain shift simulation, on the RTL, synthesized and final netlists
  (`make check-sram-edges`), with three planted faults in the sign-off's
  faults check. The configuration holds the power goal of at most
  180 mW.
- Main line: ECO 1's stage, its patch (`eco/`), its flow files, its
  sign-off configuration, its make targets and its rows of
  `runs/signoff.csv` left the main line (commit 3a5b59b).

## Releases

| Release | Commit | Verdict | Release run |
|---|---|---|---|
| 3.1 | 976559e | SIGNOFF PASS at grade 1 and grade 2 | release-3.1 (run record *Release 3.1: the release run*); whole `--record` runs signoff-11 (grade 1) and signoff-10 (grade 2) |
| 3.0 | deb42d6 | SIGNOFF PASS at grade 1 and grade 2 | release-3.0 (run record *Release 3.0: the release run*); whole `--record` runs signoff-09 (grade 1) and signoff-08 (grade 2) |
| 2.0 | 16ab30f | SIGNOFF PASS (grade 1 configuration) | release-2.0 (run record *Release 2.0: the release run*); whole `--record` run signoff-07 on 8d32abc, SIGNOFF PASS |
| 1.1 | 4428ec1 | SIGNOFF PASS (block and ECO configurations) | release-1.1b (run record *Release 1.1: the release run*) |
| 1.0 | 41b12c9 | SIGNOFF PASS | release-1.0 |

The lock now holds `signoff/euanthe_xbar_grade2.limits.toml`, which the
commits before 8d32abc lack, so the current `signoff` command's lock
check fails on releases 1.0, 1.1 and 2.0 as committed, on that file
alone. Their records and release runs stand as they were made.

Release 1.1 is release 1.0's routed block with ECO 1 applied as a
scripted stage, and it is rebuilt from its commit with `make signoff`,
which builds release 1.0, applies the ECO, and runs both of that
commit's sign-off configurations and the ECO's own checks. The main line
no longer holds the ECO's files. `signoff/euanthe_xbar_eco1.limits.toml`
stays in the tree because the sign-off lock holds it for commit 4428ec1,
whose ECO configuration includes it; neither configuration of revision 3
reads it.

## Pending items and weaknesses

The pending list (`signoff/pending`) holds two rows:

- `floorplan_utilization`: the utilization at the floorplan is 57.46 %
  (run repair-02), against the starting utilization of 56 % and the
  floorplan check's band of 55 to 57 %. The repairs of releases 3.0 and
  3.1 add 166 registers and about 140 um2 of synthesized area (80,486
  cells against release 3.0's 79,447) inside the outline that is locked
  since RTL freeze; release 3.0 stood at 56.98 % and release 3.1 at
  57.30 %. No area of that size could be taken out
  without cutting function. The floorplan check reads this row for the
  utilization alone and fails on any other miss. The sign-off command
  passes, since it has no utilization check.
- `idle_read_ahead_mutant`, which no check fails: mutant 14 of the
  mutant check survives (29 of 30 caught in signoff-12 and signoff-13
  with the repair bench as an extra bench, 28 of 30 by the design's
  bench alone, above the bar). It changes no output, because the carry register
  already holds the word that its idle read-ahead repeats. Only the
  read-to-port assertion catches it, and the mutant check runs without
  assertions.

The two other survivors of the design's bench alone are answered by the
repair bench, which runs as an extra bench of the coverage and mutant
checks since commit c77a4f3: mutant 26 (converter 4's overflow
acknowledge synchronizer inverted) by case 4, which overflows every
converter (run mutants-01), and control mutant 93 (the load enable of
converter 3's held ingress port stuck at 1) by case 5, which writes
every converter's ports while it is active (run mutants-03). The command
counts an extra bench outside a release only, so a release run's mutant
check would still show them as survivors, above the bar.

The pins of release 1.1 are held by the floorplan check, not by the
command's `[frozen]` check. A `[frozen]` table with
`keep = ["ports", "pins", "pin_order", "outline"]` and release 1.1's
die-and-pins DEF (`flow/release_1.1_pins.def`) as its start was tried on
the working build (run frozen-01, `--only frozen`), and the command
refused the start: `start.v holds no cell in euanthe_xbar`, since it
writes a netlist from the start and needs its cells. The floorplan check
(`make floorplan-check`) therefore compares each pin statement of the
placed DEF with that list (net, direction, use, layer, shape and place)
and the order of the statements, together with the die. The core is the
layout settings' and measures 34,739.2 um2 at sign-off, as in release
1.1's record.

Weaknesses found on the way, which no check fails:

- The start threshold is limited to 896 samples, so a release depth plus
  fs above 896 now starts the port with less fill and latency than the
  release depth asks. Release 3.0 documented 984 as the limit, and lost
  samples from 952 (8 samples a cycle) or 980 (4 a cycle) on. The limit
  comes from a worst-case count of the pointer loop (specification,
  section 12.1) and is not measured; the bench ran D + fs up to 1,031
  without loss.
- A group whose links never carry their extended-multiblock markers on
  one ingress cycle never starts, and no status bit shows it. The bench
  runs only links whose markers coincide.
- The scan-enable margin before the first capture pulse moves from
  layout to layout: +1,377.9 ps on in_clk at grade 1 in release 3.0,
  +720.1 ps on repair-01's layout and +1,123.3 ps on repair-02's, with
  the settling time of scan_en at 1,530.6, 1,924.3 and 1,902.6 ps. All
  pass; the cause in the scan enable's buffer tree was not analysed.
- The SRAM clock gate pairs reach -57.9 ps at SS on repair-02's layout,
  2.1 ps inside the 60 ps limit (repair-01: -42.5 ps), and in_clk's skew
  40.4 ps (repair-01: 25.2 ps). Both pass; the trees were built by the
  same steps, and the spread was not analysed.
- No run stops in_clk with an overflow request standing through a ring
  reset; that such a request is not counted after the reset rests on
  the RTL's registers (specification, section 3.2). With in_clk running,
  repair bench case 7 reads `STATUS` after ring resets that follow an
  overflow within 0 to 12 ns.
- The response times of the interface, section 5, were derived from the
  RTL's registers and were not measured in simulation.

- Grade 2's power and IR drop are estimates. The bench runs the fast
  clocks at grade 1's periods only, and sign-off's power check runs the
  workload with ring_clk at its period, so its figure at grade 2 is
  grade 1's activity. The estimate scales the internal and switching
  power outside the ring domain by the larger clock ratio, and the drop
  as if all current scaled.
- Grade 2 closed with +5.4 ps of worst setup slack at the flow's
  estimate and +17.0 ps at sign-off (an egress port path). The setup
  repairs size all cells of the block together, the router's default;
  the setting for failing paths only was not tried, because the SLVT
  share stayed at or below 13.2 % at every stage.
- Both configurations read the same design.json, whose clock periods
  are the bench's (grade 1). Grade 2's sign-off notes that its workload
  runs the fast clocks slower than grade 2's SDC; the command asked for
  nothing more of it.
- The SRAM gate buffers are sized by a rule of drive units a gate, and
  the clock report found the first grade 2 layout 1.4 ps over the skew
  limit before the rule was raised (runs clock-02, clock-03). The gates
  now lead their enable registers by up to 57.9 ps at SS (repair-02's
  clock report), against the limit of 60 ps.
- The power-up, scan shift, capture, SRAM edge and four-state checks run
  once, since they do not read the period; the bench and the gate-level
  runs run the fast clocks at grade 1's periods.

- Power is an estimate. The SRAM's Liberty gives each clock edge one
  energy whether or not the port is enabled, and nothing for its array,
  so the macro figures are the Liberty's pin energies plus the locked
  2.5 mW a macro. The activity comes from a simulation without cell
  delays, so glitch power is left out (notes of the sign-off power check).
- The rtl check of release 3.0 proved all but 28 of 65,167 compare
  points, and left the 28 registers of the scheduler's plan ranks to
  random runs of 20,000 cycles, which found no difference; on the
  build of repair-02 it passed 7 of 7 items (signoff-12, signoff-13). The equivalence check proves the
  final netlist equal to the synthesized one.
- The SRAM clock edge check and the power-up capture check run without
  delays: the cell models carry no timing, so they judge which cycles
  carry an edge, not the widths of pulses. The power-up check's four
  tester sequences are fixed, not drawn at random.
- Part of revision 2's saving, about 11 mW in the egress crossbar, rests
  on the SRAM model's choice to turn out a new word at an rclk edge
  without a read, which release 1.1's free-running rclk gave in every
  cycle. No view of the macro says what its outputs do then.
- The macros' 50 ps hold at their inputs comes from a typical-only
  timing view (the sign-off slack check notes that paths that touch the
  macro are estimates).
- The scheduler's idle read-ahead and the carry register's load enable
  each make the other redundant, so a fault in either one is seen only by
  the read-to-port assertion (run record of bench-03).
- The router writes the double-width clock rule as taper: all 17,603.8 um
  of the 507 ruled trunk nets' wire in route-12, at the least width and
  without the rule's spacing (specification, *Euanthe-XBAR
  converter-sample router*, section "Clock trees").
- The router's own hold repair does not stop at its margin (*Tools*,
  section 5, "Known tool behaviour"), so the routed hold repair is the
  project's own stage (`flow/eco_hold.tcl`), which added one delay cell in
  route-12.

## RTL freeze

The RTL was frozen at commit 07820a9 and changed after freeze at
commit 0fb3e33, for review finding S4: carry registers in the bank pairs
let a phase that spans three frames take its first frame from the last
word read from that bank, so every egress map that names members of the
port's group is carried (run record *Runs route-04 to route-07: carry
netlist to GDS*; *Euanthe-XBAR design review*).
Commit 64ff2aa then decoded the three-frame test, for a placed path of
-49.4 ps through it (same run record, section 5). Commit c421b39
numbered the carry registers from bit 0, for the rtl check of the whole
sign-off signoff-04, which had misread the declared bits 63 to 16
(run record *Runs route-08 to route-10: closing the routed block*,
section 2). Revision 2 changed the RTL twice, each for run power-01
(run record *Run power-01: power of release 1.1 by unit and cell*):
commit 5f0f0fe takes ECO 1's controller reset into the RTL, and commit
94f416a gates the SRAM clocks by their access enables. RTL freeze of
revision 2 stands at commit 94f416a. Revision 3 adds assertions only
(commit f79d1b0, for review finding G2, *Euanthe-XBAR design review*,
section "Revision 3"): the egress crossbar and the top level assert the
read latency in a bench build with assertions on; synthesis drops them,
and the synthesized netlist at grade 2 is the same file with and without
them. RTL freeze of revision 3 stands at commit f79d1b0. The repairs of
release 3.0 change the RTL at commit 9f2573c, each change for a failing
case of the repair bench (run record *Run repair-01: the repairs of
release 3.0, laid out once*; *Euanthe-XBAR design review*, section
"Repairs of release 3.0"). The repair of release 3.1 changes it at
commit 7d2b26c, for repair bench case 6 (run record *Run repair-02: the
overflow report through an ingress reset, laid out*; review finding
F5). The outline stays as frozen at 07820a9.

| Item | Value |
|---|---|
| Die | 208.548 x 174.420 um (36,375 um2) |
| Core | 204.228 x 170.100 um, 2.16 um from each die edge |
| Keep-out | from (166.860, 130.716) um to the northeast corner |
| Utilization at floorplan | 57.46 % by the floorplan check of repair-02, listed as a miss (57.30 % for release 3.1, 56.98 % for release 3.0, 56.76 % for release 2.0, 56.78 % for release 1.1) |
| SRAM columns | x = 59.616, 84.176, 92.536, 117.096 um; channels 16.2 um |

## Building and testing

The continuous-integration command, which `.ci/run` calls, is

    make ci

It runs the unit tests of the model and of the project's own checks, the
sign-off command's lock, design, bench, coverage and mutant checks, the
read-latency check with assertions on, the repair bench on the RTL,
synthesis, the layout flow at full
size through detailed routing at the closing grade (`SPEED_GRADE`, 2),
the early sign-off check of grade 2's configuration on the placed design,
the floorplan check, the check of the routed block against the pending
list at both grades, and the equivalence of the final netlist with the
RTL.

`make signoff` builds the block once from a clean checkout and writes its
hand-off views, runs the whole sign-off of both grades with the release
bars, one after the other (`signoff run signoff/euanthe_xbar.toml
--release -j 8`, then `signoff/euanthe_xbar_grade2.toml`), each of which
compares its figures with its rows of `runs/signoff.csv`, and then the
project's own checks (`make own-checks`: scan shift, capture pulses,
capture from power-up on the RTL, synthesized and final netlist, the SRAM
clock edges on the same three views, four-state reset, the clock report
and the scan-enable report at both grades, the read-latency check, the
repair bench on the RTL and the final netlist, SLVT
share, floorplan and pins, routed slack at both grades, static drop per
rail, and the read-back of the hand-off views at both grades). The own
checks run even where the command fails, and any failure fails the
target. `runs/signoff.csv` is written by runs of their own with
`--record`, since the command refuses `--record` with `--release`.
`make handoff` writes the hand-off views (merged GDS, abstract LEF,
Liberty, SPEF per corner, SDC and slack tables per grade and mode,
netlist) into `build/layout/final`, and `make handoff-check` reads them
back against the routed block at both grades.

The project needs the `signoff` command, which is the project's
sign-off, OpenROAD-flow-scripts with its ASAP7 platform, KLayout,
Verilator and Python 3 with pytest. The tools that run synthesis,
placement and routing, simulation and equivalence, with their versions
and the step that each one runs, are listed in *Tools* in `tools/`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `sim/` | simulation model of the SRAM macro, the read-latency bench and the repair bench |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model |
| `constraints/` | the periods of both speed grades, shared SDC per mode over a common file, and a folder of mode files per grade |
| `flow/` | floorplan, release 1.1's pins, power grid, scan, placement, clock-tree, routing, hold-repair, threshold-swap, final-stage and hand-off scripts |
| `scripts/` | the project's own checks and the power breakdown |
| `signoff/` | sign-off configuration of the block, locked limits (release 1.1's ECO limits among them) and pending items |
| `tools/` | tool commands and their notes |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | table and records of the runs |
| `tests/` | unit tests, test inputs, planted faults and fixtures |
