..
   ----------------------------------------------------------------------
   revision-2.rst
   Closure of revision 2 and what each lever gave
   ----------------------------------------------------------------------

=====================================================================
Runs route-11, route-12 and signoff-06: closing revision 2
=====================================================================

1. RTL and bench
================

Revision 2 takes ECO 1's reset of the capture controllers into ``rtl/``
(commit 5f0f0fe) and gates each SRAM clock by its access enable in
``bank_ram`` (commit 94f416a, for run power-01). The bench passed
unchanged on this RTL with the sign-off command's lock, design, bench,
coverage and mutant checks (run bench-04, 2026-12-23), as the table below
gives.

==============================  =============  =======
Figure                          Result         Bar
==============================  =============  =======
Bench items                     18 of 18
RTL lines reached               99.5 %         90 %
RTL branches reached            99.4 %         90 %
Mutants caught                  29 of 30       26
Control mutants caught          20 of 20       14
==============================  =============  =======

The survivor is mutant 14 of the pending list, as before. Mutant 7 of the
draw sits on the clock pin of ``g_bank[3].u_bank.u_bank0.u_rclk_gate``
and was caught by ``test=overflow``. Synthesis gave 78,984 cells, 20,748
of them registers, against 79,046 for the patched RTL of release 1.1.

2. Clock trees
==============

The 32 gates stand between the trees and the macro pins, so the
clock-tree stage now takes the gates' clock pins off the trees for the
build and hangs them on afterwards. The layout flow took about four
minutes from the netlist to the final DEF at 8 threads, so each way of
hanging them was judged on the routed block with the clock report on the
extracted parasitics. The table below gives the four attempts at SS.

=====================================  =======  =======  ===============  ========  =========
Attempt                                in_clk   out_clk  Gate pairs       Gate      Result
                                       skew     skew     (ps)             delay
=====================================  =======  =======  ===============  ========  =========
Gates (RVT) on the net above the       96.1     47.0     -49.3 to +17.5   to 74.1   in_clk skew
nearest leaf buffer                                                                 fails
A buffer per such net, beside its      59.1     35.6     -63.2 to +4.1    to 58.6   pairs fail
gates, fed one net higher (RVT)
Gates fed from their enable            30.9     52.7     -56.1 to +3.4    to 36.5   pass
register's leaf, SLVT gates
As above, buffers sized to 1.5 drive   28.6     42.8     -46.2 to +4.5    to 36.4   pass
units a gate (route-11)
=====================================  =======  =======  ===============  ========  =========

Hung straight on the net above the nearest leaf buffer, the eight wclk
gates of the SRAM columns' far half loaded one in_clk net of 34 leaf
buffers, whose slew at the gates rose to 204 ps. The leaves behind it
and the macro pins came late, and the domain read 96.1 ps of skew. A
buffer of its own for the gates of each such net, fed one net higher in
parallel with the net's driver, cured the slew, but the gates of the
lightly loaded buffers then led their enable registers in the scheduler,
which sit on late leaves, by up to 63.2 ps. Feeding each gate from the
leaf of its own enable register ties the pair to one buffer stage. The
SLVT flavor of the gate cut its delay into the macro pin from up to
74.1 ps to 36.5 ps, and sizing each buffer to its gates (BUFx4 for two
gates to BUFx16f for eleven) closed the rest. Route-11 is the layout of
commit 9215038.

Route-11 failed one own check. The placed SLVT share read 25.2 % of
91,538 cells against the limit of 25 %. The setup repair after placement
had met timing before it started (+0.75 ps), and then sized every cell
together, which swapped 22,288 cells to other thresholds. Commit 71cab41
limits that repair to the cells of failing paths (``-few_cells``), which
changed 52 cells, and route-12 reads 6.0 % placed and 4.3 % final. A first
whole sign-off of route-11 was stopped after three minutes for this.

3. Route-12
===========

Route-12 is the layout of commit 71cab41. Its flow figures are given in
the table below beside those of release 1.1's block (route-10).

=====================================  ===============  ===============
Figure                                 Route-10         Route-12
=====================================  ===============  ===============
Global-route overflow after the tree   46 tracks        48 tracks
Router violations                      0                0
Final setup (flow, slow)               +18.0 ps         +14.5 ps
Final hold (flow, fast)                +16.7 ps         +18.9 ps
Hold cells of the routed hold ECO      852              1
SLVT share placed, final               5.3 %, 11.3 %    6.0 %, 4.3 %
Cells placed, final                    90,675, 103,450  90,537, 97,271
=====================================  ===============  ===============

The routed hold ECO found one shift-mode endpoint under its 8 ps margin,
added one delay cell, and left none under it. The threshold swap then
took 3,655 cells from SLVT and 3,844 more from LVT to RVT (7,832 SLVT,
13,845 LVT and 81,765 RVT before, 4,177, 13,656 and 85,609 after), with
setup at the slow corner held at its margin in the flow, capture and
shift modes. The clock report of route-12 on the hand-off's extracted
views, in ps at SS, is given in the table below.

