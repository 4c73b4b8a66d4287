===============================
Euanthe-XBAR integration notes
===============================

.. sectnum::

Clocks
======

The router takes four clocks, asynchronous to each other in func and
capture mode, as the table below gives with the pin positions of
route-10. Each fast clock enters its own clock controller, which drives
the whole tree of that domain, so the chip provides only the port clock.
One netlist and one layout serve two speed grades. Grade 1 runs the
requirements' clocks, and grade 2 the bridge's faster product, with
converters at 6.4 GS/s and transmit lanes at 27.5 Gb/s. The ratio of the
two fast clocks is the same at both grades, so every frame plan, latency
and throughput in cycles is the same.

============  ===========  ===========  ============================================  ================================
Clock         Grade 1      Grade 2      Source                                        Enters
============  ===========  ===========  ============================================  ================================
``in_clk``    1.5 GHz      1.6 GHz      receive device clock, 6 GS/s / 4 at grade 1,  west edge, y = 87.228 um
              (666 ps)     (625 ps)     6.4 GS/s / 4 at grade 2
``out_clk``   1.5625 GHz   1.6667 GHz   transmit PLL, lane payload / 16 (25 Gb/s at   east edge, y = 129.708 um, below
              (640 ps)     (600 ps)     grade 1, 26.667 Gb/s at grade 2)              the keep-out
``ring_clk``  100 MHz      100 MHz      register ring                                 south edge, x = 36.780 um
``scan_clk``  100 MHz      100 MHz      tester, shift only                            south edge, x = 104.268 um
============  ===========  ===========  ============================================  ================================

The port budgets of section 6 are the same in nanoseconds at both
grades, so the block's own share of each port path is 41 ps (ingress) or
40 ps (egress) shorter at grade 2. The crossing bounds of the constraints
follow the period of their clock at each grade, as the table below gives.
Each is a ``set_max_delay`` with ``-ignore_clock_latency`` and no hold
check, derived in the constraints from the grade's period variables
(``constraints/speed_grades.sdc``). The Gray pointers and the flush
handshake are held to the shorter fast period, out_clk's, so that a
pointer's bits stay within one launch period of each other whichever
side launches. The clock report lists every bound of each grade and mode
against its clock's period and fails on any bound over it (the own
checks of run repair-02, on the layout of commit 7d2b26c: 22 bounds in
func, 16 in shift and 23 in capture at each grade, all within their
periods).

=========================================  ==========  ===========  ===========  ==================
Crossing                                   Clock       Grade 1      Grade 2      Modes
                                                       (ps)         (ps)
=========================================  ==========  ===========  ===========  ==================
``in_rst_n`` to its synchronizer           in_clk      666          625          all
``out_rst_n`` to its synchronizer          out_clk     640          600          all
``ring_rst_n`` to its synchronizer         ring_clk    10,000       10,000       all
``ring_rst_n`` to its in_clk synchronizer  in_clk      666          625          all
Test pulse counts, in_clk's controller     in_clk      666          625          all
Test pulse counts, out_clk's controller    out_clk     640          600          all
Ring enables into the ingress              in_clk      666          625          all
Ring enables into the scheduler            out_clk     640          600          all
Held maps to the fast units                ring_clk    10,000       10,000       all
Held lengths, depths and converter ports   in_clk      666          625          all
to the ingress copies
Held lengths, depths and converter ports   out_clk     640          600          all
to the scheduler copies
Held lengths, depths and converter ports   ring_clk    10,000       10,000       all
to registers on scan_clk
Overflow requests into the ring            in_clk      666          625          all
Overflow acknowledges into the ingress     in_clk      666          625          all
Map errors into the ring                   out_clk     640          600          all
Write pointer (Gray) to the scheduler      out_clk     640          600          func, capture
Read pointer (Gray) to the ingress         out_clk     640          600          func, capture
Flush request, need and acknowledge        out_clk     640          600          func, capture
Scan inputs and outputs                    scan_clk    5,000 (half  5,000        func, capture
                                                       a period)
Reset pins bypassing their synchronizers   scan_clk    5,000        5,000        shift, capture
=========================================  ==========  ===========  ===========  ==================

The insertion delay from each clock port to the registers is at most 380
ps in every mode, controller included. In the built block (run
repair-02) it is at most 322.0 ps on in_clk, 363.4 ps on out_clk and
338.4 ps on scan_clk at SS, and 303.4 ps on ring_clk. ``scan_clk`` should be held
low outside shift, because the func and capture constraints stop it at
its port.

