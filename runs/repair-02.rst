..
   ----------------------------------------------------------------------
   repair-02.rst
   Repair of release 3.1's overflow report and its layout
   ----------------------------------------------------------------------

=======================================================================
Run repair-02: the overflow report through an ingress reset, laid out
=======================================================================

1. Fault and repair
===================

In release 3.1 (commit 976559e) the ingress crossbar cleared each
converter's ``overflow_request`` and pending flag on the ingress reset.
The ring node counts only a rising synchronized request and samples it
every 10 ns, so a request raised within about one ring_clk period before
``in_rst_n`` fell was cleared before the ring node had seen it, and the
overflow never reached ``STATUS``. The interface, section 2.2, names no
such exception.

Commit 7d2b26c clears the request and the pending flag from a second
``reset_sync`` of ``ring_rst_n`` on in_clk (``u_in_ring_reset``) in place
of the ingress reset. The ring node is unchanged: its acknowledge has no
reset, and only a rising request counts. What release 3.1 fixed holds:

* After power-up the ring reset holds every request at 0 from the first
  in_clk edge, since its in_clk pair asserts as soon as the pin falls,
  so ``STATUS`` reads 0 whether or not ring_clk ran during the reset
  (repair bench case 4, four-state and two-state with three seeds).
* An ingress reset alone raises no request, and a falling request is no
  event, so it sets no bit (case 4's ingress resets after each overflow
  round).
* A ring reset clears ``STATUS`` and withdraws the requests, so an
  overflow before it is not counted after it (repair bench case 7,
  section 2).

The pin's path to the new pair is bounded by one in_clk period in every
mode (``constraints/euanthe_xbar.sdc``), and the clock report has a rule
of its own for it (``ring reset in``).

2. The new case
===============

Repair bench case 6 (commit 00d02b9) follows the failing input: converter
0 takes all eight slots of ingress port 0, egress port 0 reads four a
cycle, the FIFO overflows about 180 ns after each start and the group is
flushed. When egress port 0 goes idle for the flush, ``in_rst_n`` falls 0
to 4 ns later for 2 to 6 in_clk cycles with every clock running. ``STATUS``
is read 80 ns after the reset and bit 0 cleared before the next
overflow; the source pauses through the reset and the read and clear,
and restarts after them. 48 rounds run at each grade's clocks.

=====================================  ==========================================================
View                                   Case 6
=====================================  ==========================================================
RTL of release 3.1 (976559e)           FAIL at grade 1: 20 of 48 overflows not reported, first
                                       round 0 (port idle at 571.620 ns, in_rst_n low at 571.634
                                       ns for 5 cycles, STATUS 0x00000000); FAIL at grade 2: 20
                                       of 48, first round 3
RTL of release 3.0 (8860311)           FAIL at both grades, 48 of 48, with STATUS unknown
                                       (0x000000xx): release 3.0's power-up fault F4 leaves the
                                       overflow bits unknown in four-state, so the case does not
                                       show release 3.0's behaviour at an ingress reset
RTL of 7d2b26c                         PASS at both grades (48 of 48 reported, every clear seen)
Final netlist of repair-02             PASS at both grades
=====================================  ==========================================================

Cases 1 to 5 pass on the RTL and the final netlist as before
(``make check-repairs``: 16 runs, 34.6 s on the RTL, 930.4 s on the
final netlist).

