..
   ----------------------------------------------------------------------
   place-02.rst
   Global route of the placed block and the SRAM crossing
   ----------------------------------------------------------------------

==================================================
Run place-02: global route across the SRAM block
==================================================

1. Run
======

The placed block was taken through global routing with the new target
``make -f flow/flow.mk groute``, which routes ``3_place.odb`` on M2 to M7,
saves ``3_6_groute.odb`` and writes the congestion report
``3_6_groute_congestion.rpt`` beside the placement reports. Its log gives
the setup slack of each clock from placement parasitics and again from the
global routes. Every run used 8 threads, or 4 where two trials ran side by
side. Trials were judged at global route only.

The netlist changed during the run. The first trials used the netlist of
place-01 (85,522 cells). The record below compares the flow of place-01 and
the committed flow on the newer netlist (rows named ``u_ring.g_map[row]``,
each behind its own clock gate), with the same outline (206.172 x
172.530 um die, 55.83 % utilization, keep-out unchanged in shape).

The picture ``doc/layout_placed.png`` (from ``flow/picture.py``) shows the
placed cells by unit: ingress crossbar blue, IN_MAP rows cyan, OUT_MAP rows
orange, bank pairs green, frame scheduler yellow, egress crossbar red, the
rest of the ring node violet, unnamed logic grey, SRAMs light grey and the
keep-out dark red. ``make -f flow/flow.mk build/layout/layout_groute.png``
draws the overflowing gcell edges in white over the same picture.

2. Cause
========

The congestion report and a picture of its overflowing gcell edges put
every overflow over SRAM columns 1, 2 and 3, worst at the west face of
column 1 and at the mouths of the row gaps. Channels A and B and both bands
were clean. Over a column M6 is the only east-west layer, so the overflow
was the east-west demand across the columns::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M4              763473        434109           56.86%             2 /  0 / 548
    M6              527049        343247           65.13%             2 /  0 / 2187
    Total          4310983       2242675           52.02%             6 /  5 / 3276

The router rated the tightest gcell, over column 1 at (68.4, 28.5) um, at
114 % of what detailed routing can fill, and 11.0 % of the die above 100 %.

Counting the nets that cross vertical lines through the block gave 2,200
to 3,100 for each line, against about 1,450 that the architecture needs
(the write buses of channel B, the read lanes of channel A, the read
addresses, pointers and configuration, derived in the specification,
section "Floorplan"). The excess comes from the ring node's map rows and
the logic that reads them. The placer puts all 256 rows west of column 2,
with about a fifth of them in the SRAM block, and part of the ingress
logic follows them into the channels.

The map rows are not split by reader because of the ring's read-back
multiplexer. Its first cells each take rows r, r + 128 and r + 160 of one bit
(r, r + 64 and r + 128 in the older netlist), so that 2,400 of them mix
rows of both halves. Fencing rows 0 to 127 into the
ingress band and rows 128 to 255 beside the scheduler, as the data flow
suggests,
puts those cells in the SRAM block and about 4,000 wires across every
column, which is far over the 2,800 tracks that a column holds.

3. Fix
======

The flow now sets the global-route reserve of M6 and M7 to 10 % in a
PRE_GLOBAL_ROUTE hook (``flow/route_layers.tcl``), and keeps the stock 25 %
on M2 to M5. Over the SRAM columns neither layer carries a cell pin, and
the strap vias already count as blockages. The placer does not read the
hook, so no cell is swollen. Placement and its timing are unchanged.

Every placement change that was tried made routing or timing worse, and
none is committed. The table below lists them. Region fences are exclusive
in the router, so that a fence sized for the map rows also pushes the
ingress or egress logic out of its band, into the channels.

4. Results
==========

The table below compares the flow of place-01 with the committed flow on
the newer netlist (slow corner, ideal clocks).

==============================  ===============  ===============
Figure                          place-01 flow    Committed flow
==============================  ===============  ===============
Overflow, first routes          95,457           61,421
Overflow M2                     393              14
Overflow M3                     69               5
Overflow M4                     548              54
Overflow M5                     49               1
Overflow M6                     2,187            3
Overflow M7                     30               0
Overflow, total                 3,276            77
Tightest area                   114 %            123 %
Die above 100 % fillable        11.0 %           18.8 %
WNS in_clk placed (ps)          -112.4           -112.4
WNS out_clk placed (ps)         -112.7           -112.7
WNS ring_clk placed (ps)        3,886.6          3,886.6
WNS in_clk global route (ps)    -112.6           -112.6
WNS out_clk global route (ps)   -117.9           -121.3
==============================  ===============  ===============

The trials are listed in the table below. Overflow is in tracks at the end
of global routing. Where a trial was stopped early, the extra round it had
reached is given in brackets.

========================================================  =========  ============  ================
Trial                                                     Netlist    Overflow      WNS in / out (ps)
========================================================  =========  ============  ================
place-01 flow                                             older      12,078        -142.4 / -161.9
place-01 placement, M6 and M7 reserve 10 %                older      329           -142.4 / -161.9
Map rows fenced by half, one region per band              older      606,416 (8)   -169.3 / -188.7
All map rows in one fence in the ingress band             older      186,449 (4)   -178.7 / -172.1
Ingress pins by port quarter of the west edge             older      18,727 (17)   -114.3 / -122.4
Same, M6 and M7 reserve 10 %                              older      543           -114.3 / -122.4
Pins, channels fenced for bank registers, density 0.68    older      226,271 (0)   -224.3 / -115.2
Same, IN_MAP rows fenced in the ingress band              older      140,633       -250.5 / -154.3
Map rows split by row address bit 5, channels fenced      older      475,701 (0)   -339.0 / -132.6
Same, channels open, density 0.60                         older      328,178 (0)   -158.1 / -117.7
Density capped at 30 % over channels and strips           older      failed        (legalizing)
Pins by quarter, density 0.66, reserve 10 %               newer      28            -128.7 / -113.0
Same, row gaps of 6.48 um                                 newer      1,010         -112.8 / -112.9
Rows fenced by half, pins, density 0.66, reserve 10 %     newer      239,895 (0)   -173.1 / -244.8
Reserve 10 % alone (committed)                            newer      77            -112.4 / -112.7
========================================================  =========  ============  ================

The 28-track result moved in_clk 16 ps the wrong way on the newer netlist,
so the pins and density were left as in place-01.

5. Not done or not checked
==========================

Global overflow is 77 tracks, not zero, most of it on M4 (54). The
router's own estimate of what detailed routing can fill rose from 11.0 %
to 18.8 % of the die above 100 %, with the tightest spot over column 1, so
the lower reserve moves demand onto M6 that detailed routing may not take.
No detailed routing was run, so this is unchecked. The map rows are not in
the bands of their readers: that needs the read-back multiplexer divided by
half in the RTL, and then region fences for the two halves tried in the
flow. The RTL now holds the two halves as separate units, but no netlist
of it was available during this run. The row gaps stay at 4.32 um, because
6.48 um did not help. Macro offsets against the strap pitch and macro halos
were not tried, and the density caps were not pursued after they failed
legalizing. No clock tree, hold repair or sign-off step was run.