Resets
======

``in_rst_n``, ``out_rst_n`` and ``ring_rst_n`` are low active, asserted
asynchronously and released inside the router through two flops on the
clock of its domain, so each may be driven from any source.
``ring_rst_n`` also passes two flops on in_clk, which clear the overflow
requests of the ingress crossbar. In test mode the synchronizers pass
the raw pins. A reset pin must reach each of its synchronizers within
one period of that synchronizer's clock, and no hold is timed on it.

From release 1.1 (ECO 1), ``in_rst_n`` and ``out_rst_n`` also clear the
clock controller of their domain, on edges of its port clock (section
3.1). In release 1.0 the controllers had no reset.

Each reset may be asserted alone in mid-traffic. The router then flushes
the affected converters and restarts each group at the next
extended-multiblock marker that all its ingress ports carry in one cycle,
as the specification, sections 6 and 7, gives. After ``ring_rst_n`` the
ring software must write the control registers again, because they reset
to 0. The maps keep their values.

Resets asserted together, as at power-up, each act as they do alone. A
converter's flush handshake completes only when both fast domains are out
of reset and the converter is active again, so the order in which the
resets are released is free. No sample is taken and every slot is invalid
until then. The testbench asserts all three together at the start of every
run, and each one alone in mid-traffic with an access in the first cycle
after it ends (``test=reset_in``, ``test=reset_out``, ``test=reset_ring``).
No run asserts two of them together in mid-traffic.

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

The 16 scan chains are stitched in layout and never mix clocks. The
table below gives them for the built block (run route-10), in which the
scan shift simulation flushed every chain at its length.

==========  ======  =======================
Clock       Chains  Length (flops)
==========  ======  =======================
in_clk      4       1,378
out_clk     5       1,363 (four), 1,360
ring_clk    7       1,202 (six), 1,196
==========  ======  =======================

The tester must keep to the following rules.

* scan_clk is held low from before each edge of ``scan_en`` until after
  it. The clock mux switches exactly at those edges, and this rule keeps
  both of its inputs low while it switches.
* ``test_mode`` changes only while ``scan_en`` is low.
* ``test_pulses`` is set before ``scan_en`` falls and held through
  capture.
* During shift, ``ring_clk`` has the same edges as ``scan_clk``, because
  the ring chains take their scan inputs on it. The shift constraints
  time every ``scan_in``, ``scan_out`` and ``scan_en`` against
  ``scan_clk`` alone.
* Shift passes through every map and control register, and while
  ``scan_en`` is high every map row's clock gate is open, so every row
  changes on each ``ring_clk`` edge. The configuration is therefore
  written again after a scan test (section 3.1).
* The resets stay released during shift and capture. A domain reset
  asserted in test mode holds its clock controller clear and stops the
  capture pulses of that domain.
* The SRAMs are on no chain, and their contents after a scan test are
  undefined. Each macro clock passes its access gate only in a cycle
  whose write or read enable register holds 1 (revision 2). In shift
  those registers hold the shifted data, so a macro is written at the
  address and with the data that the chains hold in each such cycle, and
  in capture wherever the captured enable is 1. The gates' test enables
  are tied low, so ``scan_en`` opens none of them. Resetting both fast
  domains after the scan test clears the pointers and the enables, which
  empties the FIFOs as at power-up.

Power-up for scan test
----------------------

Before the first shift the tester brings the router up in the order
below, so that both clock controllers start cleared.

1. ``in_clk``, ``out_clk`` and ``ring_clk`` run. ``test_mode``,
   ``scan_en`` and ``scan_clk`` are low, and the three resets are
   asserted.
2. The resets stay asserted for at least 16 cycles of each of the three
   clocks.
3. ``test_mode`` rises while the resets are still asserted.
4. The resets are released.
5. Shift may begin. ``scan_en`` rises, and the first ``scan_clk`` edge
   follows after the settling time of section 3.2.

Every scan test begins with this sequence. The functional outputs are
undefined from then until both fast domains have been reset and the
configuration written again.

Each ``reset_sync`` asserts its output as soon as its pin falls,
because its flops are reset asynchronously, but the controller and the
other registers of a domain are cleared only on an edge of its clock.
A domain therefore needs two cycles, one period for the reset pin to
reach its synchronizer and one clearing edge. The controller's scan_en
synchronizer reads 0 after two edges with scan_en low, within the same
time. The count of 16 is one count for every clock and leaves a wide
margin over two. ring_clk sets the time, 160 ns.

