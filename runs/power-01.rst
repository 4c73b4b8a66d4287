..
   ----------------------------------------------------------------------
   power-01.rst
   Power of release 1.1 by unit and cell
   ----------------------------------------------------------------------

===================================================
Run power-01: power of release 1.1 by unit and cell
===================================================

1. Command and inputs
=====================

Run power-01 measured release 1.1, the ECO's routed database of commit
4428ec1 (run record *Release 1.1: the release run*), with the sign-off
power check alone. It ran on 2026-12-23 from 04:15 UTC in a checkout of
commit 4428ec1 whose build folder is that of run release-1.1b, so the
check read the same final DEF (md5 7bb88973...) and views::

    time signoff run signoff/euanthe_xbar_eco1.toml --only power -j 8 --out <run folder>

The command took 14 min 13.6 s of wall time (24 min 55.0 s user), 850 s
of it in the power check. It ended as follows::

    PASS  power        5 of 5 items passed, 850 s
            note: no period was compared at scan_clk: these clocks stand still in
            the workload or start inside the block
            note: activity comes from a run without cell delays, so glitch power
            is left out
            note: the power of fakeregfile_128x64 is only what Liberty and
            power.macro_mw state, if anything, so power and IR drop are estimates
    figures: power_mw=240.69
    SIGNOFF PARTIAL euanthe_xbar_eco1 (not signed off): 1 passed; not run: ...

The check annotated 100 % of 468,437 pins from the workload run
(``test=workload``, 4 samples per cycle per converter), which lasted
4,111.3 ns: 6,172 in_clk cycles at 0.666 ns, 6,423 out_clk cycles at
0.64 ns and 410 ring_clk cycles, with scan_clk stopped. Power is taken at
the typical corner in func mode. All eleven figures, the instance table
and the activity file came out identical to those of release-1.1b's own
sign-off of the ECO.

The breakdown below is the output of ``scripts/power_breakdown.py <run
folder>``, which reads the report, the instance table, the activity
file and the log of the workload run, the final netlist of the run and
the SRAM Liberty of the kit, and fails on any input that it cannot read
or place.

2. Power by group
=================

The figures of the report are given in the table below. The locked
sign-off limits add 2.5 mW to each of the 16 SRAMs. These 40 mW are part
of the total and of the macro group but of none of internal, switching
and leakage power.

==========================  ========  ======
Group                       mW        Share
==========================  ========  ======
Internal                    168.120   69.8 %
Switching                   30.233    12.6 %
Leakage                     2.335     1.0 %
Fixed SRAM power            40.000    16.6 %
Total                       240.687   100 %
Clock                       10.620    4.4 %
Sequential                  29.319    12.2 %
Combinational               25.641    10.7 %
Macro                       175.107   72.8 %
==========================  ========  ======

The 211,490 rows of the instance table add up to 200.687 mW, which with
the fixed 40 mW equals the total within the tolerance of 0.01 mW, and
internal, switching, leakage and macro power agree in the same way::

    ok       instances and fixed macro power: 240.6872 against 240.6872 mW (tolerance 0.01)
    ok       macros and fixed macro power: 175.1069 against 175.1069 mW (tolerance 0.01)
    ok       energy over the workload: 989.5375 against 989.5375 nJ (tolerance 0.01)

3. Power by cell class and unit
===============================

Every instance falls into one class by its name, as the table below
gives. Synthesis flattened the block, so most combinational cells carry a
number and no unit (``_075509_``), and the layout added its cells under
names of its own. Rebuilt logic (``remap*``) is logic that the repair
steps of the layout rebuilt, repair buffers are ``rebuffer*``,
``split*`` (none here) and ``load_slew*``, and port buffers are
``input*`` and ``output*``. A name that fits none of the rules fails the
script.

========================  =======  ========  =========  =======  =======
Class                     Cells    Internal  Switching  Leakage  Total
                                   (mW)      (mW)       (mW)     (mW)
========================  =======  ========  =========  =======  =======
Named cells of the units  26,345   26.438    2.877      0.021    29.336
SRAM macros               16       132.279   0.765      2.062    135.107
Unnamed logic             52,533   2.604     5.289      0.069    7.962
Clock tree buffers        1,719    2.678     6.578      0.117    9.374
SRAM clock buffers        32       0.611     0.611      0.002    1.223
Hold buffers              10,944   0.508     0.796      0.001    1.304
Repair buffers            9,687    2.880     13.045     0.060    15.986
Rebuilt logic             1,000    0.051     0.071      0.002    0.124
Port buffers              1,176    0.070     0.200      0.001    0.271
ECO 1 cells               14       0.000     0.000      0.000    0.000
Fill, tap and end cells   108,024  0.000     0.000      0.000    0.000
All instances             211,490  168.120   30.233     2.335    200.687
========================  =======  ========  =========  =======  =======

