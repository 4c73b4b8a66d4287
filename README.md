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

![Routed layout](doc/layout_routed.png)

The picture shows the routed block of commit 44758fd (run route-10) with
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
`runs/runs.csv`. Run release-1.0 is the release run of commit 41b12c9
(`make signoff` from a fresh clone with an empty build folder; run record
*Release 1.0: the release run*): it rebuilt the final DEF of route-10 file
for file, ended in SIGNOFF PASS with the release bars, and ran every own
check. Run route-10 is the flow of commit 44758fd, whose layout sources
release 1.0 keeps (run record *Runs route-08 to route-10: closing the
routed block*); flow figures that the release run does not print stand
with route-10. Bench-03 is the bench, coverage and mutant record of the
bench changes (run record *Run bench-03: capture run, SRAM read port and
carried formats*).

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Sustained throughput | at least 4.0 samples per ingress cycle per converter | 4.000 | 41b12c9, release-1.0 (bench) |
| Bench runs | 12 pass, under 40 s | 12 pass in 4.66 s of simulator wall time (sum of the runs' own reports), and 24 of 24 gate-level items (synthesized and final netlist, four starts each) | 41b12c9, release-1.0 |
| Coverage | 90 % of lines and branches | lines 565 of 568 (99.5 %), branches 174 of 175 (99.4 %) | 41b12c9, release-1.0 |
| Mutants | the command's bars (85 %, control 70 %) | 29 of 30, control 20 of 20 | 41b12c9, release-1.0 |
| Synthesized cells | at most 110,000 to fit sign-off | 79,215 by the size check (79,231 in the synthesis report) | 41b12c9, release-1.0 |
| Placed cells | about 80,000, within 25 % | 90,675 placed, 103,455 final | 44758fd, route-10 |
| SLVT share | at most 25 % of cells | 5.4 % synthesized, 5.3 % placed, 11.3 % final | 44758fd, route-10; placed share again in 41b12c9, release-1.0 |
| Die area | at most 36,375 um2, frozen | 36,374.9 um2 | 41b12c9, release-1.0 (goals) |
| Utilization at floorplan | 56 % | 56.78 % (56.98 % after the scan swap, check band 55 to 57 %) | 44758fd, route-10; floorplan check again in 41b12c9, release-1.0 |
| Setup slack at placement, in_clk | at least -33 ps | +43.0 ps | 44758fd, route-10 |
| Setup slack at placement, out_clk | at least -32 ps | +18.3 ps | 44758fd, route-10 |
| Global-route overflow after the tree | at most 100 tracks over the derated capacity | 46 tracks | 44758fd, route-10 |
| Router violations | none | 0 (after the hold ECO); DRC and LVS pass at sign-off | 41b12c9, release-1.0 (route check, drc, lvs) |
| Final setup and hold (flow, slow and fast) | no negative slack | setup +18.3 ps, hold +16.7 ps | 41b12c9, release-1.0 (route check) |
| Setup and hold, three modes, three corners | no negative slack | worst setup +20.8 ps (func, SS), worst hold +15.7 ps (FF) | 41b12c9, release-1.0 |
| Clock skew per fast domain | at most 60 ps, SRAM pins included | in_clk 36.5 ps, out_clk 31.4 ps (scan_clk 48.9 ps, not held to the limit), slow corner, extracted | 41b12c9, release-1.0 (clock report) |
| Insertion delay | at most 380 ps, controller included | in_clk 309.4 ps, out_clk 342.1 ps, scan_clk 324.9 ps (slow corner, extracted) | 41b12c9, release-1.0 (clock report) |
| Scan enable before the first capture pulse | positive margin | in_clk +802.5 ps, out_clk +720.6 ps (slow corner) | 41b12c9, release-1.0 (scan-enable report) |
| Static IR drop per rail | at most 3 % | VDD 1.77 %, VSS 2.13 % (sign-off, workload activity); VDD 1.01 %, VSS 1.26 % (flow) | 41b12c9, release-1.0 |
| Power | none set | 240.7 mW (typical corner, workload; the SRAM figures are estimates) | 41b12c9, release-1.0 |
| Egress read latency | at most 6 egress cycles | 4 cycles, 5 for a carried word; the read-to-port assertion held in a build with assertions on in all 12 runs | 3eb4582, bench-03 |
| Equivalence, final netlist | proven | equivalent (final netlist to synthesized, and the sign-off equiv check) | 41b12c9, release-1.0 (equiv); 44758fd, continuous integration (make equiv-final) |
| Scan chains | 16, every chain flushes | 16 pass | 41b12c9, release-1.0 |
| Capture pulses | programmed count, no runt | 1 and 2 pulses on both controllers | 41b12c9, release-1.0 |
| Hand-off views read back | within 2 ps | pass, model within 0.40 ps of the block | 41b12c9, release-1.0 (make handoff-check) |
| Continuous integration | about 30 minutes, at most 180 | exit 0 in 35.9 minutes from a clean clone with an empty HOME | d233bb6 |

## Status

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
fails: mutant 14 of the mutant check survives (29 of 30 caught, above the
bar). It changes no output, because the carry register already holds the
word that its idle read-ahead repeats. Only the read-to-port assertion
catches it, and the mutant check runs without assertions.

Weaknesses found on the way, which no check fails:

- The rtl check proved 20,750 of 20,778 register next states, and left 28
  registers of the scheduler's plan ranks to 64 random runs of 20,000
  cycles, which found no difference. The equivalence check proves the
  final netlist equal to the synthesized one.
- A four-state gate-level capture run from unknown values fails,
  because the capture pulse counters have no reset and the clock-gate
  enable is unknown when test_mode rises (run record of bench-03). The
  sign-off gate-level runs start from defined values and pass.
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
final netlist with the RTL. `make signoff` builds the block and its
hand-off views from a clean checkout, runs the whole sign-off with the
release bars, which compares its figures with `runs/signoff.csv`, and
then the project's own checks (scan shift, capture pulses, four-state reset,
clock skew and insertion, scan enable at the first capture pulse, SLVT
share, floorplan, routed slack, static drop per rail, and the read-back
of the hand-off views). `make handoff` writes the hand-off views (merged
GDS, abstract LEF, Liberty, SPEF and SDC per corner and mode, netlist)
into `build/layout/final`, and `make handoff-check` reads them back
against the routed block.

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
| `flow/` | floorplan, power grid, scan, placement, clock-tree, routing, final-stage and hand-off scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `tools/` | tool commands and their notes |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | table and records of the runs |
| `tests/` | unit tests, test inputs, planted faults and fixtures |