While ``test_mode`` rises with the resets asserted, each ``reset_sync``
switches its output from its flops to its pin, both low, so the
controllers stay clear through the rise and their gates close. Released
in test mode, the reset reaches each controller straight from its pin,
asynchronously to the fast clock. That needs no synchronizer, because
with scan_en low the count and the enable stay 0 whether or not an edge
sees the release. From the rise of ``test_mode`` until the first
scan_en pulse each gate passes nothing.

In release 1.0 the controllers had no reset. A tester that raised
``test_mode`` straight from power-up could see stray pulses on either
fast domain before the first shift. ECO 1 (release 1.1) removes that.
With the sequence above the gates pass nothing from the rise of
``test_mode`` to the first shift.

The project's four-state power-up check runs this sequence with every
register and memory unknown at the start, four times: with ``test_mode``
rising in each of the four phase pairs of ``in_clk`` and ``out_clk``, and
with the resets released together or one at a time in three orders. A
gate output that is high when ``test_mode`` rises (the clock's high
phase, with the gate open in func mode) falls once at that clock's
falling edge and then stays low. The check runs without cell delays.

Scan enable timing
------------------

After scan_en falls, each controller gives its first capture pulse on
the third edge of its fast clock after the fall has passed the first
synchronizer flop, so the tester needs no wait of its own before a fast
capture. Inside the router scan_en reaches the last scan flop of a fast
domain 1.66 ns after the port at SS, and the margin to that first pulse
is still 801.6 ps on in_clk and 719.6 ps on out_clk on release 1.1
(run eco1-own-b; 802.5 and 720.6 ps on release 1.0, run route-10).

The ring domain captures on ring_clk without a controller, and shift
starts on scan_clk and ring_clk, so the tester must let each scan_en
edge settle inside the router before the next rising edge of those
clocks. The tester allows 5.0 ns, half the 10 ns period of both clocks,
from each scan_en edge at the port to that clock edge at its port. This
is the budget that section 4 gives the scan ports. The scan-enable
report (``make check-scan-enable``) gives the settling needed, which is
the latest arrival of the edge at a pin plus that pin's setup time, and
fails when it exceeds the tester's settling time. The fall is taken at
the 8,664 SE pins of the ring_clk domain (8,408 scan flops and 256 row
clock gates), and the rise at the 20,988 SE pins of all three domains
and the four clock mux select pins. The table below gives the figures at
SS, in ps from the scan_en port, on release 1.1's views (run
eco1-own-b, commit f5662cf).

==========================  ===================  ===================
Figure                      Fall, before the     Rise, before the
                            ring_clk capture     first shift edge
                            edge
==========================  ===================  ===================
Latest arrival              1,312.0              1,685.0
Setup at the settling pin   82.8                 58.1
Settling needed             1,394.8              1,743.1
Tester settling time        5,000                5,000
Margin                      +3,605.2             +3,256.9
==========================  ===================  ===================

On release 1.0's views (run scan-enable-02, commit 41b12c9) the settling
needed was 1,401.2 ps for the fall and 1,742.4 ps for the rise.

The settling pins are
``u_ring.u_in_maps.g_map[94].row_value[28]`` for the fall and
``u_ingress.g_converter[7].read_pairs[2]`` for the rise. At FF the
settling needed is 676.5 ps for the fall and 845.1 ps for the rise. The
figures count from port to port and take no credit for the clock's
insertion delay to the flop. The rise's setup times are read against
the fast clocks of capture mode, which reach the flops through the same
trees as scan_clk.

Port timing
===========

The port budgets are given in the table below, relative to the clock of
each port at the router's pins. Each budget counts from the mean clock
arrival at the registers of its clock (section 6.3).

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
``BUFx2_ASAP7_75t_R`` with 5 fF. The resets and ``test_pulses`` are
bounded by one period of the clock that takes them, and ``test_mode`` is
static.

Outline, pins and supplies
==========================

The outline is 208.548 x 174.420 um and is frozen. The northeast corner
is reserved for the transmit PLL. The keep-out runs from (166.860,
130.716) um to that corner (41.688 x 43.704 um, a fifth of the width by a
quarter of the height) and holds no cells, signal wires or supply straps
of the router. The pins lie on three edges, as the table below gives
with the positions of route-10.

=========  =====  ===================================================================
Edge       Layer  Ports
=========  =====  ===================================================================
West       M4     ``in_clk``, ``in_rst_n`` and the ingress ports, from y = 2.316 to
                  172.092 um in slot order, port p in quarter p + 1 of the edge
                  from the south