The named cells are placed in their unit by the first component of the
name, with ``u_ring.u_in_maps`` and ``u_ring.u_out_maps`` apart as the
map banks. Every other cell of the netlist is given the unit of the named
cells that it drives, directly or through other such cells, which is the
unit of the register whose input cone holds it. A cell that drives more
than one unit counts as several units, and the controllers' clock muxes
count with the controllers. The table below gives the result, without
the fixed SRAM power.

=====================  ======  =======  ======  ======  =======
Unit                   Named   Named    Other   Other   Total
                       cells   (mW)     cells   (mW)    (mW)
=====================  ======  =======  ======  ======  =======
Ingress crossbar       5,520   12.938   22,635  8.442   21.380
Frame scheduler        2,380   4.725    12,565  1.035   5.760
Egress crossbar        2,576   6.703    24,254  16.410  23.113
Map banks              12,749  0.053    7,831   0.168   0.221
Ring node              216     0.026    581     0.011   0.037
Bank pairs             2,895   139.964  6,214   4.183   144.146
Clock controllers      13      0.026    36      0.104   0.130
Reset synchronizers    12      0.009    3       0.000   0.009
Output ports           0       0.000    1,265   0.225   0.225
Several units          0       0.000    1,721   5.667   5.667
All instances          26,361  164.443  77,105  36.244  200.687
=====================  ======  =======  ======  ======  =======

The 108,024 fill, tap and end cells draw no power and are left out of the
table. The bank pairs hold the 16 SRAMs (135.107 mW) and 1,856 registers
(4.857 mW). Of the egress crossbar's 16.410 mW outside its named cells,
13.530 mW are repair buffers, the largest share of any class of standard
cells. Nearly all of them lie in the input cones of the egress port
registers, on the long nets from the slot muxes that placement repair
buffers (the specification, section 12.3). In the ingress crossbar the
5,512 registers take 12.938 mW, and its own tree leaves 3.621 mW. The
map banks are clocked at 10 ns behind their row clock gates and draw
0.221 mW for 8,192 registers.

4. SRAM clock pins
==================

The kit's Liberty of ``fakeregfile_128x64`` gives each of wclk and rclk
one internal power group without a condition, 1.345 for the rising and
1.345 for the falling edge at both slew points, in its units of 1 pF and
1 V. Every edge of either clock therefore costs 1.345 pJ, whether the port
is enabled or not, which is the value used here.

The activity file holds ports and pins, and the 32 SRAM clock pins are in
it under the macro's pin names, every wclk at the in_clk rate and every
rclk at the out_clk rate, for example::

    set "::so::activity(g_bank\[0\].u_bank.u_bank0.u_ram.wclk)" {3.00294e+09 0.49999}
    set "::so::activity(g_bank\[0\].u_bank.u_bank0.u_ram.rclk)" {3.1248e+09 0.499968}
    set "::so::activity(g_bank\[0\].u_bank.u_bank0.u_ram.wen_in)" {9.93846e+08 0.330951}

Edges are the toggle rate times the workload, 12,346 on wclk and 12,847
on rclk. The SRAM writes on a rising wclk edge with ``wen_in`` high, and
the enable is registered, so the writes are the duty of ``wen_in`` times
the wclk cycles (0.330951 x 6,173 = 2,043), and the reads likewise from
``ren_in`` and rclk. Half the enable's toggles over the workload gives the
number of its pulses, which is the same count within the rounding of the
file (32,464 against 32,463 writes, 32,412 against 32,410 reads), so every
access is a single-cycle pulse. The table below gives each macro. Clock
power is 4.039 mW on wclk and 4.203 mW on rclk in every macro.

=================  ======  ======  ======  ==========  ==========
Macro              Writes  Reads   Reads   Free clock  Gated clock
                                   less    (mW)        (mW)
                                   writes
=================  ======  ======  ======  ==========  ==========
g_bank[0] bank 0   2,043   2,041   -2      8.242       2.672
g_bank[0] bank 1   2,043   2,041   -2      8.242       2.672
g_bank[1] bank 0   2,019   2,014   -5      8.242       2.639
g_bank[1] bank 1   2,019   2,014   -5      8.242       2.639
g_bank[2] bank 0   1,995   1,995   0       8.242       2.611
g_bank[2] bank 1   1,995   1,995   0       8.242       2.611
g_bank[3] bank 0   2,059   2,053   -6      8.242       2.690
g_bank[3] bank 1   2,059   2,053   -6      8.242       2.690
g_bank[4] bank 0   2,043   2,041   -2      8.242       2.672
g_bank[4] bank 1   2,043   2,041   -2      8.242       2.672
g_bank[5] bank 0   2,019   2,014   -5      8.242       2.639
g_bank[5] bank 1   2,019   2,014   -5      8.242       2.639
g_bank[6] bank 0   1,995   1,995   0       8.242       2.611
g_bank[6] bank 1   1,995   1,995   0       8.242       2.611
g_bank[7] bank 0   2,059   2,053   -6      8.242       2.690
g_bank[7] bank 1   2,059   2,053   -6      8.242       2.690
All 16             32,463  32,410  -53     131.869     42.446
=================  ======  ======  ======  ==========  ==========

