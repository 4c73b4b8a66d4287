..
   ----------------------------------------------------------------------
   release-3.0.rst
   Release run of euanthe_xbar revision 3
   ----------------------------------------------------------------------

============================
Release 3.0: the release run
============================

1. Command and commit
=====================

Release 3.0 is revision 3 of the block, closed at speed grade 2 and
signed off at both grades (run record *Runs grade2-02 and grade2-03:
closing revision 3 at speed grade 2*). Its release run, release-3.0,
started at 20:11 UTC on 2026-12-23 in a fresh clone of commit deb42d6
with an empty build folder::

    git clone <repository> release-3.0 && cd release-3.0
    ln -s <empty folder> build
    /usr/bin/time -v make signoff

``make signoff`` synthesizes the block, runs the layout flow to its final
database at grade 2, writes the hand-off views of both grades, runs
``signoff run signoff/euanthe_xbar.toml --release -j 8`` (grade 1) and
then ``signoff run signoff/euanthe_xbar_grade2.toml --release -j 8``
(grade 2), each of which applies the release bars and compares its
figures with its rows of ``runs/signoff.csv`` (written by runs signoff-09
and signoff-08 with ``--record``), and then the own checks (``make -k
own-checks``). Any failure fails the target.

The build took 8 minutes. The synthesized netlist, the final DEF and the
final netlist came out the same files as those of grade2-03's build, on
which signoff-08, signoff-09 and the own checks ran (md5 b4d196a9...,
22a1f572... and b49adcca...), so the run rebuilt the block exactly.

The run ended with make exit status 0 after 2 h 14 min 6 s of wall
time (46,102 s user, 587 % of a core on average, peak resident memory
16.6 GB). Each configuration's command took about an hour, most of it in
the timing audits of the clocks, constrained and exceptions checks.

2. Grade 1: SIGNOFF PASS
========================

The command's lines for ``signoff/euanthe_xbar.toml``, in the order
printed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 45 s
    PASS  size         2 of 2 items passed, 59 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  grid         7 of 7 items passed, 69 s
    PASS  structure    6 of 6 items passed, 71 s
    PASS  lvs          7 of 7 items passed, 480 s
    PASS  equiv        6 of 6 items passed, 492 s
    PASS  bench        18 of 18 items passed, 569 s
    PASS  crossings    12 of 12 items passed, 634 s
    PASS  coverage     3 of 3 items passed, 1059 s
    PASS  macros       7 of 7 items passed, 1105 s
    PASS  parasitics   3 of 3 items passed, 1259 s
    PASS  electrical   19 of 19 items passed, 1260 s
    PASS  slack        63 of 63 items passed, 1267 s
    PASS  corners      14 of 14 items passed, 1267 s
    PASS  rtl          7 of 7 items passed, 1454 s
    PASS  power        5 of 5 items passed, 1551 s
    PASS  ir           2 of 2 items passed, 1738 s
    PASS  gatesim      24 of 24 items passed, 1830 s
    PASS  routing      6 of 6 items passed, 1889 s
    PASS  drc          3 of 3 items passed, 1982 s
    PASS  mutants      2 of 2 items passed, 2101 s
    PASS  clocks       30 of 30 items passed, 3270 s
    PASS  constrained  26 of 26 items passed, 3270 s
    PASS  exceptions   3 of 3 items passed, 3270 s
    PASS  sdc          32 of 32 items passed, 3272 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       12 of 12 items passed, 274 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_samples_per_cycle_per_channel=4 bench_cycles=6173
    synth_cells=79431 die_area_um2=36375 core_area_um2=34739
    cell_area_um2=16177 wire_length_um=1.1207e+06 power_mw=136.13
    period_ns=0.666 setup_slack_ns=0.052753 hold_slack_ns=0.01084
    timed_endpoints=1.3092e+05 exceptions=56 excepted_endpoints=17358
    max_delays_ns=16.306
    SIGNOFF PASS euanthe_xbar: 29 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels

The lock check was not applicable in the release clone, which the
command found with no locked copy to compare beside it. Run lock-01 ran
``signoff run --only lock`` on both configurations in the working tree,
whose ``signoff/`` and ``tb/`` are the same files as deb42d6's: 3 of 3
items passed for each. The record check compared its 17 items with
signoff-09's rows and passed, so every figure equals signoff-09's.

3. Grade 2: SIGNOFF PASS
========================

The command's lines for ``signoff/euanthe_xbar_grade2.toml``, in the
order printed::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 37 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  structure    6 of 6 items passed, 70 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 213 s
    PASS  crossings    12 of 12 items passed, 257 s
    PASS  macros       7 of 7 items passed, 323 s
    PASS  bench        18 of 18 items passed, 547 s
    PASS  lvs          7 of 7 items passed, 560 s
    PASS  parasitics   3 of 3 items passed, 901 s
    PASS  electrical   19 of 19 items passed, 901 s
    PASS  slack        63 of 63 items passed, 906 s
    PASS  corners      14 of 14 items passed, 906 s
    PASS  rtl          7 of 7 items passed, 1161 s
    PASS  coverage     3 of 3 items passed, 1230 s
    PASS  power        5 of 5 items passed, 1364 s
    PASS  ir           2 of 2 items passed, 1680 s
    PASS  gatesim      24 of 24 items passed, 2066 s
    PASS  routing      6 of 6 items passed, 2136 s
    PASS  drc          3 of 3 items passed, 2274 s
    PASS  mutants      2 of 2 items passed, 2397 s
    PASS  clocks       30 of 30 items passed, 3464 s
    PASS  exceptions   3 of 3 items passed, 3464 s
    PASS  constrained  26 of 26 items passed, 3464 s
    PASS  sdc          32 of 32 items passed, 3466 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 182 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=136.13 period_ns=0.625 setup_slack_ns=0.012753
    hold_slack_ns=0.01084 ...
    SIGNOFF PASS euanthe_xbar_grade2: 29 passed; not applicable: lock,
    frozen, antenna, rebuilt, levels

The record check compared its 17 items with signoff-08's rows and
passed. The one planted fault, a read pointer bound left at 640 ps,
was caught by the clock report at grade 2.

4. Own checks at both grades
============================

``make -k own-checks`` ran after the two commands, and every check
passed, with the same figures as grade2-03's own checks and clock-03:

- scan shift through the 16 chains; capture pulses, 1 and 2 on both
  controllers; capture from power-up in four tester sequences on the
  RTL, synthesized and final netlist; the SRAM clock edge check on the
  same three views; four-state reset;
- the clock report at both grades: skew at SS in_clk 36.7 ps, out_clk
  46.7 ps, insertion at most 356.9 ps, and every crossing bound within
  its clock's period;
- the scan-enable report at both grades: margins at SS +1,377.9 ps and
  +870.5 ps at grade 1, +1,255.0 ps and +750.5 ps at grade 2; settling
  1,431.3 ps for the fall and 1,530.6 ps for the rise;
- the read-latency check with assertions on;
- the SLVT share (9.1 % of 91,662 placed cells) and the floorplan check
  (56.98 %, 1,183 of 1,183 pins of release 1.1 kept);
- the route check at both grades (0 violations; grade 1 setup +46.37 ps,
  grade 2 +1.7 ps, hold +14.11 ps);
- the flow's drop (VDD 1.628 %, VSS 1.812 %, limit 3 %);
- the read-back of the hand-off views at both grades.

5. What the run did not do
==========================

The command's lock check was not applicable in the clone (no locked
copy beside it); run lock-01 passed it in the working tree on the same
files, as section 2 gives. The power and IR drop at grade 2's clocks are
estimates (specification, section "Speed grades"); the bench, the power
workload and the gate-level runs run the fast clocks at grade 1's
periods.

