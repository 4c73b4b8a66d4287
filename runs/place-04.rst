..
   ----------------------------------------------------------------------
   place-04.rst
   Bands by unit area, pins in slot order, port strips
   ----------------------------------------------------------------------

========================================================
Run place-04: band widths, pin order and port registers
========================================================

1. Run
======

The RTL with each map row held complemented was synthesized with the
project's synthesis target on 4 threads. The figures are given in the
table below.

========================  ============
Figure                    Value
========================  ============
Cells                     74,524
Registers                 19,552
Area (um2)                16,455.7
Worst slack (ps)          -26.3
========================  ============

Every layout was placed and routed globally with ``make groute`` on 4
threads and judged at global route, at the slow corner with ideal clocks.
``flow/floorplan.py`` derived the same outline for every trial: a die of
205.632 x 171.990 um, a core of 201.312 x 167.670 um (aspect 1.201), the
keep-out from x 164.484 and y 129.096 um to the northeast corner, and
55.87 % utilization over the core less the keep-out.

2. Cause
========

Synthesis names registers and the two map banks only. Each unnamed cell
was counted with the unit of most of the cells that it drives, or else of
those that drive it. With the SRAM block at 30 % of the core width (x
62.532 um), as committed, the units of each band took the shares of their
band given in the table below.

========  ==============================================  =======  ==========  =======
Band      Units                                           Cells    Area (um2)  Density
========  ==============================================  =======  ==========  =======
Ingress   u_ingress, u_ring.u_in_maps                     31,161   5,859.7     57.9 %
Egress    u_egress, u_scheduler, u_ring.u_out_maps        41,901   7,149.0     65.0 %
Channels  bank read and write registers (g_bank)          1,056    374.6       7.8 %
========  ==============================================  =======  ==========  =======

The complemented map rows took about 350 um2 off the two banks, so the
egress band is less crowded than in place-03, but it still held 7
points more than the ingress band. The placer let the egress crossbar
run over column 4 into channel B and the strip north of the block. In the
committed flow 2,933 nets crossed a line through the middle of column 4,
and global routing overflowed by 11,092 tracks, all of it over column 4.
The output registers ``u_egress.out_data`` stood a median of 64 um and
up to 151 um from their pins, because the pin placer put the pins where
the first placement had left the registers, and the second placement
then moved the registers towards the slot muxes.

3. Fix
======

Three changes are kept, each in the floorplan stage.

- The band widths follow the units' area. The ingress band gets the
  share of the width beside the block that the ingress units have of
  both bands' area, with the keep-out taken out of the egress band, so
  that both bands end at the same density. The derivation is printed by
  ``flow/floorplan.py`` and given in the table below. The SRAM block moves
  3.618 um west, to x 58.914 um. Channels (16.2 um), row gaps (4.32 um),
  orientations and the outline are unchanged.
- The data pins are fixed by the floorplan in slot order along their
  edge, port p in quarter p + 1 from the south. Each port starts with its
  frame start (and on the west edge its marker and valid) and then runs
  through slot 0 to 7, and on the east edge each slot's valid comes ahead
  of its 16 data bits.
- The port registers are fenced into a strip along their own edge. They
  are found after the scan swap by their connections: the flops whose D
  input is an ``in_data``, ``in_frame_start`` or ``in_emb_start`` pin
  (520), and the flops that drive an ``out_data``, ``out_valid`` or
  ``out_frame_start`` pin through one inverter (548). Each strip is as
  wide as its flops need at 50 % density. ``in_valid`` has no register
  of its own and is not fenced.

The derivation of the band widths is given in the table below.

==================================  ==============================
Item                                Value
==================================  ==============================
Core width beside the SRAM block    201.312 - 65.840 = 135.472 um
Free area of both bands             135.472 x 167.670 - 1,588.1 um2
                                    (keep-out in the core)
Ingress band width                  5,859.7 / 13,008.7 of that area
                                    over 167.670 um = 56.754 um
Egress band width                   78.718 um (11,610.5 um2 free)
Density of each band                61.6 %
SRAM block                          x 58.914 to 124.754 um,
                                    y 10.800 to 158.160 um
Ingress port strip                  x 2.160 to 4.428 um (520 flops,
                                    189.7 um2)
Egress port strip                   x 200.286 to 203.472 um, below
                                    the keep-out (548 flops, 199.7 um2)
==================================  ==============================

``flow/picture.py`` now colours unnamed cells with the unit that the
same connectivity rule gives, so that the crossbars and the scheduler
show in full. ``scripts/check_floorplan.py`` checks that ``in_data`` and
``out_data`` pins run in slot order. It passes on the new placement and
fails on the committed one::

    MISS in_data pins out of slot order (260 of 512)
    MISS out_data pins out of slot order (267 of 512)
    FAIL

With both strips, the final congestion report reads::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              649506        246133           37.90%             2 /  0 / 61
    M4              755230        398474           52.76%             2 /  0 / 98
    M6              684231        356542           52.11%             1 /  0 / 69
    Total          4601012       2123906           46.16%             5 /  4 / 276
    Tightest area (122.0, 59.3) (124.3, 61.6) um: 124% of what detailed routing can fill;
    20.1% of the die is above 100%.

4. Results
==========

The table below compares the committed flow with the steps of the fix,
taken one at a time, and with a control that keeps all of the fix but
the SRAM block's old position. WNS and TNS are in ps, overflow in tracks
at the end of global routing, distances in um between a port register
and its pin.

