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

Revision 2 is a power-recovery revision of release 1.1 and a drop-in
replacement for it in the bridge: the same function, ports, pin
positions and order, outline, clocks, modes, port budgets and targets.
It gates each SRAM clock by its access enable, so that a macro's wclk and
rclk pins see an edge only in a cycle that writes or reads it, and it
carries ECO 1's reset of the capture controllers in its RTL. Release 2.0
is revision 2's release.

![Routed layout](doc/layout_routed.png)

The picture, drawn by `flow/picture.py` from the final DEF of run
route-12 (commit 71cab41), shows the routed block of revision 2 with
each cell coloured by its unit: ingress crossbar (blue), ingress maps
(light blue), bank-pair registers and the SRAM clock gates in the SRAM
channels (green), frame scheduler (yellow), egress crossbar (red), egress
maps (orange). The SRAMs are grey, the keep-out is in the northeast
corner, and the strips south and north of the SRAM block are kept free
of cells for the wires that cross it. The specification, the interface,
the integration notes and the review table are in `doc/`.

## Status

Release 2.0 is commit 16ab30f, SIGNOFF PASS. Its release run
(release-2.0, `make signoff` from a fresh clone with an empty build
folder, 2 h 19 min 20 s, make exit 0) rebuilt the block to the same
synthesized netlist, final DEF and final netlist as route-12, and ran
`signoff run signoff/euanthe_xbar.toml --release -j 8`, which ended in
SIGNOFF PASS with 30 checks passed (lock, goals 3 of 3, faults 12 of 12
and record 17 of 17 included; frozen, antenna, rebuilt and levels not
applicable). The power goal passed at 135.38 mW against at most 180 mW,
44 % below release 1.1's 240.69 mW. Every own check then passed on the
same build, and every figure equalled the README's earlier figures from
signoff-06 and route-12 (run record *Release 2.0: the release run*).
Release 1.1 (commit 4428ec1) and release 1.0 (commit 41b12c9) stay
signed off as well.