The free clock column is the clock power of release 1.1. The gated
column is the clock power with two wclk edges for each write and two rclk
edges for each read (section 7). The SRAMs' own instance power is
135.107 mW, and the 3.238 mW beyond their clocks are their leakage
(2.062 mW, 128.9 uW each by the Liberty), their output switching and the
energy of their other input pins. Each SRAM is written in 32.9 % of the
in_clk cycles and read in 31.5 % of the out_clk cycles of this workload.

The log of the workload run counts the samples that left each
converter, for example::

    converter 0: 16328 delivered, 1 restarts
    converter 3: 16424 delivered, 1 restarts

For every converter the reads of its two SRAMs come to exactly a quarter
of its delivered samples (4,082 reads for converter 0, 4,106 for
converter 3), so every read carried a word that left the block, and no
word was read twice. Reads fall short of writes by 0 to 6 per SRAM (53
in all), the words written and not delivered within the run.

5. Clock tree
=============

The table below gives the clock cells by the root of their tree. Each
tree buffer is followed up to the first net that no tree buffer drives.
The fast trees start at the controllers' clock muxes, which synthesis
built as two OA222x2 cells without names of their own (``_093412_`` for
``u_in_clock`` and ``_093411_`` for ``u_out_clock``). They are found as
the drivers of the tree roots that are fed by a controller's clock gate.
The SRAM clock buffers are split by the pin they drive.

========================================  =====  ======
Group                                     Cells  mW
========================================  =====  ======
Tree from the mux of u_in_clock           126    3.913
Tree from the mux of u_out_clock          170    5.194
Tree from the in_clk port                 2      0.039
Tree from the out_clk port                2      0.056
Tree from the ring_clk port               32     0.064
Tree from the scan_clk port               2      0.000
Trees from the in-map row gates           717    0.056
Trees from the out-map row gates          668    0.052
SRAM wclk buffers                         16     0.644
SRAM rclk buffers                         16     0.579
Clock gates of the controllers            2      0.006
Clock muxes of the controllers            2      0.009
Clock gates of the map rows               256    0.009
All clock cells                           2,011  10.621
========================================  =====  ======

These cells add up to the report's clock group within 0.2 uW. The two
fast trees take 9.107 mW, 86 % of the clock group.

6. Hold buffers and leakage
===========================

Hold repair left 10,944 cells named ``hold*``, all RVT, as the table
below gives. They draw 1.304 mW, 0.119 uW each on average.

=====================  ======  =====
Cell                   Count   mW
=====================  ======  =====
HB1xp67_ASAP7_75t_R    7,958   0.589
BUFx2_ASAP7_75t_R      1,413   0.446
HB2xp67_ASAP7_75t_R    682     0.095
HB3xp67_ASAP7_75t_R    653     0.081
BUFx4_ASAP7_75t_R      204     0.094
HB4xp67_ASAP7_75t_R    34      0.000
All hold buffers       10,944  1.304
=====================  ======  =====

The script also sorts them by the pins of registers, SRAMs and ports
that they drive, directly or through other cells without a unit, as the
table below gives. Two thirds lie on scan links and draw 0.186 mW, while
the 1,734 on SRAM inputs draw 0.859 mW.

============================  ======  =====
Pins driven                   Count   mW
============================  ======  =====
Scan inputs                   7,213   0.186
Other register inputs         1,846   0.251
SRAM inputs                   1,734   0.859
Output ports                  94      0.005
Two of these kinds            57      0.004
All hold buffers              10,944  1.304
============================  ======  =====

Leakage by threshold flavour, from the suffix of the cell name, is given
in the table below. Fill, tap and decap cells leak nothing in this
analysis and are counted apart.

===========  =======  ============  =====  ======
Flavour      Cells    Fill and tap  mW     Share
===========  =======  ============  =====  ======
RVT (_R)     74,939   82,097        0.011  0.5 %
LVT (_L)     16,830   15,109        0.020  0.8 %
SLVT (_SL)   11,681   10,818        0.242  10.4 %
SRAM         16       0             2.062  88.3 %
All          103,466  108,024       2.335  100 %
===========  =======  ============  =====  ======

7. Levers
=========