East       M4     egress ports from y = 2.268 to 128.604 um in slot order,
                  ``out_clk`` at y = 129.708 um and ``out_rst_n``, all below the
                  keep-out
South      M5     ring ports from x = 36.780 to 87.756 um, ``scan_clk`` at
                  x = 104.268 um, test and scan ports from x = 114.732 to
                  189.228 um
North             none
=========  =====  ===================================================================

The supply pins ``VDD`` and ``VSS`` are the block's M7 straps, 19 of each,
0.544 um wide at a pitch of 10.80 um, running north-south from y = 2.151
to 172.269 um. The three of each that cross the keep-out's x range stop
at y = 130.644 um, below it. A top connects to them from M8.

The static drop is limited to 3 % per rail, shared between the block and
the top, because their drops add. Sign-off measures the block's own drop
from its M7 pins with the workload's activity at the typical corner and
2.5 mW added to each SRAM. It is 1.77 % on VDD and 2.13 % on VSS (run
signoff-05, on the layout of route-10), which leaves the top 1.23 % and
0.87 % for its grid down to these pins. The flow, with the default
activity, reads 1.01 % and 1.26 % on the same layout (run route-10), so
the top should not count on the flow figure.

Hand-off views
==============

The views are written from the final layout into ``build/layout/final``.
``make final`` writes the DEF, the netlist and
the merged GDS. ``make handoff`` then writes the rest, and
``make handoff-check`` reads them back (section 7). The figures of this
section come from run route-10, the built block (commit 44758fd).

One netlist and one layout serve both speed grades. Grade 1 runs
``in_clk`` at 666 ps and ``out_clk`` at 640 ps, and grade 2 runs them at
625 ps and 600 ps. Every view but the constraints therefore serves both
grades. The constraints are written once for each grade and mode, and
grade 1 keeps the file names of release 2.0, so a top that reads the
views of release 2.0 needs no change. The table below gives the views and
the grades that each one serves.

===========  ======  ========================================  ===============================================
View         Grade   Files                                     Contents
===========  ======  ========================================  ===============================================
GDS          1, 2    ``euanthe_xbar.gds``                      layout with the cells merged, the 16 SRAMs as
                                                               empty cells
Netlist      1, 2    ``euanthe_xbar.v``                        final Verilog netlist with 103,471 instances,
                                                               without fill, tap and decap cells
DEF          1, 2    ``euanthe_xbar.def``                      final layout with every cell and wire
SPEF         1, 2    ``euanthe_xbar_slow.spef``,               parasitics of the final layout, one file for
                     ``_typical.spef``, ``_fast.spef``         each corner
LEF          1, 2    ``euanthe_xbar.lef``                      abstract with pins, supply straps and
                                                               obstructions
Liberty      1, 2    ``euanthe_xbar_slow.lib``,                timing model of the block in func mode, one
                     ``_typical.lib``, ``_fast.lib``           file for each corner
SDC          1       ``euanthe_xbar_func.sdc``,                constraints of each mode with every value
                     ``_shift.sdc``, ``_capture.sdc``          resolved, at the clocks of grade 1
SDC          2       ``euanthe_xbar_grade2_func.sdc``,         constraints of each mode with every value
                     ``_grade2_shift.sdc``,                    resolved, at the clocks of grade 2
                     ``_grade2_capture.sdc``
===========  ======  ========================================  ===============================================

``make handoff`` runs the router on the final database in one session
for each step, so that no view mixes the libraries of two corners. For
each corner it copies the final extraction under the corner's name,
writes the model (``flow/handoff_model.tcl``) and writes the slack by
clock of each grade and mode (``flow/handoff.tcl``) into
``timing_<corner>_<mode>.txt`` for grade 1 and
``timing_grade2_<corner>_<mode>.txt`` for grade 2. For each grade and
mode it then writes the SDC view with all three corners loaded
(``flow/handoff_views.tcl``), and in grade 1's func session the
abstract. The kit's register file has an abstract and a typical
Liberty view but no layout, so the SRAMs in the GDS hold no shapes. The
kit has one set of extraction rules, so the three SPEF files hold the same
extraction. They are named for the corners so that a top can read one for
each corner.

