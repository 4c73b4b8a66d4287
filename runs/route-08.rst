..
   ----------------------------------------------------------------------
   route-08.rst
   Hold ECO, placement repair and root buffers
   ----------------------------------------------------------------------

=====================================================
Runs route-08 to route-10: closing the routed block
=====================================================

1. Runs
=======

The whole sign-off of commit 522c559 (run signoff-04, run record *Runs route-04 to route-07: carry netlist
to GDS*, section 7) left three things to close on the layout: the rtl check's
misreading of the carry registers, a worst shift hold of +1.3 ps at the
fast corner, and the placed out_clk slack of -42.2 ps against -32 ps.
Each run below was made on 8 threads with ``make place groute final``
(handoff and own checks after route-10), and each changed what the run
before it showed to be wrong. The table gives the flow's own figures,
at the slow corner for setup and the fast corner for hold.

========  ===============================  ==========  ==========  ========  ==========  ===========  =======
Run       Change                           Placed      Global      Overflow  Router      Final        Own
                                           WNS in,     route WNS   after     violations  setup,       checks
                                           out (ps)    in, out     tree                  hold (ps)
========  ===============================  ==========  ==========  ========  ==========  ===========  =======
route-07  (commit 522c559, for reference)  +15.1,      -4.5,       48        0           +22.4,       pass
                                           -42.2       -76.8                             +12.2
route-08  carry registers from bit 0       +20.8,      -8.3,       34        0           +12.1,       not run
          (c421b39), hold ECO stage        -96.2       -131.3                            +17.7
route-09  setup repair after placement     +43.0,      +39.9,      14        0           +25.5,       clock
          (b72fa37)                        +18.3       -34.0                             +17.0        fails
route-10  root buffers beside the clock    +43.0,      +39.9,      46        0           +18.3,       pass
          muxes (44758fd)                  +18.3       -34.0                             +16.7
========  ===============================  ==========  ==========  ========  ==========  ===========  =======

Route-08 was stopped after its final stage and built again with the
placement repair, so no own check ran on it. Route-09 ran its hand-off
and own checks, and the clock report failed.

2. Carry registers
==================

The rtl check of signoff-04 failed with::

    fail registers: 1280 of 20522 registers' next states differ from the RTL:
      g_bank[0].u_bank.bank_rdata[100], ... and 1275 more
    note: 256 registers of the RTL have no partner: g_bank[0].u_bank.carry_word[1][15], ...
    note: 256 registers of the final netlist have no partner: g_bank[0].u_bank.carry_word[0][48], ...

The check numbers the bits of ``carry_word``, declared ``logic [63:16]``,
from 0, while synthesis keeps 16 to 63. Commit c421b39 declares the
register ``logic [47:0]``, lane 1 at bit 0. The bench passed all 18 items
(``signoff run --only design,bench``) and the synthesized netlist was
proved equivalent to the RTL (``make equiv``). Synthesis gives 79,231
cells in place of 79,215. The rtl check itself runs again in the next
whole sign-off (section 7).

3. Hold ECO on the routed block
===============================

The shift hold repair after the tree works on placement estimates, and
the routed wires took its margin: sign-off read +1.3 ps at FF on
``scan_in[11]`` to the first flop of chain 11. The new stage
``5_2_2_eco_hold`` (``flow/eco_hold.tcl``) extracts the routed block,
reads the parasitics once for each corner, repairs shift-mode hold under
``ECO_HOLD_MARGIN`` (8 ps), legalizes only new and resized cells, strips
the wires of the nets that they touch and routes those nets again.

Tried first on the routed database of 522c559, the stage read the same
path at +3.9 ps (sign-off +1.3 ps), inserted 1,529 hold cells and routed
them in 13 s with no violation, and the worst shift hold rose to +17.1 ps.
The table below gives the stage in each run.

========  ===========  ==========  =============  =====================  ==========
Run       Worst shift  Endpoints   Hold cells     Router violations      Worst
          hold before  under 8 ps  inserted       after the ECO route    after
