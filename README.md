# Euanthe-XBAR

Euanthe-XBAR is a converter-sample crossbar router for a multi-ADC
aggregation bridge, built as one flat block (`euanthe_xbar`) on ASAP7 at
1.5 GHz. Four ingress ports from JESD204C receive deframers deliver eight
16-bit samples per cycle each. Every sample is written into its
converter's bank pair, two two-clock 128 x 64 SRAMs that form a FIFO, and
a frame scheduler reads it out through a 64-lane egress crossbar to four
egress ports of eight slots each, in its configured frame position. A
register-ring node holds the link maps. The block has 8 converter
channels, 16 SRAMs and about 92,000 placed cells, and runs in three
modes (func, shift, capture).

![Routed layout](doc/layout_routed.png)

The picture shows the routed block of commit 522c559 (run route-07) with
each cell coloured by its unit: ingress crossbar (blue), ingress maps
(light blue), bank-pair registers in the SRAM channels (green), frame
scheduler (yellow), egress crossbar (red), egress maps (orange). The
SRAMs are grey, the keep-out is in the northeast corner, and the strips
south and north of the SRAM block are kept free of cells for the wires
that cross it. The specification, the interface, the integration notes
and the review table are in `doc/`.

## Status

The design is not signed off. The whole sign-off of commit 522c559
(run signoff-04, `runs/route-04.rst`, section 7) ended in SIGNOFF FAIL
with 27 checks passed, timing among them in func, shift and capture at
the slow, typical and fast corners, and the gate-level check of the
bench on both netlists. It wrote the record of the sign-off figures
(`runs/signoff.csv`). Two checks failed:

- rtl: the check's reader numbers the bits of the carry registers,
  declared `logic [63:16]`, from 0, while synthesis keeps 16 to 63, so it
  pairs different bits and reports 1,280 registers as differing or
  unmatched. The equivalence check of the same run proves both netlists
  equal to the RTL. The item is listed with a 'tool:' reason, and eqcheck
  of the final netlist stands in. A zero-based declaration avoids the
  misreading at the next change of the netlist.
- faults: one planted fault, a slow clock leaf, did not get the
  extracted parasitics into its copy of the build, so the clock report
  failed on the clean copy as well. Its entry now names them.

A run of the two checks alone on the same build after these changes
(`signoff run --only rtl,faults`, runs/route-04.rst, section 8) passed
all 8 planted faults and showed the rtl item as listed (OPEN). A whole
run with every item passed or listed has not been made yet.

The items that stay open are listed in `signoff/pending`:

- The rtl check's misreading above (a fault of the command, with eqcheck
  standing in).
- The placed out_clk slack is -42.2 ps against -32 ps, on the slot muxes.
  The scheduler path that missed before was decoded in the RTL, and the
  routed block meets setup with +29.2 ps at sign-off.
- Mutant 14 of the mutant check survives. It changes no output: the
  carry register already holds the word that its idle read-ahead
  repeats. Only the read-to-port assertion catches it, and the mutant
  check runs without assertions.

Weaknesses found on the way, which no check fails:

- A four-state gate-level capture run from unknown values fails,
  because the capture pulse counters have no reset and the clock-gate
  enable is unknown when test_mode rises (`runs/bench-03.rst`). The
  sign-off gate-level runs start from defined values and pass.
- Timed from the clock port, the hand-off Liberty model reads -0.50 ps
  of egress output setup at SS and -1.90 ps of ring output hold at FF,
  which a top must allow for (`doc/integration.rst`).
- The scheduler's idle read-ahead and the carry register's load enable each
  make the other redundant, so a fault in either one is seen only by the
  read-to-port assertion (`runs/bench-03.rst`).

The thinnest margin is the shift-mode hold of +1.3 ps at the fast
corner, on the link from `scan_in[11]` to the first flop of chain 11.
It passes, but it is the same size as in route-03, and the flow's own
timing reads this port path differently from sign-off. An ECO stage on
the routed database for such port paths is the next work. Release 1.0
(a fresh-clone `make signoff` with `--release`) has not been run.

## RTL freeze

The RTL was frozen at commit 07820a9 and changed after freeze at
commit 0fb3e33, for review finding S4: carry registers in the bank pairs
let a phase that spans three frames take its first frame from the last
word read from that bank, so every egress map that names members of the
port's group is carried (`runs/route-04.rst`, `doc/design_review.rst`).
Commit 64ff2aa then decoded the three-frame test, for a placed path of
-49.4 ps through it (`runs/route-04.rst`, section 5). RTL freeze now
stands at commit 64ff2aa. The outline stays as frozen at 07820a9, and is
locked as a goal.

