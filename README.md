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

The picture shows the routed block of commit 07820a9 with each cell
coloured by its unit: ingress crossbar (blue), ingress maps (light
blue), bank-pair registers in the SRAM channels (green), frame scheduler
(yellow), egress crossbar (red), egress maps (orange). The SRAMs are
grey and the keep-out is in the northeast corner. The specification, the
interface, the integration notes and the review table are in `doc/`.

## Status

The design is not signed off. The whole sign-off of commit 07820a9
(`runs/route-03.rst`) ended in SIGNOFF FAIL with 27 checks passed,
timing among them in all three modes at the slow, typical and fast
corners. Two checks did not pass: the gate-level capture run, which is
listed, and the record check, because `runs/signoff.csv` has no row yet.
That file is written only by a whole run with `--record` (2 h 9 min
here), which was not repeated, so the record check is listed as well.

The items that stay open are listed in `signoff/pending`:

- The record of the sign-off figures (`runs/signoff.csv`) is missing.
- The bench's capture run fails on the final netlist, because it expects
  the pipeline to keep running on scan_clk while the chains shift. The
  pulse counts on the final netlist are checked by the project's capture
  simulation, which passes.
- The placed out_clk slack is -37.9 ps, 5.9 ps short of about 5 % of the
  period. The routed block meets setup with +16.4 ps.
- Converter-major formats in which one converter fills two egress cycles
  running, with fs not a multiple of 4 (M=4 with S of 15 or more, for
  example), are still flagged illegal. The read-ahead of one word carries
  M=4, S=10 and the other three-frame phases (review finding S4).
- Mutant 14 of the mutant check survives. It changes only a read that
  repeats the word that the SRAM model already shows, and the macro's
  views do not say whether the macro holds its read data.

## RTL freeze

The RTL is frozen at commit 07820a9. It last changed in e7d54b6, with
the read-ahead of review finding S4. After freeze an RTL change needs a
reason from a report, a review or a failing test, named in its commit.
The outline that 56 % utilization gives for the frozen netlist is listed
below.

| Item | Value |
|---|---|
| Die | 208.548 x 174.420 um |
| Core | 204.228 x 170.100 um, 2.16 um from each die edge |
| Keep-out | from (166.860, 130.716) um to the northeast corner |
| Utilization at floorplan | 55.88 % (cells and SRAMs over the core less the keep-out) |
| SRAM columns | x = 59.616, 84.176, 92.536, 117.096 um; channels 16.2 um |

## Targets and measured results

Each figure names the commit of the sources and the run that measured
it. The runs are recorded in `runs/`, with their table in
`runs/runs.csv`. Run route-03 is the flow and the whole sign-off of
commit 07820a9, and bench-02 is the bench, coverage and mutant checks of
commit 09a36df, whose RTL and bench equal those of 07820a9.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Sustained throughput | at least 4.0 samples per ingress cycle per converter | 4.000 | 07820a9, route-03 (sign-off bench) |
| Bench runs | 12 pass, under 40 s | 12 pass (route-03); 4.05 s of simulation (bench-02) | 07820a9, route-03; 09a36df, bench-02 |
| Coverage | 90 % of lines and branches | lines 99.5 %, branches 99.4 % | 09a36df, bench-02; the check passed again in route-03 |
| Mutants | the command's bars | 29 of 30, control 20 of 20 | 07820a9, route-03 |
| Synthesized cells | at most 110,000 to fit sign-off | 77,913 | 07820a9, route-03 |
| Placed cells | about 80,000, within 25 % | 90,753 | 07820a9, route-03 |
| SLVT share | at most 25 % of cells | 5.4 % synthesized, 8.6 % placed, 12.1 % final | 07820a9, route-03 |
| Utilization at floorplan | 56 % | 55.88 % | 07820a9, route-03 |
| Setup slack at placement, in_clk | at least -33 ps | +42.8 ps | 07820a9, route-03 |
| Setup slack at placement, out_clk | at least -32 ps | -37.9 ps (open) | 07820a9, route-03 |
| Global-route overflow | none over the tracks | 28 tracks over the derated capacity, none over the tracks | 07820a9, route-03 |
| Router violations | none | 0 | 07820a9, route-03 |
| Final setup and hold (flow, slow and fast) | no negative slack | setup +16.39 ps, hold +6.27 ps | 07820a9, route-03 |
| Setup and hold, three modes, three corners | no negative slack | worst setup +23.2 ps (func, SS), worst hold +1.3 ps (shift, FF) | 07820a9, route-03 (sign-off) |
| Clock skew per fast domain | at most 60 ps, SRAM pins included | in_clk 45.9 ps, out_clk 39.7 ps, scan_clk 39.7 ps | 07820a9, route-03 |
| Insertion delay | at most 380 ps | in_clk 262.7 ps, out_clk 262.7 ps, scan_clk 237.5 ps | 07820a9, route-03 |
| SRAM clock lead | about 20 ps before the registers | in_clk pins 42.2 ps, out_clk pins 17.8 to 30.2 ps before the tree's mean, slow corner | 07820a9, route-03 |
| Static IR drop per rail | at most 3 % | VDD 0.83 %, VSS 1.06 % (flow); VDD 1.05 %, VSS 1.67 % (sign-off, workload activity) | 07820a9, route-03 |
| Egress read latency | at most 6 egress cycles | 4 cycles, 5 for a held word; the RTL assertion held in a build with assertions on, in 11 bench runs and directed M=4, S=10 runs (the sign-off bench builds without assertions) | e7d54b6, bench-02 |
| Equivalence, final netlist | proven | equivalent | 07820a9, route-03 (CI and sign-off) |
| Scan chains | 16, every chain flushes | 16 pass | 07820a9, route-03 |
| Capture pulses | programmed count, no runt | 1 and 2 pulses on both controllers | 07820a9, route-03 |

## Building and testing

The continuous-integration command, which `.ci/run` calls, is

    make ci

It runs the unit tests of the model and of the project's own checks, the
sign-off command's lock, design, bench, coverage and mutant checks,
synthesis, the layout flow at full size through detailed routing, the
early sign-off check on the placed design, the floorplan check, the check
of the routed block against the pending list, and the equivalence of the
final netlist with the RTL. `make signoff` builds the block and its
hand-off views from a clean checkout, runs the whole sign-off and then
the project's own checks (scan shift, capture pulses, four-state reset,
clock skew and insertion, SLVT share, floorplan, routed slack, static
drop per rail). `make handoff` writes the hand-off views (GDS, LEF,
Liberty and SPEF for each corner, netlist, and SDC for each mode) into
`build/layout/final`.

The project needs the `signoff` command, which is the project's
sign-off, OpenROAD-flow-scripts with its ASAP7 platform, KLayout,
Verilator and Python 3 with pytest. The tools that run synthesis,
placement and routing, simulation and equivalence, with their versions
and the step that each one runs, are listed in `tools/README.rst`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `sim/` | simulation model of the SRAM macro |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model |
| `constraints/` | SDC per mode over a common file |
| `flow/` | floorplan, power grid, scan, placement, clock-tree, routing and final-stage scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `tools/` | tool commands and their notes |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | table and records of the runs |
| `tests/` | unit tests, test inputs and fixtures |
