..
   ----------------------------------------------------------------------
   place-03.rst
   Pipelined netlist placed, map banks by their readers
   ----------------------------------------------------------------------

=====================================================
Run place-03: pipelined netlist and map bank regions
=====================================================

1. Run
======

The RTL with the two-step map-row selects and the map storage split into
two banks (``u_ring.u_in_maps`` read by the ingress crossbar,
``u_ring.u_out_maps`` read by the frame scheduler) was synthesized with
the project's synthesis target on 4 threads. Each bank keeps its
hierarchy, so its rows, clock gates and read-back tree share its prefix.
The synthesis figures are given in the table below.

========================  ============
Figure                    Value
========================  ============
Cells                     82,560
Registers                 19,552
Area (um2)                16,808.1
Worst slack (ps)          -64.3
Cells of each bank        16,746
Area of each bank (um2)   2,009
========================  ============

The netlist was placed and routed globally with the committed flow
(``make groute``) on 4 threads. ``flow/floorplan.py`` derived a die of
207.630 x 173.610 um at 55.88 % utilization, with the SRAM block from x
63.180 to 129.020 um. All trials were judged at global route, at the slow
corner with ideal clocks, and every trial used the same outline.

The flow's constraint file changed while the run was going on. It now
reads the functional mode with its case analysis lifted, so that the port
budgets and the bounds on the in_clk and out_clk crossings apply in the
layout. A first pass with the common file alone gave -112.4 ps on in_clk,
all of it on the synchronizer first stages of the flush handshake and the
Gray pointers, which were then timed against 2 ps between the edges of
the 666 ps and 640 ps clocks. That pass is listed at the foot of the
trial table. Every other figure below comes from the new constraints.

2. Cause
========

Placement without regions already put each bank on the side of its
reader. The IN_MAP bank stood in the southwest of the ingress band (x 4
to 32 um), and the OUT_MAP bank along the south edge of the egress band.
About a fifth of the OUT_MAP bank ran west under the SRAM block, in the
strip below the macros, and a tenth reached the ingress band.

Global routing overflowed by 18,417 tracks, all of it over SRAM column 4
and at the east mouth of channel B, where the tightest gcell was rated at
159 % of what detailed routing can fill::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              673923        317940           47.18%             7 /  0 / 4829
    M4              778725        467555           60.04%             6 /  0 / 4400
    M6              696614        404539           58.07%             3 /  0 / 5618
    Total          4716824       2500913           53.02%            16 /  8 / 18417
    Tightest area (120.8, 99.2) (123.1, 101.5) um: 159% of what detailed routing can fill;
    29.4% of the die is above 100%.

The placed netlist has 3,824 nets across a line through column 4, against
the 1,450 that the architecture needs (the specification, section
"Floorplan"). Each anonymous cell was given the unit of most of its named
neighbours, which puts 2,099 of those nets inside the egress crossbar,
649 inside the OUT_MAP bank and 296 inside the scheduler. Half of the
egress crossbar's named cells stand in the SRAM block, because its
transport registers follow the read data of the banks and its output
registers follow the east pins. The map banks are a small part of the
crossing.

3. Trials
=========

