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
modes (func, shift, capture). Release 1.1 is the routed block of release
1.0 with ECO 1, which gives the two capture clock controllers a reset.

![Routed layout](doc/layout_routed.png)

The picture, drawn by `flow/picture.py` from the ECO's final DEF of run
release-1.1b (commit 4428ec1), shows the routed block of release 1.1 with
each cell coloured by its unit: ingress crossbar (blue), ingress maps
(light blue), bank-pair registers in the SRAM channels (green), frame
scheduler (yellow), egress crossbar (red), egress maps (orange). The
SRAMs are grey, the keep-out is in the northeast corner, and the strips
south and north of the SRAM block are kept free of cells for the wires
that cross it. The specification, the interface, the integration notes
and the review table are in `doc/`.

## Targets and measured results

Each figure names the commit of the sources and the run that measured
it. The runs are recorded in `runs/`, with their table in
`runs/runs.csv`. Release 1.1 is release 1.0's routed database with ECO 1
applied as a scripted stage (run record *Run eco-1: reset of the capture
pulse counters by ECO*). Run release-1.1b is its release run: `time make
signoff` from a fresh clone of commit 4428ec1 with an empty build
folder, which rebuilt release 1.0 and the ECO, ran the whole sign-off
with the release bars on both configurations and then the own checks on
the ECO's views ("release-1.1b own checks"; run record *Release 1.1:
the release run*). Its figures equal those of runs eco1-b and
eco1-own-b (commit f5662cf), the ECO's whole sign-off with `--record`
and its own checks, which wrote the record. Figures of the layout that
the ECO kept (placement, global route, utilization) stand with route-10,
the flow of commit 44758fd whose layout sources release 1.0 and 1.1 keep
(run record *Runs route-08 to route-10: closing the routed block*).
Bench-03 is the bench, coverage and mutant record of the bench changes
(run record *Run bench-03: capture run, SRAM read port and carried
formats*).

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Sustained throughput | at least 4.0 samples per ingress cycle per converter | 4.000 | 4428ec1, release-1.1b (bench) |
| Bench runs | 12 pass, under 40 s | 12 pass, and 24 of 24 gate-level items (synthesized and final netlist, four starts each) | 4428ec1, release-1.1b |
| Coverage | 90 % of lines and branches | lines 568 of 571 (99.5 %), branches 175 of 176 (99.4 %) | 4428ec1, release-1.1b |
| Mutants | the command's bars (85 %, control 70 %) | 29 of 30, control 20 of 20 | 4428ec1, release-1.1b |
| Synthesized cells | at most 110,000 to fit sign-off | 79,030 by the record (78,864 by the size check, buffers and ties aside; 79,046 in the synthesis report of the patched RTL) | 4428ec1, release-1.1b |
| Placed cells | about 80,000, within 25 % | 90,675 placed, 103,450 final after the ECO | 44758fd, route-10; 4428ec1, release-1.1b own checks |
| SLVT share | at most 25 % of cells | 5.4 % synthesized, 5.3 % placed, 11.3 % final | 44758fd, route-10; final share 4428ec1, release-1.1b own checks |
| Die area | at most 36,375 um2, frozen | 36,374.9 um2 | 4428ec1, release-1.1b (goals, frozen outline) |
| Utilization at floorplan | 56 % | 56.78 % (56.98 % after the scan swap, check band 55 to 57 %) | 44758fd, route-10; floorplan check again in 4428ec1, release-1.1b own checks |
| Setup slack at placement, in_clk | at least -33 ps | +43.0 ps | 44758fd, route-10 |
| Setup slack at placement, out_clk | at least -32 ps | +18.3 ps | 44758fd, route-10 |
| Global-route overflow after the tree | at most 100 tracks over the derated capacity | 46 tracks | 44758fd, route-10 |
| Router violations | none | 0 after the ECO's route; DRC and LVS pass at sign-off | 4428ec1, release-1.1b own checks (route check); release-1.1b (drc, lvs) |
| Final setup and hold (flow, slow and fast) | no negative slack | setup +18.0 ps, hold +16.7 ps | 4428ec1, release-1.1b own checks (route check) |
| Setup and hold, three modes, three corners | no negative slack | worst setup +20.5 ps (func and capture, SS), worst hold +15.7 ps (FF) | 4428ec1, release-1.1b |
| Frozen layout of the ECO | ports, pins, pin order, outline, clock tree and placement kept; figures within the patch's bounds | all kept (19 removed cone cells excepted); 14 cells added (bound 14), 19 removed (19), 0 resized (0), 0 moved (0), 48 nets rerouted (50) | 4428ec1, release-1.1b (frozen, goals) |
| Clock skew per fast domain | at most 60 ps, SRAM pins included | in_clk 36.5 ps, out_clk 31.4 ps (scan_clk 48.9 ps, not held to the limit), slow corner, extracted | 4428ec1, release-1.1b own checks (clock report) |
| Insertion delay | at most 380 ps, controller included | in_clk 309.4 ps, out_clk 342.2 ps, scan_clk 324.9 ps (slow corner, extracted) | 4428ec1, release-1.1b own checks (clock report) |
| Scan enable before the first capture pulse | positive margin | in_clk +801.6 ps, out_clk +719.6 ps (slow corner) | 4428ec1, release-1.1b own checks (scan-enable report) |
| Scan enable settling, ring_clk capture and first shift | within the tester's 5.0 ns | 1,394.8 ps for the fall, 1,743.1 ps for the rise (slow corner) | 4428ec1, release-1.1b own checks (scan-enable report) |
| Static IR drop per rail | at most 3 % | VDD 1.77 %, VSS 2.13 % (sign-off, workload activity); VDD 1.54 %, VSS 1.98 % (flow, gate enables held high) | 4428ec1, release-1.1b; release-1.1b own checks |
| Power | none set | 240.7 mW (typical corner, workload; the SRAM figures are estimates) | 4428ec1, release-1.1b |
| Egress read latency | at most 6 egress cycles | 4 cycles, 5 for a carried word; the read-to-port assertion held in a build with assertions on in all 12 runs | 3eb4582, bench-03 |
| Equivalence, final netlist | proven | the ECO's final netlist equals the patched RTL (make eco1-equiv-final) and its resynthesized netlist (sign-off equiv) | 4428ec1, release-1.1b (equiv, rtl); make eco1-equiv-final in the continuous-integration run of 4428ec1 |
| Scan chains | 16, every chain flushes | 16 pass | 4428ec1, release-1.1b own checks |
| Capture pulses | programmed count, no runt | 1 and 2 pulses on both controllers | 4428ec1, release-1.1b own checks |
| Capture from power-up, four states | no unknown or edge on a fast clock before the first shift, programmed counts | four tester sequences (test_mode raised in each phase pair of the fast clocks, resets released together or one at a time): all four pass on the ECO's RTL, synthesized and final netlist, and all four fail on each of release 1.0's | 53b8c1c, power-up-01 on release-1.1b's views; the one sequence of 4428ec1 passed in release-1.1b own checks |
| Hand-off views read back | within 2 ps | pass, model within 0.41 ps of the block | 4428ec1, release-1.1b own checks (make eco1-handoff-check) |
| Continuous integration | about 30 minutes, at most 180 | exit 0 in 1,286 s (21.4 minutes) on a clean checkout with an empty HOME, the ECO's stages included (1,361 s for 4428ec1); 1,206.8 s for `.ci/run` from a fresh clone on the build machine | 5808884 and 4428ec1, their continuous-integration runs; fa58ed2, ci-01 |

