..
   ----------------------------------------------------------------------
   release-2.0.rst
   Release run of euanthe_xbar revision 2
   ----------------------------------------------------------------------

============================
Release 2.0: the release run
============================

1. Command and commit
=====================

Release 2.0 is revision 2 of the block (run record *Runs route-11,
route-12 and signoff-06: closing revision 2*). Its release run,
release-2.0, started at 07:58 UTC on 2026-12-23 in a fresh clone of
commit 16ab30f with an empty build folder::

    git clone <repository> release20 && cd release20
    ln -s <empty folder> build
    /usr/bin/time -v make signoff

``make signoff`` synthesizes the block, runs the layout flow to its final
database, writes the hand-off views, runs ``signoff run
signoff/euanthe_xbar.toml --release -j 8``, which applies the release bars
and compares its figures with ``runs/signoff.csv`` (written by run
signoff-06 with ``--record``), and then the own checks (``make -k
own-checks``). Any failure fails the target.

The run ended with make exit status 0 after 2 h 19 min 20 s of wall
time (44,193 s user, 540 % of a core on average, peak resident memory
15.6 GB). The synthesized netlist, the final DEF and the final netlist
came out the same files as those of route-12 and of signoff-06's build
(md5 2ac0695d..., ffa56978... and 456c3d6f...), so the run rebuilt the
block exactly. The command took about 113 minutes, most of it in the
timing audits of the constrained, exceptions and clocks checks.

2. Command: SIGNOFF PASS
========================

The command's lines, in the order printed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 76 s
    PASS  size         2 of 2 items passed, 97 s
    PASS  design       14 of 14 items passed, 98 s
    PASS  grid         7 of 7 items passed, 118 s
    PASS  structure    6 of 6 items passed, 128 s
    PASS  macros       7 of 7 items passed, 340 s
    PASS  equiv        6 of 6 items passed, 522 s
    PASS  bench        18 of 18 items passed, 522 s
    PASS  lvs          7 of 7 items passed, 945 s
    PASS  crossings    12 of 12 items passed, 1674 s
    PASS  coverage     3 of 3 items passed, 2242 s
    PASS  parasitics   3 of 3 items passed, 2385 s
    PASS  electrical   19 of 19 items passed, 2385 s
    PASS  slack        63 of 63 items passed, 2399 s
    PASS  corners      14 of 14 items passed, 2404 s
    PASS  rtl          7 of 7 items passed, 2847 s
    PASS  power        5 of 5 items passed, 3518 s
    PASS  routing      6 of 6 items passed, 3603 s
    PASS  gatesim      24 of 24 items passed, 3710 s
    PASS  drc          3 of 3 items passed, 3768 s
    PASS  ir           2 of 2 items passed, 3791 s
    PASS  mutants      2 of 2 items passed, 3915 s
    PASS  exceptions   3 of 3 items passed, 6635 s
    PASS  constrained  26 of 26 items passed, 6636 s
    PASS  clocks       30 of 30 items passed, 6636 s
    PASS  sdc          32 of 32 items passed, 6639 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       12 of 12 items passed, 484 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_samples_per_cycle_per_channel=4 bench_cycles=6173
    synth_cells=78968 die_area_um2=36375 core_area_um2=34739
    cell_area_um2=15997 wire_length_um=1.0884e+06 power_mw=135.38
    period_ns=0.666 setup_slack_ns=0.017573 hold_slack_ns=0.016615
    timed_endpoints=1.3092e+05 exceptions=56 excepted_endpoints=17358
    max_delays_ns=16.306
    SIGNOFF PASS euanthe_xbar: 30 passed; not applicable: frozen, antenna,
    rebuilt, levels

The goals were ``bench_samples_per_cycle_per_channel`` 4 (at least 4),
``die_area_um2`` 36,375 (at most 36,375) and ``power_mw`` 135.38 (at most
180). The static drop was 1.8739 % on VDD and 1.8639 % on VSS (at most
3 %). The planted faults passed 12 of 12, the three faults of the SRAM
clock gates and the controller reset among them. The notes that stand in
the verdict: the rtl check rests 28 of 65,167 compare points on 20,000
random cycles; equiv and rtl compare with scan_en at 0; the drc deck ran
on 76 of the die's 378 windows and does not judge 53,711 markers in 14
rules that stock blocks break too; the mutant check's survivor is mutant
14, the pending row idle_read_ahead_mutant; the SRAM's power and the drop
are estimates from its Liberty and the locked 2.5 mW a macro.

3. Figures against the README and the record
============================================

The command compared its figures with ``runs/signoff.csv`` (record, 17 of
17), and the report's figures equal signoff-06's to the last digit
(power 135.38325 mW, setup 0.017573 ns, hold 0.016615 ns, clock slew
37.252 ps). Every figure of the README's table that signoff-06 and the
own checks of route-12 gave came out the same, as the table below gives,
and the README's table now names release-2.0 for them.

