..
   ----------------------------------------------------------------------
   grade2-02.rst
   Closing revision 3 at speed grade 2
   ----------------------------------------------------------------------

=================================================================
Runs grade2-02 and grade2-03: closing revision 3 at speed grade 2
=================================================================

1. Runs
=======

Both runs took the grade 2 build of run grade2-01 (*Run grade2-01:
release 2.0's RTL at grade 2*) through the trees, routing, the hold ECO,
the swap to higher threshold voltage and the final views, with
``make synth place final layout-handoff LAYOUT_THREADS=8`` in an empty
build folder, on 2026-12-23. Synthesis and placement are those of
grade2-01: the RTL of revision 3 adds assertions only, which synthesis
drops, and its netlist is byte-identical to release 2.0's at grade 2.

==========  =======  ============================================================
Run         Commit   Change
==========  =======  ============================================================
grade2-02   45371b9  none: release 2.0's flow with grade 2's constraints
grade2-03   6edd39c  each SRAM gate buffer sized at about 2.5 drive units a gate
                     (1.5 before), after run clock-02
==========  =======  ============================================================

The slacks below are the flow's own, at SS with grade 2's constraints
and the extracted parasitics of the routed block, unless a row says
otherwise. The class tables come from ``make final-paths``
(``flow/final_paths.tcl``), which groups the routed block's endpoints
within 40 ps of failing by the classes of grade2-01. The SLVT shares
were counted by ``scripts/vt_share.py`` on DEF files written from each
stage's database (taps, fill and decap left out).

2. Levers
=========

The plan's levers were taken in its order of cost.

1. Threshold voltage. The setup repairs after placement, after the
   trees and at the second global route take SLVT cells where they gain
   slack, and the swap to higher threshold voltage after routing then
   moves back every cell that it can while grade 2's setup and hold
   margins hold. The SLVT share after each round is in section 3.
2. Repair. The setup repairs of the flow ran at grade 2's constraints.
   They size all cells of the block together, the router's default, and
   not only the cells of failing paths; the router offers a setting for
   failing paths only, which was not tried, because the SLVT share stayed
   at or below 13.2 % at every stage against the limit of 25 %.
3. Placement of a stretched unit, the RTL and the floorplan inside the
   core were not needed: no class was left failing after the repairs of
   lever 2 (section 4), and no path class missed by wire alone.

Run grade2-02 met setup and hold at the flow's estimate, but the clock
report (run clock-02, section 5) found out_clk's skew at SS at 61.4 ps,
over the 60 ps limit. The cause and the fix of run grade2-03 are given in
section 5. The SRAM columns, channels, unit regions and trees are as in
release 2.0; only the size of the buffers in front of the SRAM clock
gates changed.

3. Stages
=========

============================================  =============  ============  ==========  ========
Stage (run grade2-03)                         in_clk (ps)    out_clk (ps)  SLVT share  Cells
============================================  =============  ============  ==========  ========
Synthesis (ideal clocks)                      -209.5 (both)                6.1 %       79,431
Placement, after setup repair                 +27.4          -37.9         9.1 %       91,662
Trees, after setup repair (4_cts)             +14.3 (both)                 11.0 %      97,498
Second global route, after repair (5_1_grt)   +9.4 (both)                  13.2 %      99,128
Hold ECO on the routed block                                               13.2 %      99,130
After the swap to higher Vt                   +1.7 (both)                  8.2 %       99,130
Final netlist                                 +15.3          +1.7          8.2 %       99,130
============================================  =============  ============  ==========  ========

The tree step's repair took the worst setup slack from -185.3 ps to
+14.3 ps; the repair at the second global route from -32.3 ps to
+9.4 ps. The swap moved 4,958 cells from SLVT to LVT and 6,608 from LVT
to RVT, and kept 22,868 cells on clock paths as they were. It left the
worst setup slack at +1.7 ps and the shift-mode hold at FF at +1.55 ps
(flow estimate).

4. Paths by class
=================

The table below gives the worst setup slack of each class: before the
trees (grade2-01, ideal clocks, global-route parasitics), and on the
routed block of each run (propagated clocks, extracted parasitics).

====================================  ============  ==========  ==========
Class                                 Before trees  grade2-02   grade2-03
                                      (ps)          (ps)        (ps)
====================================  ============  ==========  ==========
Scheduler readiness and frame start   -114.4        +15.1       +14.3
Egress slot mux                       -88.1         +8.1        +6.3
Ingress gather                        -9.0          +14.9       +15.3
Port paths (worst of both)            -8.9          +15.2       +1.7
SRAM read stage                       +169.4        +115.6      +130.8
SRAM write stage                      +177.2        +125.7      +114.3
Gate enables                          +180.5        +166.6      +102.3
====================================  ============  ==========  ==========

On the routed block of grade2-03, 1,778 endpoints lay within 40 ps of
failing and none failed. The worst path of each class:

- Egress ports (+1.7 ps), ``u_egress.out_data[28]`` to ``out_data[28]``:
  three levels, 72.4 ps of cells and 9.5 ps of wire; the port register,
  an RVT SDFHx1, drives 15.4 fF and takes 182.4 ps to its output. The
  class lost 13.5 ps against grade2-02, where the trees and every repair
  after them came out differently around the larger gate buffers; the
  cause of that loss was not traced further.
- Egress slot mux (+6.3 ps), a transport register to an egress port
  register: eight levels, 345.4 ps of cells, 41.5 ps of wire over
  116.4 um.
- Scheduler readiness (+14.3 ps): twelve levels, 411.3 ps of cells and
  2.3 ps of wire over 26.2 um.
- Ingress gather (+15.3 ps): eight levels, 424.8 ps of cells and 9.8 ps
  of wire over 39.6 um.
- Gate enables (+102.3 ps), ``u_ingress.bank_wen[7]`` to a write gate:
  the gates now lead their enable registers by up to 52.6 ps at SS, where
  grade2-02's led by 37.2 ps.

5. Clock skew and the SRAM gate buffers
=======================================

Run clock-02 ran the clock report at both grades on grade2-02's final
views. It failed at SS in func and capture, at both grades: out_clk's
sinks spanned 314.1 to 375.5 ps, 61.4 ps. Every sink above 340 ps was an
SRAM read clock pin. Grade 2's placement gave out_clk's tree one level
more than release 2.0's, and the flow fed each group of read gates from
the tree's second level through one buffer sized at 1.5 drive units a
gate. One BUFx8 fed five gates spread over three SRAM columns; its input
arrived at 262.2 ps and its output at 318.1 ps, its gates' clock pins at
325.2 to 339.5 ps, the last of the domain's gate pins, and their macro
pins one gate later at 360.5 to 375.5 ps.

Run grade2-03 sizes each buffer at about 2.5 drive units a gate, so that
five gates take a BUFx16f and four a BUFx12f. Run clock-03 (the clock
report at both grades on grade2-03's final views) passed: at SS,
in_clk's skew is 36.7 ps and out_clk's 46.7 ps, insertion at most
356.9 ps, the gates lead their enable registers by at most 52.6 ps
(limit 60 ps), and the gate enables keep 143.3 ps of setup slack at
grade 1 and 102.3 ps at grade 2.

6. Checks of grade2-03
=============================================  =======================================================
Check                                          Result
=============================================  =======================================================
Route check at grade 2 (flow's final timing)   setup +1.7 ps, hold +14.1 ps, 0 router violations: PASS
Route check at grade 1 (flow/final_grade.tcl)  setup +46.4 ps, hold +14.1 ps: PASS (commit 2f2c8c6)
SLVT share, synthesized, placed, final         6.1 %, 9.1 %, 8.2 % (limit 25 %)
Floorplan and pins (make floorplan-check)      PASS: utilization 56.98 % at floorplan, 1,183 of 1,183
                                               pins kept, 16 chains; placement unchanged from
                                               grade2-01
Clock report at both grades (clock-03)         PASS, 46 crossing bounds a grade within their periods
Scan-enable report at both grades              PASS
Hand-off read-back at both grades              PASS
Equivalence of the final netlist to the RTL    EQUIVALENT (make equiv-final)
Early sign-off check at grade 2 on the placed  SIGNOFF PARTIAL with 5 of 5 run checks passed (make
DEF                                            early, 16 min at 4 cores)
Unit tests (make test)                         147 passed
=============================================  =======================================================

=============================================  =============================================
Check                                          Result
=============================================  =============================================
Flow's final timing, grade 2                   setup +1.7 ps, hold +14.1 ps, 0 router
                                               violations (``make route-check``: PASS)
SLVT share, synthesized, placed, final         6.1 %, 9.1 %, 8.2 % (limit 25 %)
Floorplan and pins (``make floorplan-check``)  PASS, placement unchanged from grade2-01
Clock report at both grades (clock-03)         PASS, 21 crossing bounds a grade within their
                                               periods
Scan-enable report at both grades              PASS
Hand-off read-back at both grades              PASS
Equivalence of the final netlist to the RTL    EQUIVALENT (``make equiv-final``)
=============================================  =============================================

Nothing in these runs was signed off. Sign-off's own figures for this
layout come from the whole runs with ``--record``: run signoff-08, grade
2's configuration, gave SIGNOFF PASS with setup +12.8 ps at SS (an egress
port register's select path, ``u_egress.converter_hot_e3[18][0]`` to
``u_egress.out_data[296]``), output setup +17.7 ps, and hold +10.8 ps
at FF in shift (``scan_in[8]`` to the first flop of its chain); grade
1's configuration is given in runs/runs.csv, run signoff-09.