| Item | Value |
|---|---|
| Die | 208.548 x 174.420 um (36,375 um2) |
| Core | 204.228 x 170.100 um, 2.16 um from each die edge |
| Keep-out | from (166.860, 130.716) um to the northeast corner |
| Utilization at floorplan | 56.78 % by the floorplan script, 56.98 % by the floorplan check (after the scan swap) |
| SRAM columns | x = 59.616, 84.176, 92.536, 117.096 um; channels 16.2 um |

## Targets and measured results

Each figure names the commit of the sources and the run that measured
it. The runs are recorded in `runs/`, with their table in
`runs/runs.csv`. Run route-07 is the flow of commit 59df4c4, whose
layout the build of commit 522c559 reproduced file for file, and
signoff-04 is the whole sign-off of commit 522c559 on that build
(`runs/route-04.rst`, section 7). Bench-03 is the bench, coverage and
mutant record of the bench changes (`runs/bench-03.rst`).

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Sustained throughput | at least 4.0 samples per ingress cycle per converter | 4.000 | 522c559, signoff-04 (bench) |
| Bench runs | 12 pass, under 40 s | 12 pass, 6.37 s of simulation; 24 of 24 gate-level items | 522c559, signoff-04 |
| Coverage | 90 % of lines and branches | lines 565 of 568 (99.5 %), branches 174 of 175 (99.4 %) | 522c559, signoff-04 |
| Mutants | the command's bars (85 %, control 70 %) | 29 of 30, control 20 of 20 | 522c559, signoff-04 |
| Synthesized cells | at most 110,000 to fit sign-off | 79,215 (79,021 without buffers and ties) | 522c559, signoff-04 |
| Placed cells | about 80,000, within 25 % | 91,635 placed, 103,765 final | 522c559, route-07 and signoff-04 |
| SLVT share | at most 25 % of cells | 5.4 % synthesized, 7.3 % placed, 9.9 % final | 522c559, route-07 |
| Die area | at most 36,375 um2, frozen | 36,374.9 um2 | 522c559, signoff-04 (goals) |
| Utilization at floorplan | 56 % | 56.78 % (56.98 % after the scan swap, check band 55 to 57 %) | 522c559, route-07 |
| Setup slack at placement, in_clk | at least -33 ps | +15.1 ps | 522c559, route-07 |
| Setup slack at placement, out_clk | at least -32 ps | -42.2 ps (open) | 522c559, route-07 |
| Global-route overflow after the tree | at most 100 tracks over the derated capacity | 48 tracks | 522c559, route-07 |
| Router violations | none | 0 | 522c559, route-07 and signoff-04 |
| Final setup and hold (flow, slow and fast) | no negative slack | setup +22.4 ps, hold +12.2 ps | 522c559, route-07 (route check) |
| Setup and hold, three modes, three corners | no negative slack | worst setup +29.2 ps (func, SS), worst hold +1.3 ps (shift, FF) | 522c559, signoff-04 |
| Clock skew per fast domain | at most 60 ps, SRAM pins included | in_clk 39.4 ps, out_clk 14.7 ps, scan_clk 47.5 ps (slow corner, extracted) | 522c559, route-07 (clock report) |
| Insertion delay | at most 380 ps, controller included | in_clk 300.0 ps, out_clk 321.8 ps, scan_clk 328.4 ps (slow corner, extracted) | 522c559, route-07 (clock report) |
| Scan enable before the first capture pulse | positive margin | in_clk +1,224 ps, out_clk +1,093 ps (slow corner) | 522c559, route-07 (scan-enable report) |
| Static IR drop per rail | at most 3 % | VDD 1.68 %, VSS 1.91 % (sign-off, workload activity); VDD 1.00 %, VSS 1.14 % (flow) | 522c559, signoff-04 and route-07 |
| Power | none set | 240.1 mW (typical corner, workload; the SRAM figures are estimates) | 522c559, signoff-04 |
| Egress read latency | at most 6 egress cycles | 4 cycles, 5 for a carried word; the read-to-port assertion held in a build with assertions on in all 12 runs | 3eb4582, bench-03 |
| Equivalence, final netlist | proven | equivalent | 522c559, signoff-04 (equiv) and route-07 (make equiv-final) |
| Scan chains | 16, every chain flushes | 16 pass | 522c559, route-07 |
| Capture pulses | programmed count, no runt | 1 and 2 pulses on both controllers | 522c559, route-07 |
| Hand-off views read back | within 2 ps | pass | 522c559, route-07 (make handoff-check) |
| Continuous integration | about 30 minutes, at most 180 | exit 0 in 47.5 minutes from a clean clone with an empty HOME, beside the whole sign-off | 522c559 |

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
and the step that each one runs, are listed in `tools/README.rst`.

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
