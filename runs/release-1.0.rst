..
   ----------------------------------------------------------------------
   release-1.0.rst
   Release run of euanthe_xbar
   ----------------------------------------------------------------------

====================================
Release 1.0: the release run
====================================

1. Command and commit
=====================

Release 1.0 is commit 41b12c9. Its release run (run release-1.0)
was made from a fresh clone of that commit with an empty build folder::

    git clone <repository> main && cd main
    ln -s <empty folder> build
    time make signoff

``make signoff`` synthesizes the block, runs the layout flow to the
merged GDS on 8 threads, writes the hand-off views, runs
``signoff run signoff/euanthe_xbar.toml --release -j 8``, which applies
the release bars and compares its figures with ``runs/signoff.csv``, and
then runs the project's own checks (``make -k own-checks``). Either
failure fails the target.

The record it compares with was written by the whole run signoff-05
(``--record``; run record *Runs route-08 to route-10: closing the
routed block*, section 7), since the command
refuses ``--record`` together with ``--release``.

2. First attempt: faults failed on a missing DEF
================================================

The first release run (fresh clone of commit 16fbc20) took 129 min 22 s
and ended::

    PASS  mutants      2 of 2 items passed, 3492 s
    PASS  exceptions   3 of 3 items passed, 6209 s
    PASS  clocks       30 of 30 items passed, 6210 s
    PASS  constrained  26 of 26 items passed, 6211 s
    PASS  sdc          32 of 32 items passed, 6215 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    ERROR faults       6 of 8 items passed, 563 s
            error swap_to_slvt: the fault's build failed, which is no catch [...]:
              FileNotFoundError: [Errno 2] No such file or directory:
              'build/layout/euanthe_xbar.placed.def'
            error turn_sram: the fault's build failed, which is no catch [...]
            note: the project is over 3 GB, so its copies lack 61 built files
              of over 1 MB; a fault's needs = [paths] adds some
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL euanthe_xbar (not signed off): 29 passed; failed: faults;
      not applicable: frozen, antenna, rebuilt, levels

Both faults name the placed DEF under ``needs``, but a fresh build had
not written it yet: ``make signoff`` built ``synth final handoff``
before the command, and only the own checks (``vt-share-placed``,
``floorplan-check``), which run after it, wrote the floorplan and placed
DEF. Run signoff-05 had passed all 8 faults because its build folder
already held both files from earlier own checks. Every other check
passed, every recorded figure equalled the record, and all own checks
passed on the same build. Commit 41b12c9 makes ``make signoff`` build
``place`` (both DEF files) ahead of the command.

3. Release run
==============

Run release-1.0 cloned commit 41b12c9 into a fresh folder, linked
``build`` to an empty folder and ran ``time make signoff``. In that folder
the sign-off command found the locked limits, the locked copy of the
specification's limits with which its lock check compares the project's
``signoff/`` files. The run started at 11:36:56 UTC on 2026-12-22 and ended
with make's exit status 0 after 49 min 24 s (real time). The build before the command took about 6 minutes, far
less than a layout run from scratch: the log shows the detailed router's
passes ending in seconds. The cause (the tools' reuse of results for
unchanged inputs) was not examined further. The final DEF is the same file as route-10's and the first
attempt's (md5 b4f4d38c1465329df23febf4abb0c268). The command's report
lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 37 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  grid         7 of 7 items passed, 54 s
    PASS  structure    6 of 6 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  crossings    12 of 12 items passed, 180 s
    PASS  lvs          7 of 7 items passed, 422 s
    PASS  bench        18 of 18 items passed, 507 s
    PASS  macros       7 of 7 items passed, 509 s
    PASS  coverage     3 of 3 items passed, 702 s
    PASS  electrical   19 of 19 items passed, 890 s
    PASS  parasitics   3 of 3 items passed, 894 s
    PASS  slack        63 of 63 items passed, 898 s
    PASS  corners      14 of 14 items passed, 898 s
    PASS  rtl          7 of 7 items passed, 985 s
    PASS  power        5 of 5 items passed, 1240 s
    PASS  ir           2 of 2 items passed, 1404 s
    PASS  drc          3 of 3 items passed, 1628 s
    PASS  gatesim      24 of 24 items passed, 1634 s
    PASS  routing      6 of 6 items passed, 1640 s
    PASS  mutants      2 of 2 items passed, 1754 s
            note: survivor 14 (all): rtl/frame_scheduler.sv:582 [...]
    PASS  constrained  26 of 26 items passed, 2388 s
    PASS  clocks       30 of 30 items passed, 2388 s
    PASS  exceptions   3 of 3 items passed, 2388 s
    PASS  sdc          32 of 32 items passed, 2389 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       8 of 8 items passed, 183 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS euanthe_xbar: 30 passed; not applicable: frozen,
      antenna, rebuilt, levels

