..
   ----------------------------------------------------------------------
   route-04.rst
   Carry netlist to GDS, outline frozen
   ----------------------------------------------------------------------

===================================================
Runs route-04 to route-07: carry netlist to GDS
===================================================

1. Runs
=======

The carry registers of review finding S4 (commit 0fb3e33) changed the
scheduler and the bank pairs after RTL freeze. The new netlist was taken
through the flow five times, each time on 8 threads from a clean build
folder with ``make synth place groute cts grt route final handoff``
(about 10 to 12 minutes a run). Each run changed what the one before it
showed to be wrong. Route-04 ran commit 0fb3e33, place-05 the same with
the frozen outline of commit 9cc6ab1 and a shift hold margin of 10 ps,
route-05 the sources of commit f869a86 without commit 64ff2aa, route-06
commit f869a86, and route-07 commit 59df4c4. The table below gives the figures of the flow's own
timing, at the slow corner for setup and the fast corner for hold.

========  =============================  ========  =========  ========  ==========  ======
Run       Change                         Placed    Global     Overflow  Router      Final
                                         WNS out   route WNS  after     violations  setup,
                                         (ps)      in, out    tree                  hold
========  =============================  ========  =========  ========  ==========  ======
route-04  carry RTL, outline derived     -31.5     -21.0,     51 (1)    3,643       none
          from the netlist                         -83.4
place-05  outline frozen, shift hold     -18.0     -2.0,      172       not run     none
          margin 10 ps                             -42.4
route-05  soft blockages in the strips,  -49.4     +8.0,      74        0           +5.9,
          SLVT trees, SRAM clocks one              -134.9                           +8.0
          stage lower
route-06  three-frame test decoded       -42.2     -4.5,      74        0           +14.0,
          (commit 64ff2aa)                         -76.8                            +0.8
route-07  hold margins 10 ps (func) and  -42.2     -4.5,      48        0           +22.5,
          20 ps (shift), commit 59df4c4            -76.8                            +5.9
========  =============================  ========  =========  ========  ==========  ======

(1) Overflow of the global route before the tree; the stage after the
tree was not reached.

2. Outline
==========

The first run let ``flow/floorplan.py`` derive the outline from the new
netlist, as it had up to RTL freeze. The 873 new cells grew the die to
209.952 x 175.770 um, over the locked die area of 36,375 um2, and moved
the SRAM block 0.162 um east. Detailed routing then stopped with 3,643
violations on M4, at x = 84.3 and 101.0 um, the pin edges of columns 2
and 3::

    1697 Metal Spacing, 582 Lef58EolKeepOut, 532 Short,
    528 Lef58SpacingEndOfLine, 196 Corner Spacing, 117 Cut Spacing

The script now keeps the core at the frozen 204.228 x 170.100 um and
places the block and bands inside it. The block returned to
x = 59.616 um, where route-03 routed clean, and the carry netlist fills
the outline to 56.64 % (56.78 % after the decoding of route-06), inside
the floorplan check's band of 55 to 57 %.

3. Strips beside the SRAM block
===============================

In place-05 the global route after the tree overflowed by 172 tracks,
over the limit of 100, so detailed routing was not started. The
congestion report put 130 of them on horizontal edges of the strip under
the SRAM block between x = 100 and 130 um, where the placer had put
about 480 cells of the ring's egress maps. The wires between the bands
cross the block on M2 and M4 only in the strips south and north of it,
because the macros close those layers. A partial blockage of a third of
the strips stopped detailed placement (DPL-0033), since taps and row end
caps stand there. Soft blockages, which keep global placement out, cut
the overflow after the tree to 74 tracks, and detailed routing ended
with no violation.

4. Clock trees
==============

The clock report, now timed with the extracted parasitics (run
clock-01), showed that the trees of route-03 missed the insertion limit
of 380 ps at the slow corner on all three trees and the 60 ps skew limit
on in_clk, because the SRAM clock pins led their registers by up to
100 ps. Route-05 built the trees of SLVT buffers and fed each SRAM clock
buffer from the net above the nearest leaf buffer, one stage lower than
before. The table below gives the slow-corner figures in ps.

==========  =================  =================
Clock       route-03 skew,     route-06 skew,
            insertion          insertion
==========  =================  =================
in_clk      85.8, 392.5        38.7, 301.3
out_clk     58.0, 433.9        15.7, 321.8
scan_clk    97.1, 418.3        48.6, 327.5
==========  =================  =================

The SLVT share of the placed netlist is 7.3 %.

5. Placed out_clk slack
=======================

The worst placed path of route-05 ran from the scheduler's sample count
through two full adders of the three-frame test to a read enable, at
-49.4 ps::

    u_scheduler.converter_samples[3][1] -> FAx1 -> FAx1 -> OA332x1
      -> u_scheduler.bank_ren[6]/D          -49.4 ps (placed)

A count is at most 8, so the test of x + k > 8 became a decode of the
count for each residue (commit 64ff2aa). In route-06 no scheduler path is
among the 12 worst placed out_clk endpoints. The worst placed paths are
now the slot muxes, from a transport register through its fanout of 32
slot muxes to an egress port register, at -42.2 ps. The router's repair
recovers them: the same paths end at +22.5 ps after routing in route-07.

6. Hold margins
===============

Route-06 met setup and routed clean, but sign-off's slack check on its
views (``signoff run --only slack,electrical``) read the worst shift hold
at -5.3 ps at the fast corner, on a scan link into
``g_bank[0].u_bank.bank_rdata[3]``, and the worst func hold at +4.5 ps::

    shift/FF  min  -5.3 ps  g_bank[0].u_bank.bank_rdata[3]$_DFF_P_/SI
    func/FF   min  +4.5 ps  u_ring.u_out_maps.g_map[10].row_value[11]$_DFF_P_/SI