========  ===========  ==========  =============  =====================  ==========
route-08  +3.2 ps      2           501            0                      +17.7 ps
route-09  +3.6 ps      6           544            0                      +17.0 ps
route-10  -5.4 ps      2           852            0                      +16.7 ps
========  ===========  ==========  =============  =====================  ==========

In route-09 the endpoints under the margin were two scan outputs and
four write-pointer synchronizers, which in shift are paths of one clock.
The repair goes on past the margin (it lifted every shift path to about
+17 ps), and most of its cells stand on scan links. The flow's final
setup, which holds the functional clocks and the crossing bounds, stayed
positive in every run.

4. Setup repair after placement
===============================

With the renumbered netlist, route-08 placed out_clk at -96.2 ps::

    u_egress.transport[7][17]/QN  -> rebuffer14886 (INVx1) -> rebuffer14887 (INVx1, 14.3 fF, slew 155.6 ps)
      -> load_slew16308 -> rebuffer13563 -> OA222x2 -> AND3x1 -> AND5x1 -> AO32x1
      -> INVx1 (16.6 fF to the port register) -> u_egress.out_data[167]/D     -96.2 ps

Placement repairs slew and load only, so the placed timing still held
the chains of that repair, with the smallest inverters driving the long
nets to the slot muxes and on to the port registers. A setup repair on
the placement estimates (``flow/place_repair.tcl``) now runs before the
tree. It repaired 111 endpoints in about a minute: placed WNS +43.0 ps
on in_clk and +18.3 ps on out_clk, global route +39.9 and -34.0 ps. The
SLVT cells fell from 7,394 to 4,842, as the repair also sized cells
down and swapped them to LVT where setup allowed. The placed out_clk
bound of -32 ps is met, and its pending row was dropped.

5. Root buffers beside the clock muxes
======================================

Route-09 failed the clock report::

    func     slow  out_clk     6846   354.9   368.7   380.4    25.5  ...  FAIL
    clock report: FAIL

The whole out_clk tree was about 45 ps later than in route-07. Its worst
clock path showed the clock mux, an OA222x2, driving 10.2 fF with a slew
of 91.5 ps (93.7 ps of delay, 67.8 ps in route-07), because the tree
builder put the root buffer at the middle of the tree and no longer next
to the controller. ``flow/clock_tree.tcl`` now moves each fast tree's
root buffer beside its mux, so that the buffer drives the trunk. A sink
cluster size of 24 or 32 in place of the builder's own (about 42) was
tried first on the tree stage alone and moved the latency by under 3 ps.

========  ====================  ====================  ====================
Run       in_clk insertion,     out_clk insertion,    scan_clk insertion,
          skew (ps)             skew (ps)             skew (ps)
========  ====================  ====================  ====================
route-07  300.0, 39.4           321.8, 14.7           328.4, 47.5
route-09  313.5, 36.4           380.4, 25.5           366.5, 82.8
route-10  309.4, 36.5           342.1, 31.4           324.9, 48.9
========  ====================  ====================  ====================

Figures are at the slow corner with extracted parasitics, from the clock
report. Insertion is held to 380 ps on the fast clocks and skew to 60 ps
on in_clk and out_clk.

6. Own checks on route-10
=========================

``make own-checks`` passed on route-10 (5 min 37 s): 16 scan chains
flushed, capture of one and two pulses on both controllers, the
four-state reset check, the clock report above, the scan-enable report
(margins +802.5 ps on in_clk and +720.6 ps on out_clk at SS, +1,431.0
and +1,357.3 ps at FF), SLVT 5.3 % of 90,675 placed cells, the floorplan
check (56.98 %), the route check, the static drop of the flow (VDD
1.01 %, VSS 1.26 %) and the read-back of the hand-off views. The
scan-enable margins are smaller than in route-07 (+1,224.2 and
+1,092.8 ps) and still far from zero.

7. Whole sign-off and the release attempt
=========================================

