.. ----------------------------------------------------------------------
.. synth-01.rst
.. First synthesis at full size
.. ----------------------------------------------------------------------

===========================
Synthesis 01: first netlist
===========================

The first synthesis took the complete RTL at ``CONVERTERS`` = 8 to a flat
gate netlist at the slow corner (SS, 0.63 V, 100 C), with the
functional-mode constraints and the four mission clocks (in_clk 666 ps,
out_clk 640 ps, ring_clk and scan_clk 10 ns). It decides whether the
planned size stands. It does. The RTL changed within the hour, so the same
build was repeated on the new files (section 4), and that netlist is the
one left in the build folder.

1. Input
========

Nothing was committed yet, so the run is tied to the RTL files as they
stood on 2026-12-21 at 10:02:12 UTC, with the SHA-1 sums below.

========================================  ==========================
SHA-1                                     File
========================================  ==========================
758db74bb895c8057ff4d5fd98517e821e567ab7  rtl/sync_cell.sv
a8a5f5c0d6ab9c4b7a0ec33d791c5265dfce0f39  rtl/gray_sync.sv
43bf5165100ba125439f9e184bbdc3b56ee9220e  rtl/reset_sync.sv
18efb61b6e0b6251c742857253d2733ae78b9ff6  rtl/clock_gate.sv
b763589ec7f1a64080f6039ca4c0b549c64c5360  rtl/clock_mux.sv
4a0d2f5c4112eae8e4c39a882083e2bc0177016f  rtl/clock_controller.sv
d46af056a61157be36b258a1329c4121e20d9f8b  rtl/ring_node.sv
b35718fbce5951cb5bb7b57fcf516bfd26b88bd1  rtl/ingress_xbar.sv
db47b6f07b8b99893c0d63b2322356d95579b531  rtl/bank_ram.sv
3cd6fef6e9573a59aa4967c6a1b7974f5cefb50f  rtl/bank_pair.sv
ceef2263ae9772e44e9dbec88d39a67620fe161c  rtl/frame_scheduler.sv
e3d2f59147eb609317fd63674b6f17a4c4e83249  rtl/egress_xbar.sv
50b686d862475a8622d1d695424683735e160baf  rtl/euanthe_xbar.sv
========================================  ==========================

The netlist came from ``make synth`` with the settings in ``tools/``, on
four threads, in 33 s. The count by unit came from ``make synth-units``.

2. Results
==========

The synthesis log closes with these lines::

    Note: [FLOW-040] 85531 cells, 17516 of them registers, area 16822.4; the clock
      of 640 ps is met with 4 ps to spare, by an estimate of the layout (wires,
      clock tree, buffers at the ports)
    Note: [FLOW-046] the latest path runs from u_ring.conv_in_port[1]$_DFFE_PP_/QN
      to u_ingress.g_converter[0].gathered[0][5]$_DFF_P_/D

The figures of the netlist are given in the table below.

==============================  ============================================
Figure                          Value
==============================  ============================================
Cells                           85,538 (16 of them SRAMs)
Registers                       17,516
Area                            16,829 um2, of which 4,403 um2 SRAM
SLVT share                      6.8 % (5,835 of 85,522 standard cells)
RVT and LVT                     84.4 % and 8.8 %
Setup at the layout estimate    met at 640 ps, 4 ps to spare
Setup at ideal clocks           -55.7 ps worst, -6,139 ps total, before repair
==============================  ============================================

The worst path at ideal clocks runs from the egress reset synchronizer
(``u_out_reset.stage_second``) through the synchronous reset of the 544
egress port registers to ``u_egress.out_data[177]``. That timing takes
wires by fan-out and leaves buffering to the layout. The estimate, which
sizes that fan-out, meets the clock. The latest path of the estimate is a
held configuration bit (``conv_in_port``) into the ingress gather. It runs
under the 640 ps crossing bound of the constraints and meets it.

3. Count by unit
================

The table below sets each unit of the first netlist against the budget of
the specification, section 12.2 (Cells and flops). Cells come from the
build with the units kept apart, which is 3.4 % larger than the flat one
(88,484 cells), because the crossing exceptions name flat paths and match
nothing inside kept modules. Flops come from the flat netlist.

============================  ==========  ==========  ==========  ==========
Unit                          Cells plan  Cells       Flops plan  Flops
                                          measured                measured
============================  ==========  ==========  ==========  ==========
Ingress crossbar                  22,000      21,706       4,300       4,240
Egress crossbar                   24,000      24,311       3,100       2,256
Bank pairs (read data, SRAM)   in egress       2,064   in egress       1,024
Frame scheduler                    8,000      10,306       1,200       1,572
Ring node                         18,000      29,962       8,500       8,408
Controllers, reset, top            1,000         135         400          16
Total                             73,000      88,484      17,500      17,516
============================  ==========  ==========  ==========  ==========

The pointer, flush and enable synchronizers sit inside the ingress, the
scheduler and the ring node, so they count there and not on the controller
row.