The levers of revision 2 are weighed below against the 180 mW goal,
each from the figures of sections 2 to 6 on the same workload.

**Lever 1, access-gated SRAM clocks.** With each SRAM clock gated by its
port's enable, wclk has two edges per write and rclk two per read. The
16 SRAMs then see 129,746 edges instead of 403,088, and their clock power
falls from 131.869 mW to 42.446 mW (21.240 mW on wclk, 21.206 mW on
rclk), a saving of 89.423 mW. With nothing else changed the block comes
to 151.264 mW, 28.7 mW (16 %) under 180 mW.

**Lever 2, reads that no slot uses.** No SRAM is read more often than
it is written, and the reads of each bank pair equal its delivered words
exactly (section 4). There is no read to drop on this workload, and the
lever gives 0 mW. With gated clocks a read costs 2.69 pJ, so even 53
reads, the whole gap between writes and reads, would be worth 0.035 mW.
Without lever 1 a dropped read saves none of the clock energy at all.

**Lever 3, clock gates on register groups.** The table below gives the
registers and the clock cells that drive only one unit.

=====================  ======  ======  ======  ======  ======
Unit                   Flops   Flops   Clock   Clock   Total
                               (mW)    cells   (mW)    (mW)
=====================  ======  ======  ======  ======  ======
Ingress crossbar       5,512   12.938  121     3.621   16.559
Frame scheduler        2,380   4.725   11      0.325   5.050
Egress crossbar        2,576   6.703   13      0.376   7.078
Bank pairs             1,856   4.857   32      1.223   6.080
Map banks              8,192   0.041   1,662   0.156   0.197
Ring node              216     0.026   4       0.009   0.035
Controllers, resets    16      0.030   8       0.109   0.139
Several units          0       0.000   160     4.802   4.802
All                    20,748  29.319  2,011   10.621  39.939
=====================  ======  ======  ======  ======  ======

A gate on a register group saves at most the power of its registers and
of the tree leaves below the gate in the cycles when the group loads
nothing. The registers of the fast units and their own leaves, without
the SRAM clock buffers that lever 1 concerns, draw 33.5 mW. Taking the
assumption that a group loads only in the cycles that its SRAM port
works, 32.9 % of them, a gate could save at most 67 % of that, 22.5 mW.
This is a ceiling, because the read-data and transport registers load in
every cycle.

**Lever 4, layout recovery.** Hold buffers draw 1.304 mW in all, and
hold repair that stops at its margin would save part of it. The 852
cells of route-10's hold ECO (the specification, section 12.3), which
repairs shift-mode paths, would be worth about 0.02 mW at the average
power of a hold buffer on a scan link, and 0.10 mW at the average of
all. Leakage at the typical corner is 2.335 mW, 2.062 mW of it in the
SRAMs, which no swap touches. A swap to a higher threshold after routing
could save at most the 0.262 mW of the LVT and SLVT cells. The lever
gives at most 1.57 mW.

The table below sums up the levers.

========================  ==================  ==========  ======
Lever                     Saving              Block       Taken
========================  ==================  ==========  ======
1 Gated SRAM clocks       89.4 mW             151.3 mW    yes
2 Reads no slot uses      0 mW                            no
3 Register clock gates    at most 22.5 mW                 no
4 Layout recovery         at most 1.6 mW      149.7 mW    yes
========================  ==================  ==========  ======

Lever 1 is taken. The layout recovery is taken because the requirements
of revision 2 ask for hold repair to stop at its margin and for a swap to
a higher threshold after routing. Lever 1 alone brings the block to
151.3 mW, 28.7 mW under the 180 mW goal, so levers 2 and 3 are not taken.

8. Not run or not checked
=========================

- The gated figures count two SRAM clock edges per access and change
  nothing else. The 32 clock gates of lever 1 and their enables are not
  counted, at about 2.8 uW each, like the controllers' gates, about
  0.09 mW in all.
- The SRAM has only a typical view, and its power is what its Liberty and
  the locked limits state, so all SRAM figures are estimates, as the
  check's note says. The activity comes from a run without delays, so
  glitch power is left out.
- Only the typical corner, func mode and this workload were measured.
  The busy share of the SRAM ports, and with it the gated clock power,
  differs on other workloads, and at the full rate of the specification
  each port works in one cycle of two.
- The ceiling of lever 3 rests on the stated assumption. The activity of
  the enables of register groups was not measured, and no group was
  gated.
- The swap ceiling counts all LVT and SLVT leakage and ignores what the
  swapped cells would leak as RVT and their timing. The 852 cells of the
  hold ECO cannot be told from the other hold cells by name.
- The placement of a cell in a unit by the cells that it drives is a
  rule of this breakdown, not a figure of the report.