==============================  =========  =========  =========  =========  ==========
Figure                          Committed  Bands and  Egress     Both       Both strips,
                                flow       pin order  strip      strips     block at 30 %
==============================  =========  =========  =========  =========  ==========
WNS in_clk placed               -32.6      5.5        44.2       21.5       22.7
WNS out_clk placed              -82.3      -65.8      -106.5     -132.8     -158.5
WNS in_clk global route         -58.9      30.2       32.2       9.2        7.3
WNS out_clk global route        -543.9     -663.6     -225.1     -200.7     -245.3
TNS global route                -111,195   -118,468   -56,214    -32,682    -31,876
Hold WNS global route           -7.5       -10.0      -7.6       -3.7       -5.6
Overflow M2                     3,399      1,232      744        61         1
Overflow M3                     415        42         3          30         1
Overflow M4                     2,688      1,082      677        98         10
Overflow M5                     464        31         9          15         1
Overflow M6                     4,032      1,129      531        69         15
Overflow M7                     94         17         8          3          3
Overflow, total                 11,092     3,533      1,972      276        31
Tightest area (%)               148        142        132        124        126
Die above 100 % (%)             27.9       24.8       21.0       20.1       23.0
Nets across column 4            2,933      2,820      2,723      2,117      2,457
in_data register, median        9.4        38.4       38.9       6.3        4.6
in_data register, max           21.4       126.7      122.0      48.4       70.6
out_data register, median       64.0       79.5       11.1       13.5       12.3
out_data register, max          150.9      181.4      78.4       70.0       77.8
Placed instances                91,891     91,922     92,505     92,446     92,853
==============================  =========  =========  =========  =========  ==========

The fix is the column "Both strips". Against the committed flow it gains
68 ps on in_clk and 343 ps on out_clk at global route, and the overflow
falls from 11,092 to 276 tracks. The pin order alone pulled both sets of
port registers away from their edge, by a median of 38 and 80 um, and it
is the strips that hold them there. Keeping the block at 30 % gave
less overflow (31 tracks) but 26 ps less out_clk slack at placement and
45 ps less at global route, so the balanced bands are kept.

At the end of the run the committed flow and the fix were placed again
from the same netlist, with the flow files of that time. Both gave the
same figures as before, as the table below shows.

==============================  =============  =============
Figure                          Committed      Fix
                                flow
==============================  =============  =============
WNS in_clk placed               -32.6          21.5
WNS out_clk placed              -82.3          -132.8
WNS in_clk global route         -58.9          9.2
WNS out_clk global route        -543.9         -200.7
Overflow, total                 11,092         276
==============================  =============  =============

``doc/layout_placed.png`` shows the placed fix by unit: ingress crossbar
blue, IN_MAP bank cyan, OUT_MAP bank orange, bank registers green, frame
scheduler yellow, egress crossbar red, the rest of the ring node violet,
other cells grey, SRAMs light grey and the keep-out dark red. The white
marks are the gcell edges over capacity at global route.

5. Worst paths at global route
==============================

The table below lists the worst out_clk paths of the fix, with their
cause and the change each needs. Delays are in ps and distances in um
between the path's two registers.

=================================  ==========================  =======  ====================================  ==================================
Endpoint                           Start                       Slack    Cause                                 Change needed
=================================  ==========================  =======  ====================================  ==================================
u_egress.out_data                  u_egress.select_e3          -200.7   Logic and wire: 9 gates (391 ps) of   RTL: a register stage between the
                                                                        select decode and 64-to-1 slot mux,   slot mux and the output register,
                                                                        and 308 ps of wire. The select        or the slot mux split over two
                                                                        register stands in channel B beside   cycles
                                                                        the transport registers, 129 um from
                                                                        the output register in its strip
u_scheduler.converter_samples[1]   u_scheduler.row_word[1]     -116.3   Logic depth and wire: 12 gates        RTL: the sample count summed over
                                                                        (350 ps), 118 um from the OUT_MAP     two cycles, as in place-03
                                                                        bank to the scheduler
u_scheduler.converter_samples[7]   u_scheduler.row_word[1]     -70.9    The same structure, 183 um apart      As above
u_scheduler.plan_converter[2][4]   u_scheduler.threshold[2]    -68.5    Detour: 37 um apart and 205 um        Scheduler placement: part of it
                                                                        routed, 11 gates                      stands in channel A beside the
                                                                                                              read addresses
u_scheduler.available[5]           u_scheduler.read_sample[5]  -65.9    Detour: 9 um apart and 67 um routed,  As above
                                                                        11 gates and 186 ps of buffers
=================================  ==========================  =======  ====================================  ==================================

No in_clk path and no port path misses at global route in the fix. At
placement the first three rows are also the worst (-132.8, -62.6 and
-46.7 ps), and 31 out_clk register groups miss at global route.

6. Not done or not checked
==========================

The out_clk target at placement (-32 ps) is missed by 101 ps, and the
overflow is 276 tracks, not zero. The remaining misses need the RTL
changes of section 5, which this run does not make. Placement repair
does not resize the select registers, whose SDFHx1 drives 10.5 fF with
a slew of 173 ps, and timing repair was not run on any trial. Each trial
was run once with one seed, and the control with the block at 30 % shows
that overflow alone moves by a factor of nine between close placements.
The egress registers lie in their strip but not at the height of their
own pin (up to 70 um along the edge). A fence for the select registers,
the transport registers or the scheduler was not tried, because the
fence is kept to port registers. No clock tree, detailed routing or
sign-off step was run, and the scan chains were stitched but not
simulated.