In this netlist the ring node is 12,000 cells over its budget. ASAP7 has no
flip-flop with an enable, so each of the 8,192 map bits holds its value
through a multiplexer cell of its own, and the 256-row read-back
multiplexer adds about as many again.

4. Rebuild on the later RTL
===========================

Six RTL files changed after the first run. The rebuild took them as they
stood at 10:53:31 UTC, with these new sums (the other seven files are as in
section 1).

========================================  ==========================
SHA-1                                     File
========================================  ==========================
956c5a35b2bf81a9bb24b5cf0cefc29c81cbf1e0  rtl/clock_gate.sv
971e165947e36206a1081ef9724bbfd69bc262cf  rtl/clock_controller.sv
346856505cb951951c9f174e072d4e1c6b1a56de  rtl/ring_node.sv
c1660d65d1d751f03d4ed66b8abd94f99d836d51  rtl/ingress_xbar.sv
29cb94a21de3526125d6f8e8a0d905fb88269560  rtl/frame_scheduler.sv
c2608db237ac9fdefc7e0e940073ceb24965d032  rtl/euanthe_xbar.sv
========================================  ==========================

The new ring node holds its maps as ``u_ring.g_map[row].row_value``, so the
held-configuration exception lost the map rows::

    Warning: [SDC-002] constraints/euanthe_xbar.sdc:90: get_pins: nothing is
      named u_ring.map_rows*/CLK
    Note: [FLOW-040] 76859 cells, 19552 of them registers, area 16744.1; the
      clock of 666 ps is missed by 158 ps, at in_clk, out_clk by 75 ps

The map rows were then timed against in_clk as if the clocks were related.
The pattern now names ``u_ring.g_map*.row_value*/CLK``, and the rebuild met
the clock again. The table below compares the two netlists.

==============================  ===================  ===================
Figure                          First (10:02)        Rebuild (10:53)
==============================  ===================  ===================
Cells                           85,538               75,457
Registers                       17,516               19,552
Area, SRAM included (um2)       16,829               16,547
SLVT share                      6.8 %                8.4 %
Setup at the layout estimate    met, 4 ps to spare   met, 1 ps to spare
Setup at ideal clocks           -55.7 ps, -6,139 ps  -59.3 ps, -9,349 ps
==============================  ===================  ===================

The worst path of the rebuild at ideal clocks is inside the ingress
(``g_converter[6].frame_count``). The split by unit of the rebuild, from
the build with the units kept apart, is given below. That build has
86,295 cells, 14 % more than the flat one, since nothing is optimised
across the kept borders. So the split shows proportions, and the flat
total is the figure that counts.

============================  ==========  ==========
Unit                          Cells       Flops
                              (kept)      (flat)
============================  ==========  ==========
Ingress crossbar                  25,580       5,512
Egress crossbar                   24,897       2,256
Bank pairs (read data, SRAM)       2,064       1,024
Frame scheduler                   11,922       2,336
Ring node                         21,755       8,408
Controllers, reset, top               77          16
Total                             86,295      19,552
============================  ==========  ==========

5. Fit
======

The rebuild holds 75,457 cells, well inside the 110,000 synthesized cells
that one sign-off run fits on this machine. The plan allows about 12,000
cells for scan, the clock trees and repair (73,000 synthesized to 85,000
placed). With the same allowance the placed design comes to about 87,500
cells, 9 % over the 80,000-cell target and inside the 25 % that keeps
``CONVERTERS`` at 8. The first netlist would have come to about 97,500,
22 % over. Hold buffers on the 16 SRAMs (about 80 input pins each, at
50 ps of hold) take a large part of the allowance, so the placed count is
checked again at the first placement.

6. Not done or not checked
==========================

- The rebuild was proved equal to its RTL (``make equiv``, 8 minutes),
  with the 16 SRAMs compared at their pins. The job lets three things
  off, and the pass line names them: registers are paired by behaviour,
  not one to one; an x of the RTL (the read past the end of ``staged``)
  may match any value; and glitches on clocks and resets are not looked
  for (``control_rule: off``, since there are four clocks)::

      Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
        of mode replace, with registers free (not paired one to one) ...

- The first netlist was not proved. An attempt ended NOT-EQUIVALENT, but
  it had compared that netlist with the later RTL, so it shows nothing.
- The early sign-off run (``--early``) was made on the first netlist
  only, not on the rebuild. It failed its ``sdc`` and ``constrained`` checks on port entries.
  The clock, reset and test_pulses ports have a driver but no port entry
  in the limits, and in shift the ingress and egress ports had no budget.
  The shift constraints now give those ports the scan ports' budgets. With
  the missing port entries added to a scratch copy of the sign-off
  configuration, the same netlist passed ``lock``, ``exceptions``,
  ``constrained`` and ``sdc`` (SIGNOFF PARTIAL). Those entries are not in
  the sign-off configuration yet.
- Synthesis warns that a read of ``staged`` in ``rtl/ingress_xbar.sv`` can
  pass the end of its 11 entries (SV-276), and that ``test_mode`` reaches
  the resets of port and status registers directly (SV-265), which is the
  reset bypass of test mode.
