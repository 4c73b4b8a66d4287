..
   ----------------------------------------------------------------------
   release-1.1.rst
   Release run of euanthe_xbar with ECO 1
   ----------------------------------------------------------------------

============================
Release 1.1: the release run
============================

1. Command and commits
======================

Release 1.1 is release 1.0's routed block with ECO 1 (run record *Run
eco-1: reset of the capture pulse counters by ECO*). It took two release
runs, each from a fresh clone with an empty build folder::

    git clone <repository> release11 && cd release11
    ln -s <empty folder> build
    time make signoff

=============  ========  ==========  ============================================
Run            Commit    Wall time   Verdict
=============  ========  ==========  ============================================
release-1.1    d6a3103   118 min 57  block SIGNOFF FAIL (faults 7 of 8, a recipe
                                     fault), ECO SIGNOFF PASS; make exit 2
release-1.1b   4428ec1   108 min 2   block SIGNOFF PASS, ECO SIGNOFF PASS, every
                                     own check passed; make exit 0
=============  ========  ==========  ============================================

Release 1.1 is commit 4428ec1, signed off by run release-1.1b. The two
commits differ in the recipe of ``make signoff`` (1c86952) and in the
documents (4428ec1); the RTL, the patch, the layout scripts and the
sign-off configurations are the same.

``make signoff`` synthesizes the block, runs the layout flow of release
1.0 to its final database and writes its hand-off views, applies the RTL
patch of ECO 1 to a copy, synthesizes the copy, runs the ECO stage on
release 1.0's routed database and writes the ECO's final and hand-off
views. It then runs ``signoff run signoff/euanthe_xbar.toml --release -j
8`` on release 1.0's database and ``signoff run
signoff/euanthe_xbar_eco1.toml --release -j 8`` on the ECO's, each of
which applies the release bars and compares its figures with
``runs/signoff.csv``, and then the own checks on the ECO's views (``make
-k eco1-own-checks``). Any failure fails the target. The ECO's record
was written by run eco1-b and the block's by signoff-05.

2. Run release-1.1b (commit 4428ec1): SIGNOFF PASS
==================================================

The run started at 00:30 UTC on 2026-12-23 in a fresh clone of commit
4428ec1 with an empty build folder, and ``make signoff`` ended with exit
status 0 after 108 min 2 s (peak resident memory 20.5 GB). The block's
final DEF and the ECO's final DEF came out the same files as the working
build's (md5 b4f4d38c... and 7bb88973...), so the run rebuilt release
1.0 and the ECO exactly.

The block's command, on release 1.0's database::

    PASS  slack        63 of 63 items passed, 980 s
    PASS  faults       8 of 8 items passed, 258 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS euanthe_xbar: 30 passed; not applicable: frozen, antenna,
    rebuilt, levels

The ECO's command, on the ECO's database::

    PASS  frozen       7 of 7 items passed, 410 s
        note: placement: frozen.except allows 19 changes
    PASS  slack        63 of 63 items passed, 823 s
    PASS  ir           2 of 2 items passed, 1855 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       9 of 9 items passed, 236 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS euanthe_xbar_eco1: 31 passed; not applicable: antenna,
    rebuilt, levels

The frozen check found 0 changes in ports, pins, pin order, outline,
clock tree and placement beyond the 19 excepted cells, and its figures
were 14 cells added (goal at most 14), 19 removed (19), 0 resized (0),
0 moved (0) and 48 nets rerouted (50).

The command's notes that stand in both verdicts: the rtl check rests 28
of 65,135 compare points on 20,000 random cycles; equiv and rtl compare
with scan_en at 0; the drc deck ran on 76 of the die's 378 windows, and
55,284 markers (block: 55,289) lie in 14 rules that stock blocks break too
and that the command does not judge; the mutant check's survivor is
mutant 14, the pending row idle_read_ahead_mutant.

Slack of the ECO's configuration by mode and corner (ns, worst of all
checks of the kind)::

    mode     corner  setup     hold
    func     SS      0.02049   0.042663
    func     TT      0.18149   0.028552
    func     FF      0.23971   0.01571
    shift    SS      0.13056   0.042663
    shift    TT      0.28143   0.028552
    shift    FF      0.37164   0.01571
    capture  SS      0.02049   0.042663
    capture  TT      0.18149   0.028552
    capture  FF      0.23971   0.01571

3. Figures against the README and the record
============================================

Both commands compared their 17 recorded figures with
``runs/signoff.csv`` (record, 17 of 17 each). A comparison of every
figure of both lines with the file's rows, made afterwards, found no
difference beyond the rounding of the line. The block's line::

    synth_cells=79215 die_area_um2=36375 cell_area_um2=16314 power_mw=240.69
    setup_slack_ns=0.020823 hold_slack_ns=0.015712 excepted_endpoints=17332