=====================================  ===============  ===============
Figure                                 Limit            Route-12
=====================================  ===============  ===============
Skew in_clk, out_clk (SRAM pins in)    60               29.6, 21.5
Insertion in_clk, out_clk, scan_clk    380              318.1, 323.8,
                                                        319.1
Gate clock pin after its enable        within 60        -41.7 to -3.9
register
Gated pin slew, typical (SS)           60 at typical    22.8 (31.7)
Gate delay into the macro pin                           at most 35.2
Enable setup slack                     0                at least 126.6
=====================================  ===============  ===============

All own checks passed on route-12: scan shift of the 16 chains, capture
pulses, capture from power-up in four sequences on the RTL, synthesized
and final netlist, the SRAM clock edge check on the three views, the
four-state reset check, the clock report, the scan-enable report (margins
+1,202.1 ps on in_clk and +834.2 ps on out_clk, settling 1,753.6 ps), the
SLVT share, the floorplan check with all 1,183 pins of release 1.1 kept,
the route check, the flow's drop (1.70 % on VDD, 1.99 % on VSS) and the
read-back of the hand-off views (model within 1.19 ps).

The clock report was seen to fail on the gate limits. Run on route-12 in
func mode with a gated-slew limit of 20 ps (``GATED_SLEW_LIMIT_PS=20``),
it failed 29 of the 32 gated pins at typical (20.1 to 22.8 ps), and its
check case fails without its 32 gates (``tests/test_checks.py``).

4. Run signoff-06
=================

Run signoff-06 is the whole sign-off of route-12's build with the record
(``signoff run signoff/euanthe_xbar.toml --record -j 8``, signoff
1.6d), started at 06:22 UTC on 2026-12-23 on a build made again from
commit 71cab41 after a restart of the machine had emptied the build
folder. The new build's final DEF, final netlist and synthesized netlist
were the same files as route-12's (md5 ffa56978..., 456c3d6f... and
2ac0695d...). A first whole run of the same build, started at 05:29 UTC,
was ended by that restart before its last checks and wrote no record.

The run took 92 min 3 s and ended in SIGNOFF FAIL on one check::

    PASS  slack        63 of 63 items passed, 1587 s
    PASS  power        5 of 5 items passed, 1788 s
    PASS  ir           2 of 2 items passed, 2130 s
    PASS  clocks       30 of 30 items passed, 5033 s
    PASS  goals        3 of 3 items passed, 0 s
    ERROR faults       10 of 12 items passed, 452 s
        error cut_straps: the command fails without the fault: [ERROR STA-0340]
        .../base/5_1_grt.sdc can't be opened.
        error slow_clock_leaf: the command fails without the fault: make: ***
        [tools/checks.mk:53: check-clock] Error 1
        note: the project is over 3 GB, so its copies lack 63 built files of
        over 1 MB; a fault's needs = [paths] adds some
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL euanthe_xbar (not signed off)

Every other check passed: lock, placement, size, design, structure,
grid, equiv, crossings, lvs, bench (18 of 18), coverage, macros,
parasitics, electrical, slack (63 of 63), corners, rtl, power, ir,
routing, gatesim (24 of 24), drc, mutants, constrained, exceptions,
clocks (30 of 30), sdc and goals (3 of 3, ``power_mw`` 135.38 against at
most 180). Frozen, antenna, rebuilt and levels were not applicable.

The two errors are in the planted faults' recipe, not in the block: the
clean copy, without the fault, failed. The check copies the project
without its built files of over 1 MB, except those that a fault's
``needs`` names. Revision 2's flow added the routed hold repair's
database (``5_2_2_eco_hold.odb``) between the first route and the
threshold swap, which ``cut_straps`` did not name, so make in the copy
ran the hold repair again, without the global route's SDC. The clock
report now also reads the typical corner's parasitics, which
``slow_clock_leaf`` did not name, so its three typical sessions failed.
Both lists now name those files; with them the faults check alone passed
12 of 12 (run faults-03). The recorded figures do not depend on the
faults check, and runs/signoff.csv holds those of signoff-06.

The sign-off figures of signoff-06 in the table below are from its
report.

======================================  ================  =================
Figure                                  Limit             Signoff-06
======================================  ================  =================
Worst setup, func and capture, SS       at least 0        +17.6 ps
Worst setup, shift, SS                  at least 0        +285.7 ps
Worst hold, shift, FF                   at least 0        +16.6 ps
Worst hold, func and capture, FF        at least 0        +16.7 ps
Static drop, VDD and VSS                at most 3 %       1.87 %, 1.86 %
Power on the workload                   at most 180 mW    135.38 mW
Synthesized cells (record)                                78,968
Placed cells (final)                                      97,271
Lines, branches reached                 90 %              99.47 %, 99.43 %
Mutants, control mutants                the bars          29 of 30, 20 of 20
Gate-level bench items                                    24 of 24
Clock slew, worst                                         37.3 ps
Wire length                                               1,088,386 um
======================================  ================  =================

5. Power by lever, group and unit
=================================