The rows of each clock in the timing files are the block's slack. In shift
the worst and total rows also hold the clock gating checks at the clock
muxes, which the router times against the stopped fast clocks. At SS
these read -217.0 ps of setup and -5,017.6 ps of hold in route-10. A
separate timing session on the layout of route-07, where they read
-204.2 and -5,031.4 ps, found both at the in_clk mux. The shift
slack of sign-off on the layout of 07820a9 held no such check (run
route-03).

Abstract
--------

The abstract has the outline of the block and no symmetry, so the block
is placed unrotated and the keep-out stays in the northeast corner. Its
1,183 pins lie on the edges of section 5. M1 to M7 are obstructed over the
whole outline, because the block routes signals on M2 to M7 throughout.
The keep-out and the SRAM block, from (59.616, 12.960) um to (125.456,
160.320) um, are therefore obstructed on every one of these layers. A top
can route over the block on M8 and M9 only.

Timing models
-------------

Each model is written by the router in a session with only its corner
loaded, from grade 1's func constraints without the port drivers, so that
a top counts its own driver once. The clock source latency is set to 0, so
it belongs to the top as well. The arcs of a model do not depend on the
clock periods, so the one model of each corner serves both grades, and a
top times it under the clocks of its grade. The corners are given in
the table below.

=========  ===================  ========  ============
Corner     Kit libraries        Supply    Temperature
=========  ===================  ========  ============
slow       SS, RVT, LVT, SLVT   0.63 V    100 C
typical    TT, RVT, LVT, SLVT   0.70 V    25 C
fast       FF, RVT, LVT, SLVT   0.77 V    0 C
=========  ===================  ========  ============

The SRAM has a typical view only. At the slow and fast corners its arcs
are that view with a derate of 10 %, so every entry of the model that rests
on an SRAM path, such as the minimum period where the worst path of a
clock passes an SRAM, is an estimate there.

A model holds setup and hold checks of the ingress and ring inputs,
clock-to-output arcs of the egress and ring outputs, the latency of each
clock tree, and the minimum period and pulse width of each clock.
``scan_clk`` has no arc, because it is held low in func mode, so shift
timing at the ports comes from the shift constraints with the netlist
and SPEF. A model carries no timing exception, so the resets,
``test_pulses`` and ``scan_in`` appear with plain setup checks against
their clocks. Their bounds stand in the SDC views.

The setup and hold tables of a model include the 5 % derates of the
block, but its clock-to-output arcs do not. A top must therefore apply
the same derates on cells and nets, as the block's constraints do. On the
layout of 07820a9 the egress setup slack of the model read 31.6 ps high
at the slow corner without them (run handoff-01).

Constraints
-----------

The SDC of each grade and mode is written by the router from the
project's constraints of that grade with all three corners loaded. Each
view is flat and holds only plain commands with resolved values, so it
needs no procedure, variable or sourced file. The views of the two grades
differ only in the periods of ``in_clk`` and ``out_clk`` and in the
bounds that follow from them. Each port budget counts from the mean clock
arrival at the registers, which the file gives as the arrival at one
register with ``-reference_pin``. That register is the one nearest the
mean at all three corners, as the table below gives for route-10, and it
is the same at both grades.

==================  =========  ==========  ==========================================================
Ports               Clock      Modes       Reference register
==================  =========  ==========  ==========================================================
ingress             in_clk     func,       ``u_ingress.partial_row[3][3][29]``
                               capture
egress              out_clk    func,       ``u_egress.converter_hot_e3[12][3]``
                               capture
ring                ring_clk   all         ``u_ring.u_out_maps.g_map[1].row_value[13]``
scan, ingress and   scan_clk   shift       ``g_bank[4].u_bank.carry_word[1][23]``
egress
==================  =========  ==========  ==========================================================

View read-back
==============

``make handoff-check`` reads the views back in the router's timing shell
(``scripts/handoff_readback.tcl``) and compares the figures with
``scripts/handoff_readback.py``. The model of each corner is placed in a
top of its own, with its abstract, and timed under the port constraints
of the mode's SDC view. The routed netlist is timed with the SPEF of the
same corner under the same constraints. A model has no register clock
pin to count a budget from, so each budget is turned into a delay from
the clock port by the reference register's arrival at that corner, and
the block is timed under both forms. The model and the block must then
agree within 2 ps on setup and hold of every port group. The check also
holds each model to the supply and temperature of its corner and to the
pins of the abstract, each SDC view to resolved values, and the abstract
to the pins and obstructions of section 6.1.

Each grade is read back under the SDC views of that grade, against the
one model and abstract, and gets a separate report (``readback_grade1.txt`` and
``readback_grade2.txt`` in ``build/layout/handoff/readback``). The check
also holds each SDC view to the ``in_clk`` and ``out_clk`` periods of its
grade. The target fails where either grade fails.

