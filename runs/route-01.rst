..
   ----------------------------------------------------------------------
   route-01.rst
   First clock tree, route and final views
   ----------------------------------------------------------------------

==============================================
Run route-01: clock tree, routing, final views
==============================================

1. Run
======

The placed database of place-02 (older netlist, 85,522 synthesized cells)
was taken through the new back-end stages of ``flow/flow.mk`` on 8
threads: ``cts`` (``flow/clock_tree.tcl``, then ``flow/cts.tcl``),
``grt``, ``route``, ``final`` (``flow/final.tcl`` and the GDS merge) and
``handoff`` (``flow/handoff.tcl``, one session for each corner and mode).
Every stage saves its database, and make restarts from the stage whose
inputs changed. The placed database was given to make as old (``-o
.../3_place.odb``), because the constraints are newer than it and would
otherwise rebuild every stage from the netlist.

The runtime of each stage is given in the table below.

==========================  ==========  ==========================================
Stage                       Wall time   Output
==========================  ==========  ==========================================
Clock tree and repair       1 min 52 s  ``4_cts.odb``, ``4_cts.sdc``
Global route and repair     2 min 51 s  ``5_1_grt.odb``, ``route.guide``
Detailed route, antennas    2 min 7 s   ``5_2_route.odb``
Filler and decap cells      3 s         ``5_route.odb``
Final database, SPEF, GDS   54 s        ``build/layout/final/euanthe_xbar.{def,v,gds}``
Hand-off views              1 min 3 s   LEF, Liberty and SPEF per corner, SDC per mode
==========================  ==========  ==========================================

2. Clock tree
=============

Each fast tree is built from its controller's clock mux, ``ring_clk``
from its port with every map-row gate output listed, and ``in_clk``,
``out_clk`` and ``scan_clk`` from their ports to the controllers. The
buffers are LVT (BUFx4 to BUFx16f), the skew limit is 30 ps, the slew aim
50 ps at the slow corner, and the trunk nets carry a rule of double width
and spacing. The SRAM clock pins are taken off the trees before the build.
Afterwards each pin gets a BUFx16f of its own beside it, fed from the net
two stages above the nearest leaf buffer of its tree. The constraints are
then read again with ``clock_tree_built`` set, and setup and hold are
repaired at both corners with the HB delay cells allowed.

Four faults were found on the way, each by the latency report of the
tree step and then by the clock report (``scripts/clock_report.tcl``):

- Placement had left both controllers on the south edge beside the
  scan_clk pin. The in_clk tree then needed seven levels and 255 ps behind
  the mux, and 111 ps more from the west port to the controller. The tree
  script now moves each controller to the median of its registers before
  the build: 189 to 195 ps behind the mux, and 72 ps (in_clk) and 85 ps
  (out_clk) from the port.
- SRAM pins hung on a leaf net, or on the net above it, with the buffer
  far from the macro, were clocked 100 to 300 ps late (one rclk pin at
  587 ps against registers at 287 ps). A BUFx4 of its own still took
  71 ps to drive the 25 fF pin. A BUFx16f beside the pin, two stages up,
  now leads the launching registers.
- The flow constraints read only the common file, so the pointer and
  flush crossings between in_clk and out_clk were timed as synchronous
  paths (the -112 ps of place-02 and -230 ps after the tree were such
  paths), and the ports had no budgets. ``flow/flow.sdc`` now reads the
  functional constraints and frees the test inputs again. Repair after
  the tree then reached +9.3 ps of setup slack, where it had stopped at
  -224 to -250 ps on those crossings.
- With a hold margin of 20 ps, repair added 11,580 hold cells, of which
  10,404 sat on scan links between neighbouring flops and 285 at SRAM
  inputs. ``HOLD_SLACK_MARGIN`` is now 5 ps, which left 2,522 at the tree
  step and 2,394 at global route.

The table below gives the clock report after the tree (placement
parasitics, func mode) and on the final DEF with the extracted SPEF.

==========  ======  ===========  ===========  ============  ============
Mode        Corner  in_clk skew  in_clk max   out_clk skew  out_clk max
==========  ======  ===========  ===========  ============  ============
After tree  slow    35.0         273.7        46.5          288.7
After tree  fast    20.1         152.3        26.3          160.8
func        slow    88.4         397.4        76.2          439.3
func        fast    62.9         238.3        55.6          268.4
capture     slow    88.4         397.4        76.2          439.3
capture     fast    62.9         238.3        55.6          268.4
==========  ======  ===========  ===========  ============  ============