The power check of signoff-06 gave 135.38 mW on the workload, against
240.69 mW for release 1.1 (run power-01), on the same bench run, corner
(typical), mode (func) and activity rules. The breakdown below is the
output of ``scripts/power_breakdown.py`` on signoff-06's run folder, whose
sums agree with the report within 0.01 mW on every group and on the
energy over the workload (556.60 nJ). The script now counts an SRAM's
writes and reads as its enable's duty times its domain's cycles on the
clock port, since a gated pin no longer has an edge in every cycle; on
release 1.1, whose pins had one, the two counts are the same.

=====================  ===========  ===========  =========
Group (mW)             Release 1.1  Revision 2   Change
=====================  ===========  ===========  =========
Internal               168.120      74.150       -93.970
Switching              30.233       19.003       -11.230
Leakage                2.335        2.230        -0.105
Fixed SRAM power       40.000       40.000       0
Total                  240.687      135.383      -105.304
Clock                  10.620       9.786        -0.834
Sequential             29.319       26.935       -2.384
Combinational          25.641       13.566       -12.075
Macro                  175.107      85.097       -90.010
=====================  ===========  ===========  =========

=====================  ===========  ===========  =========
Unit (mW)              Release 1.1  Revision 2   Change
=====================  ===========  ===========  =========
Ingress crossbar       21.380       21.418       +0.038
Frame scheduler        5.760        6.670        +0.910
Egress crossbar        23.113       11.708       -11.405
Map banks              0.221        0.204        -0.017
Ring node              0.037        0.037        0
Bank pairs             144.146      52.868       -91.278
Clock controllers      0.130        0.108        -0.022
Reset synchronizers    0.009        0.010        +0.001
Output ports           0.225        0.262        +0.037
Several units          5.667        2.097        -3.570
All instances          200.687      95.383       -105.304
=====================  ===========  ===========  =========

==========================  ================  ================
Class (cells, mW)           Release 1.1       Revision 2
==========================  ================  ================
Named cells of the units    26,345  29.336    26,423  27.380
SRAM macros                 16  135.107       16  45.097
Unnamed logic               52,533  7.962     53,047  6.711
Clock tree buffers          1,719  9.374      1,639  9.071
SRAM clock or gate buffers  32  1.223         6  0.264
Hold buffers                10,944  1.304     4,876  1.210
Repair buffers              9,687  15.986     9,901  5.289
Rebuilt logic               1,000  0.124      212  0.023
Port buffers                1,176  0.271      1,167  0.339
==========================  ================  ================

What each lever gave:

- Access-gated SRAM clocks (lever 1, taken). The 32 macro clock pins drew
  131.87 mW in release 1.1 and draw 42.45 mW, 129,752 edges against
  403,088, which is the 42.45 mW that run power-01 estimated for two
  edges a write and two a read. Every macro's wclk has exactly two edges
  for each of its writes and its rclk two for each of its reads (4,086
  wclk edges for 2,043 writes on ``g_bank[0]`` bank 0, for example); the
  16 macros wrote 32,463 words and read 32,410 over the workload, as in
  release 1.1. The macros' instance power fell from 135.11 to 45.10 mW.
  The 32 gates and their six buffers draw 0.69 mW, against 1.22 mW for
  release 1.1's 32 SRAM clock buffers.
- Read data that stands still (a result of lever 1). The SRAM model
  turns out a new word at every rclk edge without a read, since no view
  says what the pins hold then (specification, section "SRAM
  clocking"). With free-running rclk, every macro's 64 data outputs
  changed in every out_clk cycle in release 1.1; with the gate they
  change only on a read. The egress crossbar, which carries the read
  data to the slot muxes, fell from 23.11 to 11.71 mW, most of it in the
  repair buffers on the long slot-mux nets (13.53 to 3.13 mW). This part
  of the saving rests on the model's choice for the data after an edge
  without a read; a macro whose outputs hold would have drawn less in
  release 1.1.
- Reads that no slot or carry register uses (lever 2, not taken). Run
  power-01 found the reads of every bank pair equal to the words that
  left it (4,082 reads and 16,328 samples for converter 0), so there is
  no unused read to drop. Revision 2 gives the same counts.
- Clock gates on register groups that hold their value (lever 3, not
  taken). The registers and their clock cells outside the SRAMs draw
  36.72 mW, 26.94 mW of it in the 20,748 flops and 9.79 mW in the clock
  cells. Run power-01 weighs the lever (its section 7), and revision 2
  meets the budget without it.
- Layout recovery. The routed hold repair stopped at its margin with
  one delay cell (852 in release 1.1), and the block holds 4,876 hold
  buffers (10,944), at 1.21 mW (1.30 mW). The threshold swap after it
  moved 7,499 cells to a higher threshold; standard-cell leakage is
  0.168 mW against 0.273 mW, and the macros' 2.062 mW is the same.

Over the workload the block takes 556.60 nJ against 989.54 nJ. Revision
2's 135.38 mW is 44 % below release 1.1's 240.69 mW, under the goal of at
most 180 mW.