The flow left 5 ps (func) and 10 ps (shift) of hold to its repairs.
Route-07 raised them to 10 and 20 ps. The shift stage then inserted
6,224 hold cells in place of 788, the design area rose from 20,810 to
21,137 um2, and setup at the slow corner rose from +14.0 to +22.5 ps.

7. Whole sign-off
=================

Commit 522c559 was built from an empty build folder with ``make synth
place groute cts grt route final handoff`` on 8 threads (12 min 30 s),
and the build reproduced route-07 file for file (the same final DEF).
The whole sign-off then ran on it with ``signoff run
signoff/euanthe_xbar.toml --record -j 8`` and took 125 minutes. It
wrote ``runs/signoff.csv`` and ended in ``SIGNOFF FAIL``::

    PASS  crossings    12 of 12 items passed, 891 s
    PASS  lvs          7 of 7 items passed, 1291 s
    PASS  equiv        6 of 6 items passed, 1490 s
    PASS  bench        18 of 18 items passed, 1705 s
    PASS  slack        63 of 63 items passed, 2618 s
    PASS  coverage     3 of 3 items passed, 2916 s
    PASS  gatesim      24 of 24 items passed, 4200 s
    PASS  ir           2 of 2 items passed, 4251 s
    PASS  drc          3 of 3 items passed, 4540 s
    PASS  mutants      2 of 2 items passed, 4679 s
          note: survivor 14 (all): rtl/frame_scheduler.sv:582: bit 1 of a
          constant inverted in 'read_sample[c]', in the logic of u_scheduler.bank_ren
    FAIL  rtl          5 of 6 items passed, 5476 s
          fail registers: 1280 of 20522 registers' next states differ from the
          RTL: g_bank[0].u_bank.bank_rdata[100], ...
    PASS  clocks       30 of 30 items passed, 7034 s
    PASS  sdc          32 of 32 items passed, 7038 s
    ERROR faults       7 of 8 items passed, 435 s
          error slow_clock_leaf: the command fails without the fault
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL euanthe_xbar (not signed off): 27 passed; failed: rtl, faults;
          not applicable: frozen, antenna, rebuilt, levels, record

Lock, placement, design, size, grid, structure, macros, electrical,
parasitics, corners, power, routing, constrained, exceptions and goals
passed as well. The gate-level check passed the bench's new capture run
on both netlists, which closes the capture row of route-03. The worst
slack of each mode and corner is given in the table below in ps.

=========  ===============  ===============  ===============
Mode       SS setup, hold   TT setup, hold   FF setup, hold
=========  ===============  ===============  ===============
func       +29.2, +38.6     +150.5, +26.4    +201.4, +10.1
shift      +166.5, +38.6    +315.8, +26.0    +385.5, +1.3
capture    +29.2, +38.6     +150.5, +26.4    +201.4, +10.1
=========  ===============  ===============  ===============

The worst hold, +1.3 ps in shift at FF, is again the thinnest margin,
now on the link from ``scan_in[11]`` to the first flop of chain 11, a
register of the ring's egress maps on ring_clk, whose input budget
counts from the mean arrival of scan_clk. The higher margins of route-07
moved the route-03 path and the shift scan link of route-06 (-5.3 ps)
clear, but not this port path. The static drop at the workload's
activity was 1.68 % on VDD and 1.91 % on VSS, against 3 %, at 240.1 mW
in all (typical corner). The bench coverage was 565 of 568 lines and 174
of 175 branches, and 29 of 30 mutants and 20 of 20 control mutants were
caught.

Two checks failed, and neither is a fault of the block's function.

* rtl: the check's reader turns ``carry_word`` of ``bank_pair``, an
  unpacked array of ``logic [63:16]``, into a memory and names its bits
  0 to 47, while synthesis keeps the declared 16 to 63. Its bits 48 to 63
  are then found only in the netlist, the others are paired with
  different bits, and the read-data lanes that they feed differ too
  (768 differing, 512 unmatched, 314 undecided registers downstream).
  The equivalence check of the same run proves the synthesized and the
  final netlist equal to the RTL. The item is listed with a reason that
  starts with 'tool:', with the equivalence checker's proof of the
  final netlist standing in. A zero-based declaration avoids the
  misreading and comes with the next change of the netlist, which needs
  a new layout and a new whole run.
* faults: the entry ``slow_clock_leaf`` was written before the clock
  report read the extracted parasitics, so its copy of the build lacked
  the SPEF files, which are over 1 MB, and the clock report failed on
  the clean copy too. The entry now names them in its needs.

8. Checks run again
===================

After the faults entry and the pending list were changed (commits
d20026f and 1998e92), the two checks ran alone on the same build with
``signoff run signoff/euanthe_xbar.toml --only rtl,faults -j 4`` in 40
minutes::

    OPEN  rtl          5 of 6 items passed, 1886 s
          fail registers: 1024 of 20796 registers' next states differ from
          the RTL: g_bank[0].u_bank.bank_rdata[100], ...
          note: 256 registers of the final netlist have no partner:
          g_bank[0].u_bank.carry_word[0][48], ...
    PASS  faults       8 of 8 items passed, 483 s

All eight planted faults were caught, and the rtl item is now listed.
The counts differ from those of the whole run (1,280 of 20,522
registers), for a cause that was not traced. Both runs name the carry
words and the read-data lanes behind them, and both find the netlist's
carry bits 48 to 63 without a partner. No whole run has been made since, so
the verdict of record stays the ``SIGNOFF FAIL`` of section 7.