All figures are in ps, and the maximum latency is the insertion from the
clock port, the controller included.

In shift, scan_clk reaches 11,180 sinks through both controllers with
106.8 ps of skew and 426.8 ps of insertion at the slow corner (73.8 and
262.0 ps fast). ring_clk spreads over 255.2 ps (slow), against no limit.
The SRAM write clocks lead their launching registers by at least 8.7 ps
at the slow corner, but trail one by up to 7.5 ps at the fast corner, so
the planned lead of about 20 ps is not reached. The report fails on skew
and insertion in every mode at the slow corner::

    func slow in_clk: skew 88.38848899999999 ps over 60 ps
    func slow in_clk: insertion 397.430481 ps over 380 ps
    func slow out_clk: skew 76.194122 ps over 60 ps
    func slow out_clk: insertion 439.341461 ps over 380 ps
    shift slow scan_clk: insertion 426.827118 ps over 380 ps
    clock report: FAIL

The routed trees are 120 to 150 ps slower than their estimate. The router
could not keep the double-width rule on 53,884 um of clock wire near pins
and wrote it at the least width, and the clock layers of this database
are the floorplan's M4 to M7, not M5 to M7 as planned.

3. Routing
==========

Global routing did not converge to zero. After 50 extra rounds 3,916
tracks overflowed on 2,905 gcell edges, and 4,428 after the repairs of
the stage, against 77 for the placed design in place-02::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              659567        297511           45.11%             4 /  0 / 1436
    M4              763473        466210           61.06%             3 /  0 / 1165
    M6              686410        395345           57.60%             1 /  0 / 1250
    Total          4637288       2571234           55.45%             8 /  8 / 3916

The tightest gcell lies over SRAM column 1 at (68.4, 19.4) um, and
23.2 % of the die asks for more than detailed routing can fill.

Every edge still had free tracks (the overflow is against the capacity
less the reserve), so detailed routing was run once to measure it, with
the overflow gate of the route target raised to 5,000 tracks on the
command line. 1,832 of the 2,047 crowded gcells in the router's report
lie in the SRAM block, and nearly a fifth of the nets through them belong
to the ring's map-row clock trees. The tree builder pads each row to the
latency of the ring root, with five to eight buffers a row.

Detailed routing stopped after 5 rounds with 1,580 violations, because
the count no longer fell. 1,406 of them lie on the east edge of SRAM
column 1 (x = 71.0 um), where the pins meet the macro's M4 supply rails,
and 1,258 touch VDD or VSS. The last report by layer was::

    Viol/Layer          M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      0      0    215      0      0      0      2      0      0
    Cut Short            0      0      0      0      0      0      0      0      1      0
    Cut Spacing          0      0      4      0     67      0     19      0     26      0
    eolKeepOut           2      0      0    213      0     26      0     42      0      2
    EOL                  0      0      0    427      0     11      0     15      0      1
    Metal Spacing        0      0      0    422      0      5      0      8      0      1
    Open                 0      0      0      0      0      0      0      4      0      1
    Short                3      4      0      2      0      0      0     54      0      3

Column 3 has the same MY orientation and nearly no violations, so the pins
of column 1 are likely off the M3 and M5 tracks. The kit has no antenna
rules, and the antenna check found 0 violations. Extraction found 116
connection faults from the shorts and was run with those kept.

The picture ``doc/layout_routed.png`` (``flow/picture.py`` on the final
DEF) shows the final cells by unit. It draws cells and no wires, and the
filler cells show grey.

The table below compares the global route of place-02 with this run.

==========================  ===============  ===============
Figure                      place-02         route-01
==========================  ===============  ===============
Cells, no taps or fillers   -                96,055
Clock buffers               0                2,097
Overflow, first routes      61,421           96,326
Overflow, after 50 rounds   77               3,916
Global wire length (um)     1,540,715        1,658,836
Detailed wire length (um)   -                1,393,868
Vias                        -                1,486,402
DRC violations              -                1,580
Design area (um2)           19,172.2         20,304
==========================  ===============  ===============

4. Timing
=========

Timing was read from the final DEF and SPEF with each mode's constraints,
one corner per session. The table gives the worst slack in ps of each
fast clock's own paths, ports included.

=======  ======  ===============  ===============  ===============  ===============
Mode     Corner  in_clk setup     out_clk setup    in_clk hold      out_clk hold
=======  ======  ===============  ===============  ===============  ===============
func     slow    -6.1             -82.6            27.6             33.1
func     fast    245.0            170.1            0.8              11.4
capture  slow    -6.1             -82.6            27.6             33.1
capture  fast    245.0            170.1            0.8              11.4
shift    slow    141.2            222.2            61.7             183.5
shift    fast    360.8            431.6            24.9             91.6
=======  ======  ===============  ===============  ===============  ===============