and the ECO's::

    bench_samples_per_cycle_per_channel=4 bench_cycles=6173 synth_cells=79030
    die_area_um2=36375 core_area_um2=34739 cell_area_um2=16314
    wire_length_um=1.1096e+06 power_mw=240.69 period_ns=0.666
    setup_slack_ns=0.02049 hold_slack_ns=0.01571 timed_endpoints=1.3082e+05
    exceptions=56 excepted_endpoints=17356 max_delays_ns=16.306

Every figure of the README's table that runs eco1-b and eco1-own-b gave
came out the same in release-1.1b, and the README's table now names
release-1.1b for them.

==================================  ====================  ====================
Figure                              README before         release-1.1b
                                    (eco1-b, eco1-own-b)
==================================  ====================  ====================
Worst setup, hold (sign-off)        +20.5, +15.7 ps       +20.49, +15.71 ps
Synthesized cells (record)          79,030                79,030
Power                               240.7 mW              240.69 mW
Sign-off drop VDD, VSS              1.77 %, 2.13 %        1.7731 %, 2.1346 %
Frozen figures                      14, 19, 0, 0, 48      14, 19, 0, 0, 48
Flow setup, hold                    +18.0, +16.7 ps       +18.02, +16.72 ps
Flow drop VDD, VSS                  1.54 %, 1.98 %        1.543 %, 1.984 %
in_clk skew, insertion              36.5, 309.4 ps        36.5, 309.4 ps
out_clk skew, insertion             31.4, 342.2 ps        31.4, 342.2 ps
scan_clk skew, insertion            48.9, 324.9 ps        48.9, 324.9 ps
Scan enable margin in, out          +801.6, +719.6 ps     +801.6, +719.6 ps
scan_en settling, fall and rise     1,394.8, 1,743.1 ps   1,394.8, 1,743.1 ps
SLVT share, final cells             11.3 % of 103,450     11.3 % of 103,450
Utilization at floorplan            56.98 %               56.98 %
Read-back, largest difference       0.41 ps               0.41 ps
==================================  ====================  ====================

The scan_en settling figures are given against the tester's settling
time of 5,000 ps at SS: the fall needs 1,394.8 ps before the ring_clk
capture edge (margin +3,605.2 ps) and the rise 1,743.1 ps before the first
shift edge (margin +3,256.9 ps).

4. Own checks on the ECO's views
================================

``make -k eco1-own-checks`` ran after the commands, and every check
passed: scan shift through the 16 chains, capture pulses (1 and 2 on
both controllers, no runt), capture from power-up on the ECO's RTL,
synthesized and final netlists (one sequence, as the check stood at
4428ec1), four-state reset (4,956 samples, 0 unknown), clock report,
scan enable and its settling, SLVT share, floorplan (56.98 %, 16
chains), route check (0 violations, setup +18.02 ps, hold +16.72 ps),
flow drop (VDD 1.543 %, VSS 1.984 %, limit 3 %), and the read-back of
the hand-off views (largest model-to-block difference 0.41 ps, limit 2
ps).

5. Run release-1.1 (commit d6a3103): the failed first attempt
=============================================================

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
verdict) after 118 min 57 s, so commit d6a3103 was not signed off. Its
recorded figures, and those of its own checks on the ECO's views, were
the same as release-1.1b's above. Run release-1.1b is the release run of
the fixed recipe.

6. Power-up check over four sequences (run power-up-01)
=======================================================

After the release, commit 53b8c1c runs the power-up capture check over
four tester sequences: test_mode rising in each of the four phase
combinations of in_clk and out_clk, and the resets released together or
one at a time in three orders. Run power-up-01 ran the script of that
commit on the views of release-1.1b's build. On the ECO's RTL,
synthesized and final netlists all four sequences passed, each output
that was high at the rise of test_mode showing its one fall as the gate
closed. On release 1.0's RTL, synthesized and final netlists of the same
build all four failed, for example (final netlist, sequence
staggered)::

    u_in_clock: 64 changes before the first shift, 32 of them to unknown
    u_out_clock: 68 changes before the first shift, 34 of them to unknown
    sequences passed: 0 of 4
    power-up capture: FAIL

The ECO configuration's planted fault eco_without_reset runs this check
on the patched RTL without its reset, and must find the line ``LEVEL
u_in_clock.pulse_count xx when test_mode rose``. With the four-sequence
script the ECO configuration's faults check alone (``signoff run
signoff/euanthe_xbar_eco1.toml --only faults``, run faults-02, on the
working build of commit fa58ed2) passed 9 of 9 items.

7. Not done or not checked
==========================

- ``make ci`` with the ECO's stages ran as the continuous-integration
  run of commit 4428ec1 (exit 0, 1,361 s), and as run ci-01: ``.ci/run``
  from a fresh clone of commit fa58ed2 with an empty build folder and an
  empty HOME, exit 0 in 1,206.8 s.
- The power-up check of release-1.1b's own checks ran the one sequence
  of commit 4428ec1; the four sequences ran afterwards as power-up-01,
  on the same views, not inside a release run.
- The drc check runs the kit's deck on its own selection of windows; the
  whole die was not checked in one piece.
- The SRAM has only a typical view and no GDS, so its slow and fast
  timing and its power are estimates, as in release 1.0.