## Status

Release 1.1 is commit 4428ec1, SIGNOFF PASS on both configurations.
Its release run (release-1.1b, `time make signoff` from a fresh clone
with an empty build folder, 108 min 2 s, make exit 0) rebuilt release
1.0's routed block and the ECO to the same final DEFs as the working
build, and ran the command with the release bars on both: the block's
configuration on release 1.0's database gave SIGNOFF PASS with 30 checks,
and the ECO's configuration on the ECO's database SIGNOFF PASS with 31
(frozen 7 of 7, goals 7 of 7, faults 9 of 9, record 17 of 17). Each
command's 17 recorded figures equalled `runs/signoff.csv`, and every own
check then passed on the ECO's views (run record *Release 1.1: the
release run*).

The first release run (release-1.1, commit d6a3103) had failed the
block's faults check on one item, because `make signoff` at that commit
did not write the block's hand-off views that the clean run of the
planted fault slow_clock_leaf reads; commit 1c86952 mended the recipe.
Commit 4428ec1 adds only documents to 1c86952. Release 1.0 (commit
41b12c9) stays signed off as well.

Since the release, commit 53b8c1c runs the power-up capture check over
four tester sequences instead of one (run power-up-01, on the views of
release-1.1b's build: all pass on the ECO's views and all fail on
release 1.0's). No design, layout or sign-off file changed.

Since release 1.0 the changes are these. ECO 1 (`eco/controller_reset.patch`)
clears each controller's pulse count and capture enable from its
domain's synchronized reset, which in test mode is the reset pin, so the
clock gates pass nothing from the rise of test_mode to the first scan_en
pulse. It was applied to release 1.0's routed database as a scripted
stage (`flow/eco1.tcl`): 13 cells of the new cones and one slew buffer
added, 19 cells of the old cones removed, no cell of the block moved or
resized, 48 nets routed again. `rtl/` and the layout scripts of release
1.0 are unchanged, so `make` still rebuilds its database. A four-state
capture check from power-up was added and fails on release 1.0's views.
The scan-enable report now also times scan_en settling before the
ring_clk capture edge and the first shift edge. The flow's drop analysis
holds the clock gate enables high, and reads 1.54 % and 1.98 % on both
layouts where release 1.0's record gave 1.01 % and 1.26 % (run record
*Run eco-1*, section 5).