ring_clk misses hold by 5.6 ps at the fast corner, and scan_clk in shift
by 86.0 ps (slow) and 60.2 ps (fast). The flow's own final report, with
both corners loaded, gave -82.6 ps of setup, -88.7 ps of total and
-5.6 ps of hold.

Over all paths the worst setup slack is -601.0 ps (func, slow). These
paths run from the ring's map rows into the fast domains: the mode files
name the rows ``u_ring.u_*_maps.g_map*``, as in the new RTL, and this
older netlist names them ``u_ring.g_map*``, so their held-data bound
matches nothing. The flow itself read the bound from the placed
database's constraints.

5. Sign-off
===========

The sign-off command was run on the final DEF and GDS with ``--only
slack,electrical,clocks,placement,macros,grid,routing,antenna`` on 8
jobs, into ``build/signoff_backend``. Its configuration needed no change,
since its files already point at ``build/layout/final``. The verdict of
each group is given in the table below. The groups took from 70 s
(placement) to 41 min (routing), and the clocks group was still running
its slow-corner sessions after 44 min.

===========  =======  ===================================================
Group        Verdict  Items
===========  =======  ===================================================
placement    PASS     4 of 4
grid         PASS     7 of 7
macros       PASS     7 of 7
antenna      N/A      the kit has no antenna rules
electrical   FAIL     10 of 19, slew over 0.32 ns at 112 pins (SS)
slack        FAIL     48 of 63
clocks       open     not finished when this record was written
routing      FAIL     4 of 30, rule markers at the column 1 pin edge
===========  =======  ===================================================

The worst slack failures are these::

    fail setup/func/SS: -0.57874 ns (at least 0), u_ring.g_map[111].row_value[28]$_DFF_P_/QN
      to u_ingress.partial_row[3][1][28]$_DFF_P_/D; 1152 of 40595 endpoints miss, by 349.9 ns in all
    fail hold/func/FF: -0.049687 ns (at least 0), u_ring.g_map[165].row_value[4]$_DFF_P_/QN
      to u_scheduler.partial_row[1][0][4]$_DFF_P_/D; 538 of 40263 endpoints miss, by 12.1 ns in all
    fail hold/shift/FF: -0.052224 ns (at least 0), scan_in[15] to u_egress.select_e2[22]$_DFF_P_/SI;
      711 of 40433 endpoints miss, by 12.47 ns in all
    fail slew/func/SS: 112 pins over; worst _105565_/C 0.6336 ns (at most 0.32)

The setup and func hold misses are the map-row paths of section 4, whose
bound the mode files give under the new names. The shift hold misses run
from the scan inputs, which the flow constraints leave without budgets,
so hold repair never saw them. The slew misses were not traced.

6. Not done
===========

- Sign-off's clocks group had not finished when this record was written,
  so its verdict is not recorded here.
- The clock report fails on skew and insertion in func, capture and shift
  at the slow corner, and in_clk skew at the fast corner (62.9 ps).
- Global routing left 4,428 tracks of overflow, and detailed routing
  1,580 violations, most at the pins of SRAM column 1. The column needs
  its x position snapped so that its pins fall on track like column 3.
- The run used the older netlist, on which the held-data bounds of the
  mode files match no register. The pipelined netlist of place-03 has not
  been taken through these stages.
- The clock layers are the floorplan's M4 to M7. The setting of M5 to M7
  has to be made at the floorplan (``MIN_CLK_ROUTING_LAYER``) or in the
  global-route hook, and was not rerun.
- The SRAM clock lead is below the planned 20 ps, so hold at the SRAM
  inputs rests on delay cells alone.
- No separate decap insertion was run. The fill step places the kit's
  DECAP cells in every free site.
- Both SPEF files come from the kit's single extraction model. The
  Liberty views were written with ideal input drive, and none of them was
  checked against flat timing.
- The shift-mode hold misses on scan_clk and the -5,024 ps hold slack
  reported over all shift paths were not traced. The scan inputs need
  budgets in the flow constraints, so that hold repair covers them.
- The 112 slew misses that sign-off found at the slow corner were not
  traced.
- The last edits to ``flow/config.mk`` and ``flow/clock_tree.tcl`` after
  this run changed comments and removed an unused clock-layer setting,
  so make will rebuild from the clock tree on its next call.