The whole sign-off with `--record` (signoff-06, commit 71cab41), which
wrote `runs/signoff.csv`, passed every check but the planted faults,
which ended in ERROR with 10 of 12: two faults' clean copies, without the
fault, failed because the files that they name to the copy lacked two
built files of revision 2's flow (the routed hold repair's database and
the typical corner's parasitics). Commit 0d72c73 names them, and the
faults check alone then passed 12 of 12 (run faults-03), as it did in the
release run. Run signoff-07 then ran the whole sign-off of release 2.0's
build with `--record -j 8` (commit 8d32abc, which adds only the locked
limits of speed grade 2 to release 2.0; the build's final DEF is
byte-identical to release-2.0's). It ended in SIGNOFF PASS with 29
checks passed (faults 12 of 12, goals 3 of 3, power 135.38 mW) in
46 min, and wrote the same 15 figures to `runs/signoff.csv` as
signoff-06, so the record now comes from a whole run that passed.

The lock now also holds `signoff/euanthe_xbar_grade2.limits.toml`, the
limits of speed grade 2. Commits before 8d32abc lack that file, so the
lock check of the current `signoff` fails on releases 1.0, 1.1 and 2.0
as committed, on that file alone.

## Targets and measured results

Each figure names the commit of the sources and the run that measured
it. The runs are recorded in `runs/`, with their table in
`runs/runs.csv`. Release-2.0 is the release run of commit 16ab30f: `make
signoff` from a fresh clone with an empty build folder, which built the
block, ran the whole sign-off with the release bars and then the own
checks ("release-2.0 own checks"; run record *Release 2.0: the release
run*). Its layout is that of route-12 (commit 71cab41), whose flow
figures (placement, global route, cell counts) it rebuilt to the same
files, and its figures equal those of signoff-06, the whole sign-off of
route-12 with `--record` (run record *Runs route-11, route-12 and
signoff-06: closing revision 2*). Bench-04 is the bench, coverage and
mutant record of revision 2's RTL (commit 94f416a).

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Sustained throughput | at least 4.0 samples per ingress cycle per converter | 4.000 | 16ab30f, release-2.0 (bench, goals) |
| Bench runs | 12 pass, under 40 s | 12 pass (18 of 18 items), and 24 of 24 gate-level items (synthesized and final netlist, four starts each) | 16ab30f, release-2.0 |
| Coverage | 90 % of lines and branches | lines 568 of 571 (99.5 %), branches 175 of 176 (99.4 %) | 16ab30f, release-2.0 |
| Mutants | the command's bars (85 %, control 70 %) | 29 of 30, control 20 of 20, a gate enable's clock pin among the draw | 16ab30f, release-2.0; 94f416a, bench-04 |
| Synthesized cells | at most 110,000 to fit sign-off | 78,968 by the record (78,797 by the size check, buffers and ties aside; 78,984 in the synthesis report) | 16ab30f, release-2.0 |
| Placed cells | about 80,000, within 25 % | 90,537 placed, 97,271 final | 71cab41, route-12 |
| SLVT share | at most 25 % of cells | 4.5 % synthesized, 6.0 % placed, 4.3 % final | 71cab41, route-12 |
| Die area | at most 36,375 um2, release 1.1's outline | 36,374.9 um2 | 16ab30f, release-2.0 (goals) |
| Pins | release 1.1's ports, pins, layers and order | 1,183 of 1,183 kept (floorplan check against `flow/release_1.1_pins.def`) | 16ab30f, release-2.0 own checks |
| Utilization at floorplan | 56 % | 56.76 % (check band 55 to 57 %) | 16ab30f, release-2.0 own checks (floorplan check) |
| Global-route overflow after the tree | at most 100 tracks over the derated capacity | 48 tracks | 71cab41, route-12 |
| Router violations | none | 0; DRC and LVS pass at sign-off | 16ab30f, release-2.0 own checks (route check); release-2.0 (drc, lvs) |
| Final setup and hold (flow, slow and fast) | no negative slack | setup +14.5 ps, hold +18.9 ps | 16ab30f, release-2.0 own checks (route check) |
| Setup and hold, three modes, three corners | no negative slack | worst setup +17.6 ps (func and capture, SS), worst hold +16.6 ps (shift, FF) | 16ab30f, release-2.0 |
| Clock skew per fast domain | at most 60 ps, SRAM pins behind their gates included | in_clk 29.6 ps, out_clk 21.5 ps (scan_clk 37.0 ps, not held to the limit), SS, extracted | 16ab30f, release-2.0 own checks (clock report) |
| Insertion delay | at most 380 ps, controller included | in_clk 318.1 ps, out_clk 323.8 ps, scan_clk 319.1 ps (SS, extracted) | 16ab30f, release-2.0 own checks (clock report) |
| SRAM clock gate pairs | within 60 ps of the enable register | -41.7 to -3.9 ps over the modes and corners (SS -41.7 to -6.6 ps) | 16ab30f, release-2.0 own checks (clock report) |
| Gated SRAM clock pin slew | at most 60 ps at typical | 22.8 ps at typical (31.7 ps at SS); clock pin slews pass the sign-off clocks check | 16ab30f, release-2.0 own checks; release-2.0 (clocks) |
| Gate enable setup slack | at least 0 at SS | at least +126.6 ps | 16ab30f, release-2.0 own checks (clock report) |
| SRAM clock edges | an edge only in a cycle whose enable register holds 1 | no edge without its enable on any macro over the workload, the capture run and the chain shift, on the RTL, synthesized and final netlist; in the sign-off's workload activity, two wclk edges a write and two rclk edges a read (32,463 writes, 32,410 reads) | 16ab30f, release-2.0 own checks (SRAM edge check); 71cab41, signoff-06 (power activity) |
| Scan enable before the first capture pulse | positive margin | in_clk +1,202.1 ps, out_clk +834.2 ps (SS) | 16ab30f, release-2.0 own checks (scan-enable report) |
| Scan enable settling, ring_clk capture and first shift | within the tester's 5.0 ns | 1,730.1 ps for the fall, 1,753.6 ps for the rise (SS) | 16ab30f, release-2.0 own checks (scan-enable report) |
| Static IR drop per rail | at most 3 % | VDD 1.87 %, VSS 1.86 % (sign-off, workload activity); VDD 1.70 %, VSS 1.99 % (flow, gate enables held high) | 16ab30f, release-2.0; release-2.0 own checks |
| Power | at most 180 mW (goal of revision 2) | 135.4 mW (typical corner, workload; the SRAM figures are estimates) | 16ab30f, release-2.0 (power, goals) |
| Egress read latency | at most 6 egress cycles | 4 cycles, 5 for a carried word; the read-to-port assertion held in a build with assertions on in all 12 runs | 3eb4582, bench-03 |
| Equivalence, final netlist | proven | the final netlist equals the synthesized netlist (sign-off equiv) and the RTL (sign-off rtl, 28 of 65,167 points on random cycles) | 16ab30f, release-2.0 (equiv, rtl) |
| Scan chains | 16, every chain flushes | 16 pass | 16ab30f, release-2.0 own checks |
| Capture pulses | programmed count, no runt | 1 and 2 pulses on both controllers | 16ab30f, release-2.0 own checks |
| Capture from power-up, four states | no unknown or edge on a fast clock before the first shift, programmed counts | four tester sequences pass on the RTL, synthesized and final netlist | 16ab30f, release-2.0 own checks |
| Hand-off views read back | within 2 ps | pass, model within 1.19 ps of the block | 16ab30f, release-2.0 own checks |
| Continuous integration | about 30 minutes, at most 180 | `.ci/run` exit 0 in 1,761.4 s (29.4 minutes) from a fresh clone with an empty HOME; the later commits change no step that it runs but the power script, and were not timed | 9ded7bf, ci-02 |

## Power of release 1.1 and revision 2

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

## What changed since release 1.1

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

## Release 1.1

Release 1.1 is commit 4428ec1, SIGNOFF PASS by its release run
release-1.1b (run record *Release 1.1: the release run*). It is release
1.0's routed block with ECO 1 applied as a scripted stage, and it is
rebuilt from that commit with `make signoff`, which builds release 1.0,
applies the ECO, and runs both of that commit's sign-off configurations
and the ECO's own checks. The main line no longer holds the ECO's files.
`signoff/euanthe_xbar_eco1.limits.toml` stays in the tree because the
sign-off lock holds it for commit 4428ec1, whose ECO configuration
includes it; revision 2's configuration does not read it. Release 1.0 is
commit 41b12c9, SIGNOFF PASS by run release-1.0.

## Pending items and weaknesses

The pending list (`signoff/pending`) holds one row, which no check
fails: mutant 14 of the mutant check survives (29 of 30 caught, above the
bar). It changes no output, because the carry register already holds the
word that its idle read-ahead repeats. Only the read-to-port assertion
catches it, and the mutant check runs without assertions.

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

- Power is an estimate. The SRAM's Liberty gives each clock edge one
  energy whether or not the port is enabled, and nothing for its array,
  so the macro figures are the Liberty's pin energies plus the locked
  2.5 mW a macro. The activity comes from a simulation without cell
  delays, so glitch power is left out (notes of the sign-off power check).
- The rtl check proved all but 28 of 65,167 compare points, and left the
  28 registers of the scheduler's plan ranks to random runs of 20,000
  cycles, which found no difference. The equivalence check proves the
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
revision 2 stands at commit 94f416a. The outline stays as frozen at
07820a9.

| Item | Value |
|---|---|
| Die | 208.548 x 174.420 um (36,375 um2) |
| Core | 204.228 x 170.100 um, 2.16 um from each die edge |
| Keep-out | from (166.860, 130.716) um to the northeast corner |
| Utilization at floorplan | 56.76 % by the floorplan check of route-12 (56.78 % for release 1.1) |
| SRAM columns | x = 59.616, 84.176, 92.536, 117.096 um; channels 16.2 um |

## Building and testing

The continuous-integration command, which `.ci/run` calls, is

    make ci

It runs the unit tests of the model and of the project's own checks, the
sign-off command's lock, design, bench, coverage and mutant checks,
synthesis, the layout flow at full size through detailed routing, the
early sign-off check on the placed design, the floorplan check, the check
of the routed block against the pending list, and the equivalence of the
final netlist with the RTL.

`make signoff` builds the block from a clean checkout and writes its
hand-off views, runs the whole sign-off with the release bars
(`signoff run signoff/euanthe_xbar.toml --release -j 8`), which compares
its figures with `runs/signoff.csv`, and then the project's own checks
(`make own-checks`: scan shift, capture pulses, capture from power-up on
the RTL, synthesized and final netlist, the SRAM clock edges on the same
three views, four-state reset, the clock report, scan enable at the first
capture pulse and its settling, SLVT share, floorplan and pins, routed
slack, static drop per rail, and the read-back of the hand-off views).
The own checks run even where the command fails, and any failure fails
the target. `runs/signoff.csv` is written by a run of its own with
`--record`, since the command refuses `--record` with `--release`.
`make handoff` writes the hand-off views (merged GDS, abstract LEF,
Liberty, SPEF and SDC per corner and mode, netlist) into
`build/layout/final`, and `make handoff-check` reads them back against
the routed block.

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
| `flow/` | floorplan, release 1.1's pins, power grid, scan, placement, clock-tree, routing, hold-repair, threshold-swap, final-stage and hand-off scripts |
| `scripts/` | the project's own checks and the power breakdown |
| `signoff/` | sign-off configuration of the block, locked limits (release 1.1's ECO limits among them) and pending items |
| `tools/` | tool commands and their notes |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | table and records of the runs |
| `tests/` | unit tests, test inputs, planted faults and fixtures |
