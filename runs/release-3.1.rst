..
   ----------------------------------------------------------------------
   release-3.1.rst
   Release run of the repaired RTL of release 3.0
   ----------------------------------------------------------------------

============================
Release 3.1: the release run
============================

1. Command and commit
=====================

Release 3.1 is the repaired RTL of release 3.0, laid out once (run record
*Run repair-01: the repairs of release 3.0, laid out once*) and signed
off at both grades by runs signoff-11 and signoff-10 with ``--record``.
Its release run, release-3.1, started at 07:51 UTC on 2026-12-24 in a
fresh clone of commit 976559e with an empty build folder::

    git clone <repository> release-3.1 && cd release-3.1
    ln -s <empty folder> build
    /usr/bin/time -v make signoff

``make signoff`` synthesizes the block, runs the layout flow to its final
database at grade 2, writes the hand-off views of both grades, runs
``signoff run signoff/euanthe_xbar.toml --release -j 8`` (grade 1) and
then ``signoff run signoff/euanthe_xbar_grade2.toml --release -j 8``
(grade 2), each of which applies the release bars and compares its
figures with its rows of ``runs/signoff.csv``, and then the own checks
(``make -k own-checks``, the repair bench on the RTL and the final
netlist among them). Any failure fails the target.

The synthesized netlist, the final DEF and the final netlist came out
the same files as those of repair-01's build, on which signoff-10,
signoff-11 and the own checks ran (md5 d056e0c3..., 9d797a1a... and
c24aafb5...), so the run rebuilt the block exactly.

2. Results
==========

The run ended with make exit status 0 after 2 h 23 min 56 s of wall
time (43,383 s user, 515 % of a core on average, peak resident memory
17.0 GB).

=====================================  ============================================================
Part                                   Result
=====================================  ============================================================
Grade 1, ``--release``                 SIGNOFF PASS, 29 checks; record 17 of 17, goals 3 of 3,
                                       faults 12 of 12
Grade 2, ``--release``                 SIGNOFF PASS, 29 checks; record 17 of 17, goals 2 of 2,
                                       faults 1 of 1
Own checks                             every one passed: scan shift, capture, power-up capture
                                       (RTL, synthesized, final), SRAM edges, four-state reset,
                                       clock and scan-enable reports at both grades, read
                                       latency, repair bench on the RTL and the final netlist,
                                       SLVT share, floorplan (utilization 57.30 % left open by
                                       its pending row), route check at both grades (setup
                                       +45.32 and +5.34 ps), static drop, hand-off read-back at
                                       both grades
=====================================  ============================================================

The record checks compared every figure with the rows that signoff-11
and signoff-10 wrote, and all 17 of each configuration matched.

3. Not covered
==============

* The lock check is not applicable in the clone, which has no locked
  copy beside it. Run lock-02 passed it on both configurations in the
  working tree at commit 80f59b0, whose ``signoff/`` and ``tb/`` files
  differ from 976559e's only in the shared settings' extra bench.
* Commit 976559e predates the repair bench's fifth case and its use as
  an extra bench (commits c77a4f3 and 26f04c1). The command does not
  count an extra bench at a release anyway, so the release run's mutant
  check shows mutants 14, 26 and 93 as survivors (28 of 30, control 19
  of 20, above the bars); runs mutants-01 to mutants-03 answer 26 and 93
  with the extra bench.
