===============================
Euanthe-XBAR integration notes
===============================

.. sectnum::

Clocks
======

The router takes four clocks, asynchronous to each other, as the table
below gives. Each fast clock enters its own clock controller, which drives
the whole tree of that domain, so the chip provides only the port clock.

============  ==========  ============================================  ==========================
Clock         Frequency   Source                                        Enters
============  ==========  ============================================  ==========================
``in_clk``    1.5 GHz     receive device clock, 6 GS/s / 4              west edge, middle
``out_clk``   1.5625 GHz  transmit PLL, 25 Gb/s lane payload / 16       east edge, below the
                                                                        keep-out
``ring_clk``  100 MHz     register ring                                 south edge
``scan_clk``  100 MHz     tester, shift only                            south edge
============  ==========  ============================================  ==========================

The insertion delay from each clock port to the registers is at most
380 ps in every mode, controller included.

Resets
======

``in_rst_n``, ``out_rst_n`` and ``ring_rst_n`` are low active, asserted
asynchronously and released inside the router through two flops on the own
clock, so each may be driven from any source. Each may be asserted alone in
mid-traffic. The router flushes the affected converters and restarts them
at the next extended-multiblock marker, as the specification, section 7,
gives. After ``ring_rst_n`` the ring software must write the control
registers again, because they reset to 0. The maps keep their values.

Test modes
==========

The ports ``test_mode`` and ``scan_en`` set the mode, as the table below
gives.

========  =============  ===========  =================================================
Mode      ``test_mode``  ``scan_en``  Use
========  =============  ===========  =================================================
func      0              0            functional
shift     1              1            scan shift on scan_clk, ring domain on ring_clk
capture   1              0            one or two full-rate pulses per fast domain, set
                                      by ``test_pulses``
========  =============  ===========  =================================================

The tester must hold scan_clk low from before each edge of ``scan_en``
until after it. The clock mux switches exactly at those edges, and this
rule keeps both of its inputs low while it switches. ``ring_clk`` must run
during shift. The 16 scan chains are stitched in layout and never mix
clocks.

After scan_en falls, each controller gives its first capture pulse on
the third edge of its fast clock after the fall has passed the first
synchronizer flop, so the tester needs no wait of its own before
capture. Inside the router scan_en reaches the last scan flop of a fast
domain 1.9 ns after the port at SS, and the margin to that first pulse
is still 651 ps on in_clk and 436 ps on out_clk (run scan-enable-01,
runs/scan-enable-01.rst, on the layout of 07820a9). The ring domain
captures on ring_clk without a controller. scan_en reaches its last scan
flop 1.74 ns after the port at SS, so the tester must let scan_en settle
that long, plus the flop's setup, before the ring_clk edge that
captures. No run times this against ring_clk.

Port timing
===========

The port budgets are given in the table below, relative to the clock of
each port at the router's pins.

==================================================  ===========  =============  ===========
Ports                                               Clock        Max            Min
==================================================  ===========  =============  ===========
``in_data``, ``in_valid``, ``in_frame_start``,      in_clk       267 ps input   25 ps input
``in_emb_start``
``out_data``, ``out_valid``, ``out_frame_start``    out_clk      288 ps output  -20 ps
                                                                                output
``ring_in_*``, ``ring_out_*``                       ring_clk     5.0 ns         0
``scan_in``, ``scan_en``, ``scan_out``              scan_clk     5.0 ns         0
==================================================  ===========  =============  ===========

The deframers abut the west edge. Ports are driven and loaded as a
``BUFx2_ASAP7_75t_R`` with 5 fF.

Keep-out
========

The northeast corner is reserved for the transmit PLL. The keep-out is a
fifth of the router's width by a quarter of its height (about 39 x 41 um
at the first outline estimate of 196 x 163 um) and holds no cells, signal
wires or supply straps of the router. The outline is fixed at RTL freeze.

Hand-off views
==============

The Makefile builds the views in the table below.

===========  ===================================================================
View         Contents
===========  ===================================================================
GDS          layout of ``euanthe_xbar``, macros merged
LEF          abstract with pins, the PLL keep-out as an obstruction, M7 supply
             straps as pins
Liberty      timing model of the router at the sign-off corners
Netlist      final Verilog netlist
SPEF         extracted parasitics of the final layout
SDC          one file per mode (``func``, ``shift``, ``capture``) over a common
             file
===========  ===================================================================
