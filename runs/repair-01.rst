..
   ----------------------------------------------------------------------
   repair-01.rst
   Repairs of release 3.0 and their layout
   ----------------------------------------------------------------------

========================================================
Run repair-01: the repairs of release 3.0, laid out once
========================================================

1. Faults and repairs
=====================

Four faults of release 3.0's RTL (commit 8860311) were repaired in commit
9f2573c. Each has a case of its own in the repair bench
(``sim/repair_bench.sv``, ``make check-repairs``), written from the
interface and the specification, and each case fails on release 3.0
(``--rtl-commit 8860311``). The design review, section "Repairs of
release 3.0" (rows F1 to F4), gives the findings.

1. Release depth. The loop from the ingress full check back to itself
   holds 5 in_clk and 6 out_clk registers and two crossings, under 15
   ingress cycles with the crossings' wires and late resolution, where
   the limit of 984 counted a lag of 4 cycles. At D + fs = 984 the FIFO
   overflowed before the first frame had freed a pair, and the group
   restarted for ever. The start threshold is now min(D + fs, 896).
2. One group start. group_ready counted RUN as ready, and each member
   started at a marker of its own port, so after a link dropped out the
   members restarted 704 samples apart and stayed there. A start is now
   one decision for the group, on a cycle in which every member's port
   carries a marker.
3. Held fields under a ring reset. The ring reset cleared the lengths,
   release depths and converter ports on the same edge as the enables,
   which the fast domains see two or three cycles later. The fast domains
   now keep copies that load only while the covering enable is clear or
   the converter inactive, and the fields' paths to the copies are bounded
   by one period of the copies' clock.
4. STATUS after power-up. The overflow toggle, its synchronizer and the
   edge detector had no reset, so with ring_clk started after the ring
   reset the first capture read power-up values as overflows. The toggle
   became a four-phase request with a reset, and only a rising request
   counts.

The first version of repair 3 froze the converter ports on the
converter's own enable. The locked bench then failed three of its twelve
runs (egress_s16, egress_s32 and illegal_map): it moves converters
between egress ports with their enables set and the egress ports
disabled, as the interface allows, and the fast domains kept the old
ports. The copies now load while the converter is inactive, and the
bench passes 18 of 18 items.

The copy of the egress frame length also put the scheduler's resume
select on a timed out_clk path, which had started at a ring_clk register
before. Synthesis then estimated grade 2's 600 ps clock missed by 33 ps
(``egress_line`` and ``frame_length`` to ``ahead_samples``). The select
is now registered from the held length, and the estimate met the clock
with 1 ps to spare (release 3.0: 5 ps).

2. Layout
=========

The block was built once from commit 9f2573c in an empty build folder
with ``make final layout-handoff LAYOUT_THREADS=8`` on 2026-12-24, at
speed grade 2, with release 3.0's floorplan, trees, flow settings and
closure steps. Nothing in the flow changed. The table compares it with
release 3.0's build (run grade2-03).

=======================================  ===============  ===============
Figure                                   Release 3.0      repair-01
=======================================  ===============  ===============
Synthesized cells (registers)            79,447 (20,748)  79,693 (20,912)
Placed cells                             91,662           91,501
Final cells                              99,130           98,591
SLVT share, synthesized, placed, final   6.1, 9.1, 8.2 %  6.3, 7.9, 7.4 %
Utilization at the floorplan             56.98 %          57.30 %
Global-route overflow after the trees    52 tracks        17 tracks
Router violations                        0                0
Final setup slack, grade 2 (flow, SS)    +1.7 ps          +5.3 ps
Final setup slack, grade 1 (flow, SS)    +46.4 ps         +45.3 ps
Final hold slack (flow, FF)              +14.1 ps         +12.9 ps
=======================================  ===============  ===============

The cell counts of release 3.0 are those of grade2-03. The placed and
final counts leave out taps, fill, decap and the SRAMs, as
``scripts/vt_share.py`` counts them.

The utilization at the floorplan is above the floorplan check's band of
55 to 57 % around the starting 56 %. The outline is locked at release
1.1's die, and the repairs add 164 registers and about 87 um2 of
synthesized area (17,293.3 against 17,206.0 um2). The miss is listed in
the pending list as ``floorplan_utilization``, which the floorplan
check reads for this miss alone. The remaining floorplan targets pass
(1,183 of 1,183 pins kept, 16 chains stitched).

3. Checks on the build
======================

=========================================  ==========================================================
Check                                      Result
=========================================  ==========================================================
Locked bench (``--only design,bench``)     18 of 18 items (run bench-r3 of the RTL at 9f2573c)
Repair bench, RTL                          cases 1 to 4 pass at both grades, four-state, and case 4
                                           two-state with 3 seeds (8 seeds also tried)
Repair bench, RTL of release 3.0           every case fails: see below
Repair bench, final netlist                cases 1 to 4 pass, the same runs as on the RTL
Route check, both grades                   0 violations, setup +45.3 and +5.3 ps, hold +12.9 ps
Clock report, both grades (clock-04)       pass; 21, 15 and 22 crossing bounds in func, shift and
                                           capture at each grade, all within their periods
Model tests                                53 of 53
=========================================  ==========================================================

The repair bench on release 3.0's RTL gave, shortened::

    repair case 1 (release depth near the limit, grade 1): FAIL variant a (D 980, fs 4):
      order: 21 jumps in 844 samples ...
    repair case 2 (group out of step after a link drop, grade 1): FAIL aligned after the
      drop: 3440 of 3440 rows out of step ... (converter 1 ahead by 704 samples)
    repair case 3 (ring reset under running ports, grade 1): FAIL frame rows: 4 bad rows in
      4 of 200 resets, first phase 2 shows 0xfe, 0xfb expected
    repair case 4 (STATUS after power-up with ring_clk late, grade 1): FAIL four-state:
      power-up STATUS: STATUS 0x000000xx ...; two-state seed 1: ... 0x000000b3

Case 3 catches the fault in about one reset of twenty to sixty, so it
runs 200 resets. Case 4 drives each reset pin high for the first 100 ps
and then low, because a two-state simulation starts a pin at 0 and an
asynchronous reset held from time 0 would never act there.

4. Not done or open
===================

* The utilization at the floorplan misses the check's band, as section 2
  gives.
* The response times of the interface, section 5, were derived from the
  RTL's registers and were not measured in simulation.
* No link with markers that never coincide was simulated. The group then
  stays in ARM, as the specification, section 6, states from the RTL.