The first whole run on route-10 (``signoff run signoff/euanthe_xbar.toml
--record -j 8`` on commit 44758fd) was stopped after 43 minutes, with 13
checks passed (lock, design, placement, size, grid, structure, macros,
equiv, crossings, coverage, lvs, bench), because its faults check would
have failed: the cut_straps fault copies only the databases that it
names, and without ``5_2_1_droute.odb`` ``make ir-drop`` in the copy
would have routed the block again over the damaged final database.
Commit 7cb2097 makes that database a secondary target and names it in
the fault. ``signoff run --only faults`` then passed 8 of 8 faults on
route-10 (516 s).

``make signoff`` from a fresh clone of commit b5e57b7 with an empty build
folder then built the block in 17 min 57 s to the same final DEF as
route-10 (same checksum), and all own checks passed on it. The sign-off
command stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff`` had been given ``--release --record``, and the release
run can only compare. Commit 9472d7d drops ``--record`` from it. A run of
the checks that give the recorded figures (``--only
bench,size,placement,power,routing,slack,exceptions,constrained,sdc
--record``) passed bench, size, placement, slack (63 of 63 items),
routing and power, but its timing audits were still running after 47
minutes, and it writes the record only at its end. It was stopped, and
the whole run with ``--record`` (run signoff-05) was started in its
place, so that one whole run on the layout would end within the session.

Run signoff-05 (``signoff run signoff/euanthe_xbar.toml --record -j 8``
on the build of route-10, sources of commit a4bcdd3, whose layout
sources equal those of 44758fd) took 107 min 42 s and ended::

    PASS  rtl          7 of 7 items passed, 2268 s
    PASS  slack        63 of 63 items passed, 2694 s
    PASS  ir           2 of 2 items passed, 3512 s
    PASS  gatesim      24 of 24 items passed, 3606 s
    PASS  drc          3 of 3 items passed, 3855 s
    PASS  mutants      2 of 2 items passed, 4131 s
    PASS  faults       8 of 8 items passed, 348 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_samples_per_cycle_per_channel=4 bench_cycles=6173 synth_cells=79215
      die_area_um2=36375 core_area_um2=34739 cell_area_um2=16314 wire_length_um=1.11e+06
      power_mw=240.69 period_ns=0.666 setup_slack_ns=0.020823 hold_slack_ns=0.015712 ...
    SIGNOFF PASS euanthe_xbar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The table below compares the figures that changed with signoff-04.

================================  ==============================  ==============================
Figure                            signoff-04 (522c559, route-07)  signoff-05 (route-10)
================================  ==============================  ==============================
Verdict                           FAIL (rtl, faults)              PASS, 29 checks
rtl registers                     1,280 reported as differing     20,750 of 20,778 proved, 28 by
                                                                  64 random runs of 20,000 cycles
Worst setup (func, SS)            +29.2 ps                        +20.8 ps (scheduler threshold to
                                                                  available count)
Worst hold (FF)                   +1.3 ps (shift, scan_in[11])    +15.7 ps (a scan link in the
                                                                  ingress crossbar)
Static drop VDD, VSS              1.68 %, 1.91 %                  1.77 %, 2.13 %
Power (TT, workload)              240.1 mW                        240.7 mW
Cell area                         16,462 um2                      16,314 um2
Wire length                       1.138 m                         1.110 m
Planted faults                    7 of 8 (one lacked its SPEF)    8 of 8
================================  ==============================  ==============================

The rtl check proved 20,750 of the 20,778 register next states and
left 28 registers of the scheduler's plan ranks to 64 random runs of
20,000 cycles, which showed no difference. The equivalence check of the
same run proved all 20,750 register next states of the final netlist
equal to the synthesized netlist.

8. Not done or not checked
==========================

Route-08 and route-09 ran no whole sign-off. The release run of
``make signoff`` from a fresh clone, which compares with the record of
signoff-05, was not run in this session, because a whole run takes about
two hours and could not end within it. The trials of the sink
cluster size and of the ECO on the old database were run on 4 threads
in scratch folders, and their figures only guided the change. No second
placement seed was tried.
