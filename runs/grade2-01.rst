..
   ----------------------------------------------------------------------
   grade2-01.rst
   Release 2.0's RTL at speed grade 2
   ----------------------------------------------------------------------

============================================
Run grade2-01: release 2.0's RTL at grade 2
============================================

1. Run
======

Release 2.0's RTL was synthesized, placed and globally routed at speed
grade 2 (in_clk 625 ps, out_clk 600 ps) with the flow of release 2.0
unchanged apart from the grade's constraints (commits 8e42286 to
6b179d9): ``make synth place groute grt LAYOUT_THREADS=8`` in an empty
build folder, on 2026-12-23. Synthesis, placement and the first global
route took four minutes, the trees and the second global route eight.
Every slack below is at the slow corner (SS, 5 % derate, 20 ps setup
uncertainty) from the flow's own estimates. The class tables were read
by ``flow/path_classes.tcl`` on the databases 3_6_groute.odb (before the
trees, ideal clocks) and 5_1_grt.odb (after the trees and their repair,
propagated clocks), with each mode's grade 2 constraints and the
global-route parasitics.

2. Stages
=========

The table below gives the worst setup slack of each fast clock at each
stage, against release 2.0's grade 1 figures where they were recorded.

=====================================  ============  ============  ==============  ====================
Stage                                  in_clk (ps)   out_clk (ps)  SLVT share      Cells
=====================================  ============  ============  ==============  ====================
Synthesis (ideal clocks, fan-out       -209.5 (worst of both)      6.1 %           79,447 (grade 1:
wires)                                                                             78,968)
Placement, after setup repair          +27.4         -37.9         9.1 %           91,662
Global route before the trees          -9.0          -114.4        9.1 %
Trees, with repair                     \-            \-            11.2 %          95,597
Global route after the trees, with     +34.2         +13.0         13.4 %          98,913
repair (5_1_grt)
=====================================  ============  ============  ==============  ====================

Synthesis reached a total negative slack of -71,716 ps against -11,092 ps
at grade 1. The SLVT shares were counted on the databases (taps, fill and
decap left out). The global route after the trees left 52 gcell edges over
the adjusted capacity by 52 tracks (route-12 at grade 1: 48), all with free
tracks, within the flow's limit of 100 for detailed routing.

3. Modes
========

The table below gives the worst setup slack of each clock in each sign-off
mode after the trees (5_1_grt.odb, grade 2 constraints of the mode).

=======  ===========  ===========  ===========  ===========
Mode     in_clk (ps)  out_clk      ring_clk     scan_clk
                      (ps)         (ps)         (ps)
=======  ===========  ===========  ===========  ===========
func     +34.2        +13.0        +3,940.8     not timed
capture  +34.2        +13.0        +3,940.8     not timed
shift    +226.7       +226.6       +3,940.8     +4,409.4
=======  ===========  ===========  ===========  ===========

Capture is timed through the clock muxes with test_mode high, and its
slacks equal func's because the controllers' gates pass the same trees.
In shift, one path from the out_clk port to the consensus term of its clock
mux reads -119.4 ps on scan_clk at this estimate. It is a clock pin used
as data before the parasitics of the routed mux are known. Release 2.0's
database gives -224.2 ps for the same path at grade 1, and its sign-off
passed, so the path is not a grade 2 cause.

4. Paths by class
=================

Before the trees, 1,029 endpoints lay within 40 ps of failing. The table
below gives, for each class, the endpoints in that window, how many fail,
and the worst path's logic depth, cell and wire delay and the Manhattan
distance from launch to capture.

=====================  =====  =======  ==========  ========  =====  ========  ========  ========
Class                  Ends   Failing  TNS (ps)    Worst     Depth  Cell      Wire      Distance
                                                   (ps)             (ps)      (ps)      (um)
=====================  =====  =======  ==========  ========  =====  ========  ========  ========
Scheduler readiness    382    63       -1,153.3    -114.4    8      537.3     10.9      4.2
and frame start
Egress slot mux        500    347      -7,642.8    -88.1     9      494.6     48.5      126.0
Ingress gather         74     3        -13.8       -9.0      11     451.4     7.6       15.1
Port paths             73     3        -9.3        -8.9      3      117.1     8.4       \-
=====================  =====  =======  ==========  ========  =====  ========  ========  ========

The classes outside the window had the worst slacks in the table below,
before and after the trees.

====================  =============  ============
Class                 Before trees   After trees
                      (ps)           (ps)
====================  =============  ============
SRAM read stage       +169.4         +117.3
SRAM write stage      +177.2         +120.0
Gate enables          +180.5         +148.5
Ingress ports         +120.7         +39.8
Egress ports          -8.9           +20.0
====================  =============  ============

The worst paths show what each class needs.

- Scheduler readiness (``u_scheduler.read_sample`` to
  ``u_scheduler.available``, 4.2 um). The count runs through two full
  adders (FAx1, 195 ps of the 537) and starts on an RVT scan flop driving
  six loads with a 105 ps slew, then an RVT inverter driving ten. The
  wire is short, so the path needs drive and threshold, not placement.
  The most frequent endpoints were ``bank_raddr`` (80), ``available`` (59)
  and ``read_sample`` (54).
- Egress slot mux (``u_egress.transport`` to ``u_egress.out_data``,
  126 um). A select register drives 15 loads through one BUFx3 (164 ps
  slew, 122 ps), and the mux's first OA222 then takes 110 ps on that slew.
  497 of the 500 endpoints were ``out_data``. The path needs its select
  net split or upsized.
- Ingress gather (``frame_count`` to ``frame_count`` and ``slot_mask`` to
  ``gathered``, 15 um, 11 levels) lost 9 ps and no wire.

5. Result
=========

The tree step's setup repair (cts.tcl) took out_clk from -185.0 ps to
+13.0 ps and the repair at the second global route kept it at +13.9 ps,
with the SLVT share rising from 9.1 % to 13.4 %, within the 25 % limit.
Every class therefore met at the flow's global-route estimate after the
trees, with the threshold and drive levers that the repairs already use,
and no path class was left whose wire alone misses. Detailed routing was
started from this database as run grade2-02. Nothing in this run was
signed off, and the hold figures, the SLVT share of the final netlist and
sign-off's own timing come from the runs after it.