Case 7 (commit 40698bc, after the sign-off runs of section 5) keeps an
outcome of release 3.1: with case 6's traffic, ``ring_rst_n`` falls 0 to
12 ns after each of 16 flushes for three ring_clk cycles, so the ring
node has taken the overflow's request in some rounds and not in others,
and ``STATUS`` must read 0 after the reset. It passes on the RTL of
7d2b26c and on release 3.1's RTL, and fails in 16 of 16 rounds (first
``STATUS`` 0x00000001) on a copy of the RTL, changed by hand and not
committed, whose acknowledge the ring reset clears and whose requests
only the ingress reset clears, so that a request stands through the ring
reset. Run repairs-05 (``make check-repairs`` at 40698bc's bench) passed
cases 1 to 7 on the RTL (17 runs, 33.5 s) and on the final netlist of
repair-02 (877.5 s). Run bench-r5 (``make bench`` with case 7 as an
extra bench) gave the same coverage and mutant figures as bench-r4.

3. Layout
=========

The block was built once from commit 7d2b26c with
``make final layout-handoff LAYOUT_THREADS=8`` on 2026-12-24, at speed
grade 2, with the floorplan, trees, flow settings and closure steps of
repair-01. Nothing in the flow changed. The build took 9 min 17 s of wall
time. No ECO or metal change was made, and none is needed.

=======================================  ===============  ===============
Figure                                   repair-01        repair-02
=======================================  ===============  ===============
Synthesized cells (registers)            79,693 (20,912)  80,486 (20,914)
Synthesized area                         17,293.3 um2     17,345.8 um2
Placed cells                             91,501           92,498
Final cells                              98,591           100,773
SLVT share, synthesized, placed, final   6.3, 7.9, 7.4 %  6.6, 8.3, 6.1 %
Utilization at the floorplan             57.30 %          57.46 %
Global-route overflow after the trees    17 tracks        22 tracks
Router violations                        0                0
Final setup slack, grade 2 (flow, SS)    +5.3 ps          +5.4 ps
Final setup slack, grade 1 (flow, SS)    +45.3 ps         +45.1 ps
Final hold slack (flow, FF)              +12.9 ps         +15.6 ps at grade 2,
                                                          +9.7 ps at grade 1
=======================================  ===============  ===============

The cell counts are synthesis's own (FLOW-040) and, for placed and final,
``scripts/vt_share.py``'s, which leaves out taps, fill, decap and the
SRAMs. The repair adds two registers and a few gates, but synthesis
mapped the whole netlist differently (793 more cells, 52.5 um2 more
area, spread over every cell type); the cause of the spread was not
analysed. The utilization stays outside the floorplan check's band and
its pending row ``floorplan_utilization`` now gives 57.46 %.

4. Checks on the build
======================

``make -k own-checks`` on the build passed every check (22 min 25 s):

=========================================  ==========================================================
Check                                      Result
=========================================  ==========================================================
Scan shift, capture, power-up capture      pass (16 chains; four tester sequences on the RTL,
                                           synthesized and final netlist)
SRAM edges, four-state reset               pass
Clock report, both grades                  pass; skew in_clk 40.4 ps, out_clk 49.1 ps (SS); gate
                                           pairs -57.9 to +12.4 ps; enable setup +170.5 ps at grade
                                           1; 22, 16 and 23 crossing bounds in func, shift and
                                           capture at each grade, all within their periods
Scan-enable report                         pass; worst flop margin in_clk +1,123.3 ps, out_clk
                                           +773.1 ps at grade 1, +1,000.2 and +653.1 ps at grade 2
                                           (SS); settling 1,761.6 ps (fall), 1,902.6 ps (rise)
Read latency                               pass, 531,580 ordinary and 5,432 carried words
Repair bench, RTL and final netlist        cases 1 to 6 pass (case 7: run repairs-05)
Floorplan                                  pass with utilization 57.46 % open by its pending row;
                                           1,183 of 1,183 pins kept, 16 chains stitched
Route check, both grades                   0 violations, setup +45.1 and +5.4 ps
Static drop (flow, gate enables high)      VDD 2.52 %, VSS 2.43 %
Hand-off read-back, both grades            pass
=========================================  ==========================================================

The gate pairs' lowest figure, -57.9 ps at SS, lies 2.1 ps inside the
limit of 60 ps (repair-01: -42.5 ps).

``make bench`` (``--only lock,design,bench,coverage,mutants -j 6``, run
bench-r4) passed: 18 of 18 bench items, lines 599 of 602 and branches
191 of 192 with the repair bench as an extra bench (190 of 192 by the
design's own bench), mutants 29 of 30 and control 20 of 20 (28 of 30 and
19 of 20 by the design's own bench; survivor 14, listed). The model
tests pass (``make test``, 150 tests).

5. Sign-off
===========

Both grades' whole sign-off ran with ``--record -j 8`` on the build,
one after the other, and rewrote their rows of ``runs/signoff.csv``.

=====================================  ==============================  ==============================
Figure                                 Grade 1 (signoff-13)            Grade 2 (signoff-12)
=====================================  ==============================  ==============================
Verdict                                SIGNOFF PASS, 29 checks         SIGNOFF PASS, 29 checks
Worst setup (SS)                       +57.0 ps, the same path as      +17.0 ps, an egress port
                                       grade 2's; register to          register to its port
                                       register +57.7 ps               (out_data[234]); register to
                                                                       register +17.7 ps
Worst hold (FF)                        +12.9 ps, the same path         +12.9 ps (shift, the Gray
                                                                       write pointer to the
                                                                       scheduler's synchronizer)
Power, workload at grade 1's periods   136.47 mW (goal at most 180)    136.47 mW (no goal)
Static drop, VDD and VSS               1.86 %, 2.00 %                  1.86 %, 2.00 %
Faults, goals                          12 of 12, 3 of 3                1 of 1, 2 of 2
Mutants, control (with extra bench)    29 of 30, 20 of 20              29 of 30, 20 of 20
Synthesized cells (record)             80,470                          80,470
Wall time                              64 min 22 s                     61 min 20 s
=====================================  ==============================  ==============================

The power estimate at grade 2's clocks (``scripts/power_breakdown.py`` on
signoff-12's folder) is 142.74 mW: 94.14 mW of internal and switching
power outside the ring domain, scaled by 1.0667.

6. Not done or open
===================

* The utilization at the floorplan misses the check's band (section 3).
* No run stops in_clk with a request standing through a ring reset; that
  such a request is not counted after it rests on the RTL's registers.
* The response times of the interface, section 5, were derived from the
  RTL's registers and were not measured in simulation.
* The scan-enable margin and the gate pairs' spread move from layout to
  layout with the buffer trees; their causes were not analysed.
