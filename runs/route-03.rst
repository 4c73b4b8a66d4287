..
   ----------------------------------------------------------------------
   route-03.rst
   Read-ahead netlist to GDS, whole sign-off
   ----------------------------------------------------------------------

=====================================================
Run route-03: read-ahead netlist, route and sign-off
=====================================================

1. Run
======

The scheduler reads the first word of a phase that spans three frames a
cycle ahead and holds its lanes (review finding S4). That netlist was
taken to GDS three times. The last build ran from a clean folder at
commit 07820a9 with ``make synth place groute cts grt route final
handoff ir-drop`` on 8 threads in 11 minutes, and the whole sign-off ran
on it with ``signoff run signoff/euanthe_xbar.toml -j 8``. A clean clone
of the same commit ran ``.ci/run`` at the same time.

2. Synthesis and floorplan
==========================

The read-ahead added 3,081 cells and 192 registers. The table below
compares the two netlists.

=========================  ===========  ===========
Figure                     7db9015      07820a9
=========================  ===========  ===========
Synthesized cells          74,832       77,913
Registers                  19,872       20,064
Cell area (um2)            16,526.3     16,942.7
=========================  ===========  ===========

``flow/floorplan.py`` derived a die of 208.548 x 174.420 um and a core of
204.228 x 170.100 um, with the keep-out from (166.860, 130.716) um to the
northeast corner and 55.88 % utilization.

3. SRAM pin edges
=================

The first route of the new netlist stopped with 2,477 violations, nearly
all of them on M4 along both pin edges of channel A (x = 65 to 70 and 80
to 85 um)::

    Violations left: 1040 Metal Spacing on M4, 497 Lef58SpacingEndOfLine on M4,
    267 Lef58EolKeepOut on M4, 194 Corner Spacing on M4, 117 Short on M4

The larger outline had moved the SRAM block 0.324 um west, which put the
pin edges of channel A 0.08 um from a pair of core M5 straps. In the
routed layout of 7db9015 they were 0.40 um away. A soft blockage of
2.5 um along each pin edge did not help (3,774 violations). The floorplan
script now moves the block by whole sites to the nearest place where
every pin edge is at least 0.35 um from a pair. That put the block back
at x = 59.616 um, and detailed routing then ended with no violation and
no further router call.

4. Results
==========

The table below gives the final figures of the flow. Slack is at the
slow corner for setup and the fast corner for hold, with the extracted
parasitics of the final stage.

=================================  ==============================
Figure                             Value
=================================  ==============================
WNS at placement, in_clk, out_clk  +42.8 ps, -37.9 ps
Global-route overflow              28 tracks on 25 gcell edges
                                   (against the derated capacity)
Shift-mode hold cells              756
Router violations                  0
Final setup in_clk, out_clk        +38.08 ps, +16.39 ps, TNS 0
Final hold (worst, ring_clk)       +6.27 ps, TNS 0
Final cells, design area           97,843, 20,638 um2 (59 %)
SLVT share                         8.6 % placed, 12.1 % final
Static drop (flow, slow corner)    VDD 0.83 %, VSS 1.06 %
=================================  ==============================

The placed out_clk slack misses the -32 ps of about 5 % of the period by
5.9 ps. Its worst path runs from the scheduler's available counts through
the frame-start decision back to an available count. The routed block
meets setup, so the miss is listed and the path is left as it is.

5. Sign-off
===========

The run took 129 minutes, about two hours of them in the timing audit
behind the exception, constraint and clock checks, which ran one thread
for each mode. It ended in ``SIGNOFF FAIL``. Every check passed except
two: the gate-level capture run, which is listed in ``signoff/pending``
(route-02, section 4), and the record check, because
``runs/signoff.csv`` held no row. That file is written only by a whole
run with ``--record``, which was not repeated, so the record check is
listed too. The report gave these lines::

    PASS  crossings    12 of 12 items passed, 536 s
    PASS  equiv        6 of 6 items passed, 900 s
    PASS  lvs          7 of 7 items passed, 1101 s
    PASS  bench        18 of 18 items passed, 2801 s
    PASS  slack        63 of 63 items passed, 2921 s
    PASS  routing      6 of 6 items passed, 3233 s
    OPEN  gatesim      23 of 24 items passed, 3735 s
          fail final/test=capture: fails from seed1, seed2, seed3, ones: BENCH FAIL at
          5351.700 ns: egress frames not back to back after 400 shift cycles
    PASS  drc          3 of 3 items passed, 4086 s
    PASS  mutants      2 of 2 items passed, 4303 s
          note: survivor 14 (all): rtl/frame_scheduler.sv:604: bit 1 of a constant inverted
          in 'read_sample[c]', in the logic of u_scheduler.bank_ren
    PASS  ir           2 of 2 items passed, 4560 s
    PASS  exceptions   3 of 3 items passed, 7672 s
    PASS  clocks       30 of 30 items passed, 7676 s
    PASS  constrained  26 of 26 items passed, 7676 s
    PASS  sdc          32 of 32 items passed, 7680 s
    ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for euanthe_xbar: run once with --record, and commit it
    SIGNOFF FAIL euanthe_xbar (not signed off): 27 passed; failed: record; open: gatesim;
          not applicable: frozen, antenna, rebuilt, levels, faults

Lock, design, placement, size, grid, structure, macros, coverage,
electrical, parasitics, corners, rtl, power and goals passed as well. The shift
hold stage closed the misses of route-02. The worst slack of each mode
and corner, read from the command's timing tables, is given in the table
below in ps.

=========  ===============  ===============  ===============
Mode       SS setup, hold   TT setup, hold   FF setup, hold
=========  ===============  ===============  ===============
func       +23.2, +32.4     +185.0, +18.5    +240.1, +6.0
shift      +171.5, +32.4    +313.2, +17.0    +398.2, +1.3
capture    +23.2, +32.4     +185.0, +18.5    +240.1, +6.0
=========  ===============  ===============  ===============

The static drop with the workload's activity at the typical corner was
1.05 % on VDD and 1.67 % on VSS, against 3 %, at 219.5 mW in all. The
workload printed ``FIGURE samples_per_cycle_per_channel 4.000``.

6. Own checks
=============

The own checks ran on the final views of the same build and all passed.
The clock report is given below for the slow corner, in ps.

==========  ========  ======  =====  =========  ===========
Mode        Clock     Sinks   Skew   Insertion  SRAM pins
==========  ========  ======  =====  =========  ===========
func        in_clk    5,530   45.9   262.7      216.7
func        out_clk   6,162   39.7   262.7      223.0-235.4
shift       scan_clk  11,692  39.7   237.5      197.8-217.9
==========  ========  ======  =====  =========  ===========

The scan shift simulation flushed a pattern through all 16 chains of the
final netlist at their lengths (20,067 scan flops). The capture
simulation showed one and two pulses on each controller with no runt
pulse, and the four-state check found no unknown control output after
reset. The routed block had no router violation and no negative slack,
and the final netlist was proved equal to the RTL with scan held off
(``make equiv-final``). ``.ci/run`` in a clean clone with an empty HOME
passed on commit d3437ae in 42 minutes, beside the sign-off run, and on
commit 4eb6d6e in 33 minutes. Both have the sources of 07820a9.