N/A lines not shown above: rebuilt (no view listed), frozen (nothing
frozen), antenna (the kit has no antenna rules).

The verdict is SIGNOFF PASS, with the release bars applied.

An earlier start of the same commit, cloned into a folder in which the
command found no locked limits, reported the lock check as not
applicable ("nothing was compared") and was stopped after 11 minutes,
before any verdict, so that the release run compares the lock. A start
of 41b12c9 in an earlier session ended when the machine was shut down,
also before any verdict.

4. Figures against the README and the record
============================================

The command's figures line (``record``, 17 of 17 equal to
``runs/signoff.csv``)::

    bench_samples_per_cycle_per_channel=4 bench_cycles=6173
    synth_cells=79215 die_area_um2=36375 core_area_um2=34739
    cell_area_um2=16314 wire_length_um=1.11e+06 power_mw=240.69
    period_ns=0.666 setup_slack_ns=0.020823 hold_slack_ns=0.015712
    timed_endpoints=1.3082e+05 exceptions=56 excepted_endpoints=17332
    max_delays_ns=16.306

==============================  ===================  ===================
Figure                          README (signoff-05)  release-1.0
==============================  ===================  ===================
Throughput, samples per cycle   4.000                4
Synthesized cells               79,215               79,215
Die area                        36,374.9 um2         36,375 um2
Worst setup                     +20.8 ps             +20.823 ps
Worst hold                      +15.7 ps             +15.712 ps
Power                           240.7 mW             240.69 mW
Placed cells, SLVT share        90,675, 5.3 %        90,675, 5.3 %
Utilization (floorplan check)   56.98 %              56.98 %
Router violations               0                    0
Flow setup, hold                +18.3, +16.7 ps      +18.29, +16.72 ps
Flow drop VDD, VSS              1.01 %, 1.26 %       1.008 %, 1.263 %
in_clk skew, insertion          36.5, 309.4 ps       36.5, 309.4 ps
out_clk skew, insertion         31.4, 342.1 ps       31.4, 342.1 ps
scan_clk skew, insertion        48.9, 324.9 ps       48.9, 324.9 ps
Scan enable margin in, out      +802.5, +720.6 ps    +802.5, +720.6 ps
==============================  ===================  ===================

Every figure equals the README's and the record's; no source needed a
fix. The bench, coverage, mutant, IR and gate-level items passed with
the release bars; their per-item figures are in the report of the run
and were not compared line by line with signoff-05 beyond the 17
recorded figures.

5. Own checks
=============

``make -k own-checks`` ran on the same build after the command:

- scan shift: 16 chains, every one flushed at its length (in_clk 1378,
  ring_clk 1202 and 1196, out_clk 1363 and 1360): PASS
- capture pulses: 1 and 2 pulses on both controllers, shift 4: PASS
- four-state reset: 4956 output samples, 0 unknown: PASS
- clock report (extracted, slow and fast): in_clk 36.5 / 309.4 ps,
  out_clk 31.4 / 342.1 ps, scan_clk 48.9 / 324.9 ps (skew / insertion,
  slow): PASS
- scan enable: margin +802.5 ps (in_clk), +720.6 ps (out_clk) at the
  slow corner: PASS
- SLVT share placed: 5.3 % of 90,675 cells: PASS
- floorplan check: utilization 56.98 %, 16 chains stitched: PASS
- route check: 0 router violations, setup 18.29 ps, hold 16.72 ps: PASS
- flow drop: VDD 1.008 %, VSS 1.263 %: PASS
- hand-off read-back: model within 0.40 ps of the block at every corner
  and port group, abstract outline, keep-out and SRAM block obstructions
  on M1 to M7: PASS

Every own check gave the same figures as on route-10.

6. Not done or not checked
==========================

- The continuous-integration run of commit 41b12c9 itself was not made
  apart from the landing run; 41b12c9 changed only the recipe of
  ``make signoff``.
- The drc check runs the kit's deck on 76 of 378 windows (its own
  selection); the whole die was not checked in one piece.
- The SRAM has only a typical view and no GDS: slow and fast timing at
  its pins, its power and its drop figures are estimates.
- The rtl check proved 20,750 register next states and left 28 to
  random runs.
- Mutant 14 survives (pending list row idle_read_ahead_mutant).