Release 1.0 is commit 41b12c9, SIGNOFF PASS. Its release run
(release-1.0, `time make signoff` from a fresh clone with an empty build
folder, 49 min 24 s, make exit 0) rebuilt the block to the same final DEF
as route-10, wrote the hand-off views, and ran
`signoff run signoff/euanthe_xbar.toml --release -j 8`, which ended in
SIGNOFF PASS with 30 checks passed (lock and record included) and
frozen, antenna, rebuilt and levels not applicable. All 17 recorded
figures equalled `runs/signoff.csv`, and every figure of the table above
equalled the README's earlier figures from signoff-05 and route-10. All
own checks then passed on the same build (run record *Release 1.0: the
release run*).

The first release attempt (release-1a, commit 16fbc20) failed only the
planted faults, 6 of 8: two faults copy the placed DEF, which
`make signoff` then built after the command. Commit 41b12c9 builds the
floorplan and placed DEF before the command, and the release run passed
all 8 faults.

The whole sign-off with `--record` (signoff-05, on the same layout) had
written the record that the release run compares with. Since the whole
run of commit 522c559 (signoff-04, SIGNOFF FAIL), the carry registers are
numbered from bit 0 (commit c421b39), a hold ECO on the routed block
repairs shift-mode hold on the extracted wires, a setup repair follows
placement, and each fast tree's root buffer stands beside its clock mux
(run record *Runs route-08 to route-10: closing the routed block*).

The pending list (`signoff/pending`) holds one row, which no check
fails, in either configuration: mutant 14 of the mutant check survives (29 of 30 caught, above the
bar). It changes no output, because the carry register already holds the
word that its idle read-ahead repeats. Only the read-to-port assertion
catches it, and the mutant check runs without assertions.

Weaknesses found on the way, which no check fails:

- The rtl check proved 20,750 of 20,778 register next states, and left 28
  registers of the scheduler's plan ranks to 64 random runs of 20,000
  cycles, which found no difference. The equivalence check proves the
  final netlist equal to the synthesized one.
- The ECO's cones are matched to the routed netlist by structure and by
  function over at most eight register outputs and ports. Each new cell
  starts on the nearest free filler to the mean of its neighbours, which
  left one joined port net 100 um long and took a slew buffer (run record
  *Run eco-1*, section 3).
- Release 1.0's flow drop (1.01 % and 1.26 %) was read with each fast
  tree at the guessed activity of its gate enable. Read with the enables
  held high it is 1.54 % and 1.98 %. Sign-off's drop with the workload's
  activity was not affected.