==================================  =======================  ===================
Figure                              README before            release-2.0
                                    (signoff-06, route-12)
==================================  =======================  ===================
Worst setup, hold (sign-off)        +17.6, +16.6 ps          +17.573, +16.615 ps
Synthesized cells (record)          78,968                   78,968
Power                               135.4 mW                 135.38 mW
Sign-off drop VDD, VSS              1.87 %, 1.86 %           1.8739 %, 1.8639 %
Flow setup, hold                    +14.5, +18.9 ps          +14.49, +18.87 ps
Flow drop VDD, VSS                  1.70 %, 1.99 %           1.703 %, 1.989 %
in_clk skew, insertion (SS)         29.6, 318.1 ps           29.6, 318.1 ps
out_clk skew, insertion (SS)        21.5, 323.8 ps           21.5, 323.8 ps
scan_clk skew, insertion (SS)       37.0, 319.1 ps           37.0, 319.1 ps
Gate pairs, all modes and corners   -41.7 to -3.9 ps         -41.7 to -3.9 ps
Gated pin slew, typical (SS)        22.8 (31.7) ps           22.8 (31.7) ps
Enable setup slack (SS)             +126.6 ps                +126.6 ps
Scan enable margin in, out          +1,202.1, +834.2 ps      +1,202.1, +834.2 ps
scan_en settling, fall and rise     1,730.1, 1,753.6 ps      1,730.1, 1,753.6 ps
SLVT share, placed cells            6.0 % of 90,537          6.0 % of 90,537
Utilization at floorplan            56.76 %                  56.76 %
Pins kept from release 1.1          1,183 of 1,183           1,183 of 1,183
Read-back, largest difference       1.19 ps                  1.19 ps
==================================  =======================  ===================

4. Own checks on revision 2's views
===================================

``make -k own-checks`` ran after the command, and every check passed:

- scan shift through the 16 chains (1,196 to 1,378 cells a chain);
- capture pulses, 1 and 2 on both controllers, no runt;
- capture from power-up in four tester sequences on the RTL, the
  synthesized and the final netlist (12 of 12);
- the SRAM clock edge check on the RTL, synthesized and final netlist;
- four-state reset (xcheck);
- the clock report: skew, insertion, the 32 gate pairs, the gated pins'
  slews and the enables' setup slack in three modes at three corners;
- the scan-enable report (margins +1,202.1 ps on in_clk and +834.2 ps on
  out_clk at SS; settling 1,730.1 ps for the fall and 1,753.6 ps for the
  rise against the tester's 5,000 ps);
- the SLVT share (6.0 % of 90,537 placed cells, limit 25 %);
- the floorplan check (56.76 %, 1,183 of 1,183 pins of release 1.1
  kept, 16 chains stitched);
- the route check (0 violations, setup +14.49 ps, hold +18.87 ps);
- the flow's drop (VDD 1.703 %, VSS 1.989 %, limit 3 %);
- the read-back of the hand-off views (largest model-to-block difference
  1.19 ps, fast func in_clk input hold, limit 2 ps).

The SRAM clock edge check on the final netlist counted, for each macro,
the rising edges of its wclk and rclk pins against the cycles in which
its write or read enable register held 1 (an edge in another cycle, or
an unknown, fails). Over the workload every macro had exactly one wclk
edge for each write and one rclk edge for each read, as the table below
gives for the four macros of each kind; the eight pairs repeat these in
two groups. The capture run and the chain shift gave the same match on
every macro. In the shift the registers hold shifted data, and a macro
sees an edge only in the cycles whose enable register holds 1
(``g_bank[0]`` bank 0: 134 wclk edges in 274 cycles, 412 rclk edges in
831 cycles, all with scan_en high).

=========================  ===========  ======  ======  ===========  ======  =====
Macro (final netlist,      wclk cycles  Edges   Writes  rclk cycles  Edges   Reads
workload)
=========================  ===========  ======  ======  ===========  ======  =====
g_bank[0] and [4], both    6,172        2,043   2,043   6,423        2,041   2,041
g_bank[1] and [5], both    6,172        2,019   2,019   6,423        2,014   2,014
g_bank[2] and [6], both    6,172        1,995   1,995   6,423        1,995   1,995
g_bank[3] and [7], both    6,172        2,059   2,059   6,423        2,053   2,053
All 16                                  32,464  32,464               32,412  32,412
=========================  ===========  ======  ======  ===========  ======  =====

5. What the run did not do
==========================

The release run used the record that signoff-06 wrote. Signoff-06, the
whole run with ``--record``, ended in SIGNOFF FAIL on the planted faults
alone (10 of 12, two clean copies short of built files), which commit
0d72c73 mended; the faults check alone then passed 12 of 12 (faults-03),
and this run's whole sign-off passed all 30 checks. A whole run with
``--record`` of the mended configuration has not been made: it takes
about 90 minutes and could not follow the release run in the same
session, so it is left open.
