..
   ----------------------------------------------------------------------
   scan-enable-01.rst
   scan_en fall against the first capture pulse
   ----------------------------------------------------------------------

======================================================
Run scan-enable-01: scan_en at the first capture pulse
======================================================

1. Run
======

Every mode's constraints hold scan_en constant, so no sign-off run times
its fall before capture, and the capture simulation has no delays. The
new report (``make check-scan-enable``, ``scripts/scan_enable_report.tcl``)
was run at commit 635d104 on the final views of the routed layout of
07820a9: the DEF and the extracted parasitics were copied from the
reference build of that commit. The DEF carries the final netlist. The
slow (SS) and fast (FF) corners ran in sessions of their own on two
threads and took 39 s together. The two parasitics files of that build
are the same extraction, so the fast corner differs only in its
libraries.

2. Method
=========

The capture constraints are read with the built trees propagated. The
clock arrivals are taken as signed off, with scan_en held low. scan_en
is then released and launched from a virtual clock, and its arrival is
counted from the port, which is driven as every input by a
``BUFx2_ASAP7_75t_R``. The endpoints of scan_en found in each fast domain
were the SE pins of its scan flops, the D pin of the first synchronizer
flop and two pins of the clock mux select, and nothing else.

The fall meets the first synchronizer flop's setup at edge 0 at the
latest, leaves the synchronizer at edge 1 and loads the capture enable
at edge 2. The gate latch opens while the clock is low and passes edge 3
as the first capture pulse. For each scan flop the shortest delay from
the fall at the synchronizer D pin to that edge at the flop is taken as
three periods less the 20 ps setup uncertainty, plus the flop's early
clock arrival, less the synchronizer's late clock arrival, plus the
synchronizer's setup time. The margin is that delay less the late SE
arrival beyond the early synchronizer D arrival, less the SE setup time.
The clock mux select gets the same margin against the gated clock at the
mux, with no setup time. The trunk from the port to
``clkbuf_leaf_0_*`` is shared by the synchronizer and the gate but gets
no common-path credit, and the scan_en trunk shared by the synchronizer
and the SE pins is taken early on one side and late on the other, so
both figures are pessimistic.

3. Results
==========

The report gave the figures below in ps. The worst flop is the one with
the least margin, and its SE arrival can be a little below the latest.

=====================================  ==========  ==========  ==========  ==========
Figure                                 SS in_clk   SS out_clk  FF in_clk   FF out_clk
=====================================  ==========  ==========  ==========  ==========
Scan flops (SE pins)                   5,512       6,128       5,512       6,128
Latest SE arrival                      1,892.9     1,907.2     950.4       945.3
Synchronizer D arrival, early          378.4       242.1       186.0       123.7
Synchronizer clock, late               66.4        92.9        39.7        61.2
Scan flop clock, early                 298.8 to    336.0 to    170.1 to    196.3 to
                                       323.8       364.0       195.2       219.3
Worst flop: clock, early               309.9       353.7       181.4       203.8
Worst flop: SE arrival                 1,892.2     1,907.2     950.4       944.4
Worst flop: SE setup                   77.4        72.0        34.3        32.9
Shortest delay at the worst flop       2,242.0     2,172.8     2,131.1     2,050.1
Margin                                 +650.8      +435.7      +1,332.5    +1,196.5
Clock mux select margin                +1,976.2    +1,749.3    +1,971.5    +1,822.8
=====================================  ==========  ==========  ==========  ==========

The last lines of the report were::

    slow out_clk: worst flop g_bank[0].u_bank.bank_rdata[45]$_DFFE_PP_/SE
    slow out_clk: synchronizer u_out_clock.u_scan_en_sync.meta$_DFF_P_/D
    slow ring_clk: 8664 SE pins, latest arrival 1742.2 ps (no controller, not checked)
    run time 39 s
    scan enable: PASS

Most of the time goes into the scan_en network itself. The worst paths
pass 21 (in_clk) and 22 (out_clk) buffers and inverters placed by the
router's repair, with single stages of up to 107 ps at the slow corner,
while the synchronizers are six and four stages from the port. The
smallest margin, 436 ps on out_clk at the slow corner, leaves the
controller as it is. A fall inside
the first synchronizer flop's setup and hold window (30.5 ps on in_clk,
30.1 ps on out_clk, slow corner) that still resolves low shortens the
delay by at most that window, which the margin covers.

4. Failure on bad input
=======================

The report was run twice on bad input, each time to a folder of its own.
With ``SCAN_ENABLE_MARGIN_PS=500`` it ended as below, with exit code 1
from the report and 2 from make::

    slow out_clk: SE margin 435.7 ps under the limit of 500 ps at g_bank[0].u_bank.bank_rdata[45]$_DFFE_PP_/SE
    scan enable: FAIL

With ``SLOW_SPEF`` naming a file that does not exist it stopped before
any timing session, with the same exit codes::

    missing input build/layout/final/missing_slow.spef
    scan enable: FAIL

The report also ran on the small check design of the project's own
checks (a synthesized netlist with both controllers and no parasitics)
and passed there, with every figure present.

5. Not checked
==============

- The ring domain captures on ring_clk with no controller. Its 8,664 SE
  pins see the fall up to 1,742 ps after the port at the slow corner,
  and no run times this against ring_clk.
- The rise of scan_en before the first shift edge is not timed, since
  the report launches only the fall.
- The report does not run in openroad 26Q2, whose path ends lack the
  target clock arrival and the common-path figure that the report reads,
  so it runs only in the timing shell of ``tools/checks.mk``. One attempt
  stopped after seven minutes on the pin property ``instance``.
- The typical-only SRAM view plays no part, because no SRAM pin is on
  these paths.