- The power-up capture check runs without delays: the cell models carry
  no timing, so it judges the order of events, not the widths of pulses
  near the rise of test_mode. It raises test_mode only while the resets
  are asserted, as the integration notes' sequence requires, and its
  four sequences are fixed, not drawn at random (since commit 53b8c1c;
  before it, one sequence released the three resets together and raised
  test_mode in the low phase of both fast clocks only).
- The scheduler's idle read-ahead and the carry register's load enable
  each make the other redundant, so a fault in either one is seen only by
  the read-to-port assertion (run record of bench-03).
- The router's hold repair does not stop at its margin: the ECO of
  route-10 had lifted the worst shift hold to +13.2 ps after 17 cells and
  went on to 852 (*Tools*, section 5, "Known tool behaviour").
- The router writes the double-width clock rule as taper on 22,819 um of
  the 522 ruled trunk nets, at the least width and without the rule's
  spacing (specification, *Euanthe-XBAR converter-sample router*, section
  "Clock trees").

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
section 2). RTL freeze now stands at commit
c421b39. The outline stays as frozen at 07820a9, and is locked as a
goal.

| Item | Value |
|---|---|
| Die | 208.548 x 174.420 um (36,375 um2) |
| Core | 204.228 x 170.100 um, 2.16 um from each die edge |
| Keep-out | from (166.860, 130.716) um to the northeast corner |
| Utilization at floorplan | 56.78 % by the floorplan script, 56.98 % by the floorplan check (after the scan swap) |
| SRAM columns | x = 59.616, 84.176, 92.536, 117.096 um; channels 16.2 um |

## Building and testing

The continuous-integration command, which `.ci/run` calls, is

    make ci

It runs the unit tests of the model and of the project's own checks, the
sign-off command's lock, design, bench, coverage and mutant checks,
synthesis, the layout flow at full size through detailed routing, the
early sign-off check on the placed design, the floorplan check, the check
of the routed block against the pending list, and the equivalence of the
final netlist with the RTL. It then runs the same sign-off groups on the
ECO's configuration, applies ECO 1 to the routed block through its final
views, checks the ECO's routed block against the pending list and proves
its final netlist equal to the patched RTL.

`make signoff` builds release 1.0's database from a clean checkout,
applies ECO 1 and writes the ECO's hand-off views, runs the whole
sign-off with the release bars on both configurations
(`signoff/euanthe_xbar.toml` on release 1.0's database,
`signoff/euanthe_xbar_eco1.toml` on the ECO's), each of which compares its
figures with `runs/signoff.csv`, and then the project's own checks on the
ECO's views (`make eco1-own-checks`: scan shift, capture pulses, capture
from power-up on the RTL, synthesized and final netlist, four-state reset,
clock skew and insertion, scan enable at the first capture pulse and its
settling, SLVT share, floorplan, routed slack, static drop per rail, and
the read-back of the hand-off views). `make handoff` writes release 1.1's
hand-off views (merged GDS, abstract LEF, Liberty, SPEF and SDC per corner
and mode, netlist) from the ECO's database into `build/eco/layout/final`,
and `make eco1-handoff-check` reads them back against the routed block.
`make layout-handoff` and `make own-checks` do the same for release 1.0's
database in `build/layout/final`.

The project needs the `signoff` command, which is the project's
sign-off, OpenROAD-flow-scripts with its ASAP7 platform, KLayout,
Verilator and Python 3 with pytest. The tools that run synthesis,
placement and routing, simulation and equivalence, with their versions
and the step that each one runs, are listed in *Tools* in `tools/`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `sim/` | simulation model of the SRAM macro |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model |
| `constraints/` | SDC per mode over a common file |
| `flow/` | floorplan, power grid, scan, placement, clock-tree, routing, ECO, final-stage and hand-off scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of the block and of ECO 1, locked limits and pending items |
| `eco/` | RTL patch of ECO 1 and the make include that applies it to a copy |
| `tools/` | tool commands and their notes |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | table and records of the runs |
| `tests/` | unit tests, test inputs, planted faults and fixtures |