The read-back of route-10 passed, and the release run release-1.0
(commit 41b12c9, same final DEF) gave the same figures in every row. The table below gives its slack in func
mode, in ps. "Budget" is the block under the SDC view as written, which
is how sign-off counts. "Block" and "Model" are the routed block and the
model under the delays from the clock port. Capture mode gave the same
figures in every row. No worst path of the table passes an SRAM, so none
of them is an estimate.

=========  ==============  ======  =========  =========  =========  =============
Corner     Ports           Check      Budget      Block      Model  Model - block
=========  ==============  ======  =========  =========  =========  =============
slow       ingress inputs  setup       74.90      74.91      74.80          -0.11
slow       ingress inputs  hold       108.02     108.02     108.06          +0.04
slow       egress outputs  setup       46.65       5.10       4.92          -0.18
slow       egress outputs  hold        88.00      46.44      46.40          -0.04
slow       ring inputs     setup     3801.75    3801.75    3801.67          -0.08
slow       ring inputs     hold        61.89      61.89      61.90          +0.01
slow       ring outputs    setup     4529.51    4519.70    4519.30          -0.40
slow       ring outputs    hold       111.61     101.81     101.81          +0.00
typical    ingress inputs  setup      181.89     181.89     181.84          -0.05
typical    ingress inputs  hold        75.62      75.62      75.64          +0.02
typical    egress outputs  setup      141.82     110.08     109.83          -0.25
typical    egress outputs  hold        54.45      24.69      24.63          -0.06
typical    ring inputs     setup     4133.66    4133.66    4133.63          -0.03
typical    ring inputs     hold        41.57      41.57      41.54          -0.03
typical    ring outputs    setup     4634.06    4627.02    4626.85          -0.17
typical    ring outputs    hold        63.14      56.10      56.02          -0.08
fast       ingress inputs  setup      236.01     236.01     236.01          +0.00
fast       ingress inputs  hold        55.39      55.39      55.39          +0.00
fast       egress outputs  setup      193.54     167.12     166.89          -0.23
fast       egress outputs  hold        34.51      10.81      10.67          -0.14
fast       ring inputs     setup     4313.54    4313.54    4313.57          +0.03
fast       ring inputs     hold        25.89      25.89      25.81          -0.08
fast       ring outputs    setup     4691.17    4685.72    4685.52          -0.20
fast       ring outputs    hold        35.04      29.59      29.43          -0.16
=========  ==============  ======  =========  =========  =========  =============

On the inputs both forms of the constraints give the same slack, to
within 0.01 ps. On the outputs the budget form is higher by the clock
path that the launching register shares with the reference register,
which the timer credits there (24 to 42 ps on the egress ports, 5 to
10 ps on the ring ports). A top that times the model from its own clock
port gets no such credit. With these views its least slack is +4.92 ps
of egress setup at the slow corner and +10.67 ps of egress hold at the
fast corner. The read-back compares the model with the block only.

Shift mode is not in the model. Its SDC view was read and timed on the
block at each corner, and the worst port hold at the fast corner was
+22.47 ps, against -6.16 ps on the layout of 07820a9 (run handoff-01).
The clock report, which times the project's constraints with the
reference register of that corner alone, reads +22.1 ps on the same
layout (run route-10).

Not run
=======

The following was not run or not checked on the built block.

* The SRAM has no layout, so its cells in the GDS are empty, and no slow
  or fast view, so every figure that rests on an SRAM path at those
  corners is an estimate.
* The three SPEF files hold one extraction, and no corner has parasitics
  of its own.
* Shift is not in the Liberty model, whose func constraints hold
  ``scan_clk`` low. Its SDC view is only read and timed on the block.
* The models were read by the router only, not by another timer.
* The read-back figures of section 7 are of grade 1 only.
* The read-back does not open the GDS.
* The port slack of this section is the router's. On the layout of
  07820a9 the router read less port slack than sign-off (run
  handoff-01). Sign-off's own port timing passed in run signoff-05.
* The scan_en settling figures of section 3.2 charge none of the 200 ps
  setup uncertainty of ring_clk and scan_clk, which their margins cover,
  and the rise is not timed in shift mode against scan_clk itself.
* No testbench run asserts two resets together in mid-traffic.
* ``make handoff-check`` runs among the own checks of ``make signoff``,
  not in CI.
