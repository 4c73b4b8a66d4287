..
   ----------------------------------------------------------------------
   place-01.rst
   First placement of the full netlist
   ----------------------------------------------------------------------

=====================================
Run place-01: first placement
=====================================

1. Run
======

The synthesized netlist (85,522 cells, 17,516 registers, 16 SRAMs) was taken
through the floorplan and placement stages with ``make -f flow/flow.mk place``
on 8 threads, at the slow and fast corners. The outline that
``flow/floorplan.py`` derived from it is given in the table below.

==========================  ==========================================
Item                        Value
==========================  ==========================================
Die                         206.928 x 173.070 um
Core                        202.608 x 168.750 um (aspect 1.20)
Keep-out                    x 165.564 to 206.928, y 129.906 to 173.070
Utilization at floorplan    55.85 % derived, 56.26 % in the DEF
SRAM columns (x)            62.964, 87.524, 95.884, 120.444 um
SRAM rows (y)               10.800, 48.720, 86.640, 124.560 um
Channels A and B            16.20 um each
==========================  ==========================================

The SRAMs of column 1 and 3 are placed MY and those of column 2 and 4 R0, so
that each pair faces its channel. The floorplan check
(``scripts/check_floorplan.py``) passed on the placed DEF with 16 chains
stitched (ring_clk 10, in_clk 4, out_clk 4 chains). Every channel row got a
tap at its ends from the tap step, and the tap check found every row within
30 um of a tap.

2. Cause and fix
================

The first pass reported a setup slack of -928 ps and a total of -6,668 ns.
Its worst paths launched on scan_clk and were captured on in_clk or out_clk
6 ps later::

    Startpoint: u_ingress.phase_next[1][3]$_DFFE_PP_
    Endpoint: u_ingress.g_converter[1].slot_mask[4]$_DFF_P_
    Path Group: in_clk
                                 659961.56   data required time
                                -660666.19   data arrival time
                                  -704.62   slack (VIOLATED)

The flow leaves test_mode and scan_en free, so each controller's mux passes
both its fast clock and scan_clk into one tree, and the timer paired their
edges. Only one of them runs at a time. The fix is a flow constraint file
(``flow/flow.sdc``) that reads the common constraints and puts scan_clk and
the fast clocks in logically exclusive groups. Shift paths (scan_clk to
scan_clk) keep their setup and hold checks.

With that file the worst paths are real ones. The worst in_clk path runs
from the ingress phase counter through the 32-phase map row select into the
slot mask register, 16 cells of which 6 are buffers on high-fanout nets::

    Startpoint: u_ingress.port_frame_start[0]$_DFF_P_
    Endpoint: u_ingress.g_converter[5].slot_mask[1]$_DFF_P_
    Path Group: in_clk
                                   -142.36   slack (VIOLATED)

The worst out_clk path is the same structure in the scheduler::

    Startpoint: u_scheduler.fetch_phase[1][0]$_DFFE_PP_
    Endpoint: u_scheduler.row_word[1][23]$_DFFE_PP_
    Path Group: out_clk
                                   -161.90   slack (VIOLATED)

Both select one row of the ring node's 8,192 map registers, which the placer
spreads over most of the die, so the select nets are long and heavily
loaded. Synthesis had already estimated -55 ps on this structure. The
remaining gap is not closed by placement repair. It needs a pipeline stage
between the phase counter and the row select, or a row fetch one cycle
ahead, in the RTL.

3. Results
==========

The table compares the two passes at the slow corner after detailed
placement (hold at the fast corner, ideal clocks).

=========================  ================  ================
Figure                     Without groups    With flow.sdc
=========================  ================  ================
WNS in_clk (ps)            -704.6            -142.4
WNS out_clk (ps)           -748.4            -161.9
WNS path delay (ps)        -311.3            -47.9
TNS (ps)                   -6,667,640        -34,775
Setup violations           18,906            582
Hold WNS (ps)              -20.6             -4.8
Placed instances           109,740           109,733
Standard cell area (um2)   15,234.5          15,099.8
Utilization (%)            57.7              57.3
=========================  ================  ================

The placed instances include 5,917 tap cells. SLVT cells are 6.0 % of the
placed cells.

Global routing of a scratch copy of the placed database (M2 to M7, stock
layer adjustments) did not converge. The overflow fell from 128,654 tracks on
the first routes to 12,078 after 50 extra iterations, most of it on M6, which
is the only east-west layer over the SRAM columns::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              684304        320110           46.78%             3 /  0 / 2051
    M4              771285        485647           62.97%             3 /  0 / 1834
    M6              530821        367785           69.29%             3 /  0 / 8121
    Total          4365975       2523065           57.79%             9 /  5 / 12078
    Tightest area (62.7, 93.5) (65.0, 95.8) um: 123% of what detailed routing can fill;
    14.3% of the die is above 100%.

The tightest area is the west face of SRAM column 1, where the ingress write
buses meet the macros. The block is not routable as placed. The east-west
capacity across the SRAM block (M6 over the macros, M2 and M4 in the 4.32 um
gaps) has to be raised, for example by wider row gaps or by moving part of
the write data through the channels, before detailed routing is tried.

The picture ``doc/layout_placed.png`` shows the placed block.

4. Not checked
==============

The targets of -33 ps (in_clk) and -32 ps (out_clk) are missed. The port
pins of the west edge gathered near its north end, where the placer put
their registers, and are not yet spread along the edge by order. Placement
repair built the scan_en tree (17,502 SE pins on 1,064 nets behind the port
buffer), and no tree was built by hand. The shift simulation through the
chains in ``build/layout/chains.txt`` was not run. No clock
tree, routing or sign-off step was run.
