..
   ----------------------------------------------------------------------
   release-1.1.rst
   Release run of euanthe_xbar with ECO 1
   ----------------------------------------------------------------------

============================
Release 1.1: the release run
============================

1. Command and commit
=====================

Release 1.1 is commit d6a3103, release 1.0's routed block with ECO 1
(run record *Run eco-1: reset of the capture pulse counters by ECO*). Its
release run (run release-1.1) was made from a fresh clone of that commit
with an empty build folder::

    git clone <repository> release11 && cd release11
    ln -s <empty folder> build
    time make signoff

``make signoff`` synthesizes the block, runs the layout flow of release
1.0 to its final database, applies the RTL patch of ECO 1 to a copy,
synthesizes the copy, runs the ECO stage on release 1.0's routed database
and writes the ECO's final and hand-off views. It then runs
``signoff run signoff/euanthe_xbar.toml --release -j 8`` on release 1.0's
database and ``signoff run signoff/euanthe_xbar_eco1.toml --release -j 8``
on the ECO's, each of which applies the release bars and compares its
figures with ``runs/signoff.csv``, and then the own checks on the ECO's
views (``make -k eco1-own-checks``). Any failure fails the target. The
ECO's record was written by run eco1-b and the block's by signoff-05.

2. Verdicts
===========

The run started at 21:55 UTC on 2026-12-22. The build before the first
command (block flow, ECO stage, both syntheses and the ECO's views) took
about 10 minutes. The block's command ran on release 1.0's database and
ended after about 62 minutes::

    PASS  slack        63 of 63 items passed, 1411 s
    ERROR faults       7 of 8 items passed, 195 s
            error slow_clock_leaf: the command fails without the fault:
            make[1]: *** [tools/checks.mk:53: check-clock] Error 1
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL euanthe_xbar (not signed off): 29 passed; failed: faults;
    not applicable: frozen, antenna, rebuilt, levels

The clean run of the planted fault ``slow_clock_leaf`` runs the clock
report on release 1.0's final DEF and its extracted parasitics
(``build/layout/final/euanthe_xbar_slow.spef`` and ``_fast.spef``). Only
the block's hand-off writes those, and ``make signoff`` at d6a3103 built
the ECO's hand-off alone, so every session of the report failed for want
of them. The fault itself was not at issue. Commit 1c86952 makes
``make signoff`` write the block's hand-off as well. In the same build
folder, after ``make layout-handoff``, the block's faults check alone
(``signoff run signoff/euanthe_xbar.toml --only faults``, run
release-1.1-faults) passed 8 of 8 items. The other 29 checks of the
block's release run passed, and its 17 recorded figures equalled
``runs/signoff.csv``.

The ECO's command then ran on the ECO's database and ended after about
57 minutes::

    PASS  frozen       7 of 7 items passed
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       9 of 9 items passed, 254 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS euanthe_xbar_eco1: 31 passed; not applicable: antenna,
    rebuilt, levels

The own checks followed, and make ended with exit status 2 (the block's
verdict) after 118 min 57 s. Release 1.1 is therefore not signed off by
its release run, and release 1.0 stays the signed-off release. A release
run of commit 1c86952 was not made.

3. Figures against the README and the record
============================================

Both commands compared their figures with ``runs/signoff.csv``, 17 of 17
each. The ECO's figures line equalled run eco1-b's::

    bench_samples_per_cycle_per_channel=4 bench_cycles=6173 synth_cells=79030
    die_area_um2=36375 core_area_um2=34739 cell_area_um2=16314
    wire_length_um=1.1096e+06 power_mw=240.69 period_ns=0.666
    setup_slack_ns=0.02049 hold_slack_ns=0.01571 timed_endpoints=1.3082e+05
    exceptions=56 excepted_endpoints=17356 max_delays_ns=16.306

The block's equalled release 1.0's (setup +20.8 ps, hold +15.7 ps,
79,215 synthesized cells, 240.69 mW). The ECO's final DEF is the same file
as the working build's of runs eco1-b and eco1-own-b (same md5), and
every figure of the README's table that those runs gave came out the
same here, as the table below gives for the main ones.

==================================  ====================  ====================
Figure                              README (eco1-b,       release-1.1
                                    eco1-own-b)
==================================  ====================  ====================
Worst setup, hold (sign-off)        +20.5, +15.7 ps       +20.49, +15.71 ps
Synthesized cells (record)          79,030                79,030
Power                               240.7 mW              240.69 mW
Frozen figures                      14, 19, 0, 0, 48      as eco1-b (frozen,
                                                          goals passed)
Flow setup, hold                    +18.0, +16.7 ps       +18.02, +16.72 ps
Flow drop VDD, VSS                  1.54 %, 1.98 %        1.543 %, 1.984 %
in_clk skew, insertion              36.5, 309.4 ps        36.5, 309.4 ps
out_clk skew, insertion             31.4, 342.2 ps        31.4, 342.2 ps
Scan enable margin in, out          +801.6, +719.6 ps     +801.6, +719.6 ps
scan_en settling, fall and rise     1,394.8, 1,743.1 ps   1,394.8, 1,743.1 ps
SLVT share, final cells             11.3 % of 103,450     11.3 % of 103,450
Read-back, largest difference       0.41 ps               0.41 ps
==================================  ====================  ====================

The scan_en settling figures are given against the tester's settling
time of 5,000 ps at SS: the fall needs 1,394.8 ps before the ring_clk
capture edge (margin +3,605.2 ps) and the rise 1,743.1 ps before the first
shift edge (margin +3,256.9 ps).

4. Own checks on the ECO's views
================================

``make -k eco1-own-checks`` ran on the same build after the commands,
and every check passed: scan shift through the 16 chains, capture pulses
(1 and 2 on both controllers, no runt), capture from power-up on the
ECO's RTL, synthesized and final netlists, four-state reset (0 unknown),
clock report, scan enable and its settling, SLVT share, floorplan
(56.98 %, 16 chains), route check (0 violations), flow drop under 3 %,
and the read-back of the hand-off views.

5. Not done or not checked
==========================

- The continuous-integration run of commit d6a3103 was not made apart
  from the landing run. Its ECO stages were run one by one on the working
  build (runs eco1-b and eco1-own-b, ``make eco1-equiv-final``) and
  through ``make signoff`` here, not through ``make ci``.
- The drc check runs the kit's deck on its own selection of windows; the
  whole die was not checked in one piece.
- The SRAM has only a typical view and no GDS, so its slow and fast
  timing and its power are estimates, as in release 1.0.
