..
   ----------------------------------------------------------------------
   route-02.rst
   Whole sign-off of the first clean route
   ----------------------------------------------------------------------

===============================================
Run route-02: whole sign-off of the first route
===============================================

1. Run
======

The layout of commit 7db9015 (before the read-ahead) was built from a
clean folder with ``make synth place groute cts grt route final`` on 8
threads in 12 minutes, and the whole sign-off ran on it with
``signoff run signoff/euanthe_xbar.toml -j 8``. After 72 minutes, with
the mutant check done, the run was stopped by mistake together with a
later run of the same command line, so the checks that follow the
mutants (among them the clock and constraint checks) did not report and
no verdict was written. The own checks ran on the same final views. The figures of the flow are given in
the table below.

=================================  ==============================
Figure                             Value
=================================  ==============================
Synthesized cells, registers       74,832, 19,872
Placed cells (no tap or filler)    86,596
WNS at placement, in_clk, out_clk  +27.6 ps, -38.4 ps
Global-route overflow              41 tracks on 39 gcell edges
                                   (against the derated capacity)
Router violations                  0
Final setup, hold (flow report)    +17.89 ps, +4.64 ps, TNS 0
Final cells, design area           92,576, 19,938 um2 (59 %)
=================================  ==============================

2. Sign-off
===========

Every group that reported passed except two. The report closed with
these lines::

    FAIL  slack        60 of 63 items passed, 2525 s
          fail hold/shift/SS: -0.080626 ns (at least 0), scan_in[15] to
          u_scheduler.fetch_line[0][28]$_DFFE_PP_/SI; 68 of 41073 endpoints miss
    FAIL  gatesim      23 of 24 items passed, 3894 s
          fail final/test=capture: fails from seed1, seed2, seed3, ones:
          BENCH FAIL at 5351.700 ns: egress frames not back to back after 400 shift cycles
    PASS  mutants      2 of 2 items passed, 4294 s
          note: survivor 14 (all): rtl/map_bank.sv:43: ...
          note: survivor 26 (all): rtl/egress_xbar.sv:97: ...

Lock, design, placement, size, grid, structure, macros, crossings,
equivalence, LVS, bench, coverage, electrical, parasitics, corners,
power, rtl, ir, routing and drc passed. The own checks passed as well:
scan shift through all 16 chains, the capture simulation (one and two
pulses on each controller, no runt pulse), the four-state reset check,
the clock report (in_clk skew 40.6 ps and insertion 260.8 ps, out_clk
44.2 and 270.6 ps, scan_clk 44.2 and 253.0 ps, slow corner), the SLVT
share (5.2 % synthesized, 6.7 % placed, 9.1 % final) and the static drop
(VDD 1.52 %, VSS 1.05 %).

3. Shift-mode hold
==================

In shift both fast trees carry scan_clk, so the Gray-pointer and
handshake crossings become hold paths of one clock, and each scan input
meets the first flop of its chain. The functional constraints of the
flow leave both without a hold check. The misses were 80.6 ps from
scan_in[15] and 46 ps on the write-pointer synchronizers. A new stage
after the tree, ``flow/shift_hold.tcl``, loads the shift constraints and
repairs hold with the flow's 5 ps margin. The router's timer kept the
fast clocks going past the gate outputs, which the shift constraints
stop, and then checked clock gating at the muxes against a stopped clock
(-5,032 ps), so those arcs are cut for this repair. The stage found 120
endpoints and inserted 717 delay cells.

4. Capture run on the final netlist
===================================

The bench's capture run shifts with scan_en high and expects the
functional pipeline to keep running on scan_clk, so that every egress
port settles to frames back to back before the capture pulses. That holds
for the RTL and for the synthesized netlist, whose chains are stitched
only in layout. In the final netlist the 16 chains shift instead, so the
frames never settle. The run is a listed miss in ``signoff/pending``. The
pulse counts of both controllers on the final netlist are checked by the
capture simulation, which passes.

5. Routing after the fixes
==========================

With the delay cells of section 3, detailed routing stopped at 330
violations. 81 of them lay in a 3 um square at the keep-out's southwest
corner, where the keep-out's obstructions took the tracks of the cells
placed against it. Two soft placement blockages now keep global placement
1.5 um off its west and south edges. The next route stopped at 89
violations, 71 of them in one spot of the egress band where more nets
than tracks met, after the count had ceased to fall. Two further router
calls on the routed wires cleared them in 5 minutes, so the route stage
now makes up to three such calls (``flow/route_rounds.tcl``). The table
below gives the routes.

==============  ===========================  =====================
Commit          Change                       Router violations
==============  ===========================  =====================
7db9015         none                         0
1410bfa         shift-mode hold stage        330, unrouted nets
a225e1a         keep-out margin              89
abcc4b7         further router calls         0
==============  ===========================  =====================

6. Not checked
==============

The whole sign-off was not repeated on this netlist after the fixes. The
two mutant survivors of this run belong to the RTL before the read-ahead,
whose bench was then extended (run record *Run route-03: read-ahead netlist, route and
sign-off*).