Four kinds of region were tried, each from the floorplan onwards. The
fence hook put every cell of a bank into a box sized for a density of 0.5
(0.55 where only one bank was fenced). The IN_MAP box stood in the middle
of the ingress band (x 17.4 to 47.9 um, y 20.8 to 152.6 um), and the
OUT_MAP box in the south of the egress band (x 131.0 to 183.0 um, from
the core's south edge to y 79.7 um).

- Exclusive fences for both banks: 27 % of the ingress crossbar was pushed
  out of its band into the SRAM channels, and the placed out_clk slack fell
  to -189.8 ps. Part of the scheduler's select logic stayed west of column
  4, away from the fenced OUT_MAP bank, so that 931 row nets crossed the
  column and 4,397 nets crossed it in all.
- A suggested region (guide) for both banks: the router held both member
  and other cells as for a fence, and the result was close to the fenced
  one.
- Placement clusters, one for each bank, with no box: each bank was drawn
  into a compact heap beside its reader. The placed slack met both
  targets (in_clk 28.8 ps, out_clk -25.1 ps), but 62 % of the die was over
  the router's limit and the overflow was over a million tracks.
- An exclusive fence for the OUT_MAP bank alone, with the IN_MAP bank left
  free: out_clk gained 15 ps at placement and in_clk 13 ps at global
  route, but the overflow rose to 30,007 tracks and out_clk lost 19 ps at
  global route.

4. Fix
======

No region is kept. Every region trial overflowed more than placement
without regions, and none met the out_clk target at global route, so the
placement flow stays as committed. ``flow/picture.py`` now draws every
cell of a map bank, its read-back tree included, in the colour of its
bank, so that the bank's extent shows in the picture.

The overflow and the worst out_clk paths come from the egress crossbar
across column 4 and not from the map banks (section 6).

5. Results
==========

The table below compares placement without regions (the committed flow)
with the trials, at the slow corner with ideal clocks. WNS figures are in
ps, overflow in tracks at the end of global routing.

===============================  ===========  ==========  ==========  ===========  ==========
Figure                           Committed    Fences      Guide       Clusters     OUT_MAP
                                 flow         (both)      (both)      (both)       fence only
===============================  ===========  ==========  ==========  ===========  ==========
WNS in_clk placed                33.8         0.7         16.3        28.8         5.5
WNS out_clk placed               -92.3        -189.8      -373.7      -25.1        -77.8
WNS in_clk global route          11.1         -47.9       -33.2       -184.2       24.6
WNS out_clk global route         -368.1       -289.1      -606.0      -264.0       -386.8
Overflow M2                      4,829        8,152       7,685       303,219      8,933
Overflow M3                      1,630        1,413       1,046       310,286      1,603
Overflow M4                      4,400        7,940       7,513       154,765      9,522
Overflow M5                      1,671        1,200       900         121,325      1,545
Overflow M6                      5,618        7,270       6,799       103,750      7,874
Overflow M7                      269          387         278         79,648       530
Overflow, total                  18,417       26,362      24,221      1,072,993    30,007
Tightest area (%)                159          215         209         503          223
Die above 100 % (%)              29.4         26.1        23.2        62.3         27.9
===============================  ===========  ==========  ==========  ===========  ==========

With the common constraints alone (first pass), the committed flow read
in_clk -112.4 ps and out_clk -136.9 ps at placement, -112.4 ps and
-479.1 ps at global route, with 9,922 tracks of overflow. Both bank fences
gave 19,984 tracks and -129.4 ps and -464.4 ps in that pass.

The target (-33 ps on in_clk and -32 ps on out_clk at placement and at
global route, with overflow near zero) is met by in_clk only. out_clk
misses by 336 ps at global route, and the overflow is far from zero.

6. Worst paths at global route
==============================

The table below lists the worst path of each of the five worst out_clk
registers in the committed flow, with its cause and the change it needs.
Delays are in ps, and distance is between the path's two registers.

================================  =======  ================================  ===========================================
Endpoint (start)                  Slack    Cause                             Change needed
================================  =======  ================================  ===========================================
u_egress.out_data                 -368.1   Wire: 134 um, 442 ps of wire      RTL: a register stage on the lane bus in
(u_egress.transport[1])                    and 191 ps of buffers, behind     the egress band, so that the transport
                                           6 gates of slot mux               registers beside the banks and the slot mux
                                                                             beside the pins are a cycle apart
out_data port                     -267.3   Wire: the output register         Floorplan: out_data registers held beside
(u_egress.out_data)                        stands 150 um from its pin        their east pins (pin order by lane, a
                                           (424 ps of wire)                  region for the output registers)
u_egress.transport[4]             -215.2   Wire and detour: 39 um apart,     Relieve column 4 (above); the path has no
(u_egress.transport[11])                   154 um routed around the          logic
                                           overflow, 4 buffers
u_scheduler.converter_samples[5]  -142.6   Logic depth: 11 gates (364 ps)    RTL: the sample count summed over two
(u_scheduler.row_word[1])                  and a 3.9 times detour            cycles (register the row's partial sum)
u_scheduler.fetch_phase[0]        -101.5   Fanout and wire: 7 gates and a    RTL: a copy of the fetch phase for each
(u_scheduler.fetch_phase[0])               10.9 times detour, the phase      quarter of the OUT_MAP bank
                                           drives the selects over the bank
================================  =======  ================================  ===========================================

Forty out_clk registers miss at global route, and the sixth to tenth are
the same sample-count and row-word paths of the scheduler (-101 to -118
ps). A read path from a bank (``g_bank[2].u_bank.bank_rdata`` to
``u_egress.transport[1]``, 80 um of wire) misses by 101 ps.

in_clk meets at global route. Its five worst paths all end on
``u_ingress.g_converter[c].gathered`` and start on ``u_ingress.ingress_line``
(11.1, 15.8, 16.0, 18.9 and 22.4 ps of slack). They are limited by logic
depth (11 stages behind a buffer with a fanout of 24) and need no change
for the target, but hold no margin for the clock tree.

7. Not done or not checked
==========================

No change of the committed placement meets the out_clk target. The two
RTL changes and the floorplan change of section 6 are not made, and
relieving column 4 (egress transport registers east of the column, or
wider row gaps over it) was not tried. The region trials were run once
each with one seed. Fence sizes other than those given, a bank fence
placed where the clusters put the banks, and a cluster with a density
limit were not tried. No clock tree, detailed routing, hold repair or
sign-off step was run. Hold was read once, with ideal clocks and no
repair (-6.9 ps in the committed flow at global route). The scan chains were
stitched but not simulated.
