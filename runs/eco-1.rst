..
   ----------------------------------------------------------------------
   eco-1.rst
   ECO 1: reset of the capture pulse counters
   ----------------------------------------------------------------------

=====================================================
Run eco-1: reset of the capture pulse counters by ECO
=====================================================

1. Cause
========

In release 1.0 (commit 41b12c9) ``pulse_count`` and ``capture_enable``
of each clock controller had no reset. Once ``test_mode`` rose, each
fast domain's clock gate had an unknown enable until the first
``scan_en`` pulse loaded the counter. Run bench-03 found it as a
four-state capture from unknown values that fails on both netlists, and
left it open. A tester that raised ``test_mode`` straight from power-up
could see stray pulses on both fast domains before its first shift.

The new power-up capture check (``scripts/power_up_capture_sim``,
``make check-power-up``) starts every register and memory unknown,
asserts the resets with the fast clocks running, raises ``test_mode``,
releases the resets and then shifts and captures one and two pulses on
both controllers. On release 1.0's views it failed on all three, with
these lines (commit cdc1e2d)::

    RTL (design.json)
    LEVEL u_in_clock.pulse_count xx when test_mode rose at 20.030
    LEVEL u_out_clock.pulse_count xx when test_mode rose at 20.030
    power-up capture: FAIL

    synthesized and final netlists
    UNKNOWN u_out_clock at 20.160 before the first shift
    UNKNOWN u_in_clock at 20.313 before the first shift
    power-up capture: FAIL

In both netlists the ingress controller output and a flop clock pin of
its domain changed 56 times before the first shift, 28 of them to an
unknown value, and the egress ones 58 times, 29 to unknown. In the RTL
an ``if`` on an unknown condition takes its ``else`` branch, so the
capture enable settles to 0 and the output stays low there; the check
therefore also requires both registers to be known from the rise of
``test_mode`` wherever the controller hierarchy exists. The capture
counts after the first shift were right in every view.

2. Patch
========

``eco/controller_reset.patch`` gives ``clock_controller`` an ``rst_n``
input, driven by ``in_rst_n_sync`` and ``out_rst_n_sync``, which clears
the count and the capture enable on the next fast clock edge. In func
mode that is the domain's synchronized reset, and in test mode the reset
pin, since ``reset_sync`` bypasses its flops there. ``rtl/`` stays as
release 1.0, and make applies the patch to a copy in ``build/eco/rtl``
(``make eco1-source``), which the same synthesis script synthesizes
again (``make eco1-synth``). The bench needed no change.

3. ECO on the routed database
=============================

``scripts/eco_cones.py`` compares the fan-in cone of every register,
clock gate and SRAM input of the two synthesized netlists by structure.
Of 23,580 sinks 7,168 differ, because synthesis restructured logic that
the patch does not touch. Only the six registers that the patch changes
are taken (``u_in_clock`` and ``u_out_clock``, ``pulse_count[1:0]`` and
``capture_enable``); equivalence covers the rest. Each net that their new
cones read is looked up in release 1.0's final netlist by its function
over the same register outputs and ports, and of equal nets the one
nearest to the register fed is joined. The cones then hold 13 cells
(six OA211x2, three AO32x1 and four INVx1, all RVT) and join 12 nets of
the routed block, among them a leaf of each domain's reset tree.

``flow/eco1.tcl`` runs on a copy of release 1.0's ``6_final.odb``. It
adds the 13 cells and moves the six D pins to them. The old cones, 19
cells that then drive nothing (nine gates and ten repair buffers and
inverters), are taken out. Each new cell starts on the nearest filler or
decap cell at least as wide as itself, 103 filler and decap cells around
them are taken out, and the legalizer places the new cells with every
other cell locked. No cell of the block moved or changed master. The 25
nets whose pins changed lose their wires and are routed again. Detailed
routing ended with 0 violations, and 116 filler and decap cells filled the
rows again. The block's own final, hand-off and check targets then made
the ECO's views in ``build/eco/layout``.

The first whole sign-off of the ECO (run eco1-a, commit 1279a79) passed
every check but electrical, which failed slew in all three modes at
SS::

    fail slew/func/SS: 3 pins over; worst eco1_cell_9/A3 0.3284 ns (at most 0.32),
    eco1_cell_9/A2 0.3284 ns (at most 0.32)

The ingress cone's AO32x1 (``eco1_cell_9``) reads the buffered
``test_pulses[0]`` (net ``net899``), whose port buffer, an HB1xp67 at the
die's south edge, now drives about 100 um of wire to it. Before the ECO
the old cone stood beside that buffer. The flow's timer read the same
three pins, at 329.9 and 328.8 ps against 320 ps. The ECO stage now reads
the slew of every input of the new cells on the extracted wires after
routing, puts a BUFx4 beside the driver of each net over the limit,
legalizes it with every other cell locked, routes only the two parts of
that net again, and fails on any slew violation left in the block. One
buffer (``eco1_slew_buffer32599``) was added, the flow then read no slew
violation, and the path from ``test_pulses[0]`` gained 82 ps.

The flow's report of the ECO's database (slow and fast corner, test
inputs free) read a worst setup slack of +18.02 ps and hold of
+16.72 ps, against +18.29 ps and +16.72 ps on release 1.0. The new reset
paths into the controllers have +71.5 ps (ingress) and +61.5 ps (egress)
of setup at the slow corner, and the other paths into the six registers
+119.2 ps or more. No report called for setup or hold repair, so none was
run.

4. Frozen figures
=================

The frozen check compares the ECO's final DEF with release 1.0's. Its
first run (``--only frozen``) passed ports, pins, pin order, outline and
clock tree and failed placement on the 19 removed cells, which
``[frozen] except`` now lists with the reason. The goals of the ECO's
configuration bound each figure by the patch, as the table below gives.

==================  ========  ========  ==================================
Figure              eco1-a    eco1-b    Bound and its source
==================  ========  ========  ==================================
cells_added         13        14        14, the new cones and one slew
                                        buffer
cells_removed       19        19        19, the old cones left without
                                        loads
cells_resized       0         0         0
cells_moved         0         0         0
nets_rerouted       46        48        50, the 25 nets whose pins
                                        changed, two for the buffer and
                                        about as many neighbours of the
                                        router
==================  ========  ========  ==================================

Filler and decap cells are not counted by the check.

5. Static drop
==============

The flow's drop analysis read less on the ECO than on release 1.0 with
the same grid. Activity is propagated without case analysis, so each fast
tree ran at the guessed probability of its clock gate's enable, 0.65 on
release 1.0 and 0.54 once the ECO changed the enable's logic. The
analysis now holds both enables high, as func mode does
(commit 1279a79). The table below gives the drop in percent of 0.7 V.

===================================  ===============  ===============
Analysis                             Release 1.0      ECO 1
===================================  ===============  ===============
Enables at their guessed activity    1.008, 1.263     0.852, 1.043
Enables held high (VDD, VSS)         1.543, 1.984     1.543, 1.984
===================================  ===============  ===============

Release 1.0's flow figure (1.01 and 1.26 %) understated the drop for
that reason. Sign-off's own drop, with the workload's activity, is not
affected.

6. Sign-off
===========

Run eco1-b (commit f5662cf, ``signoff run signoff/euanthe_xbar_eco1.toml
--record -j 8``, 60 min 49 s) ended in SIGNOFF PASS, with 30 checks
passed and antenna, rebuilt, levels and record not applicable. frozen
passed 7 of 7 items, goals 7 of 7, faults 9 of 9 (the ECO without its
reset among them) and electrical 19 of 19. It wrote the ECO's 15 figures
to ``runs/signoff.csv``::

    bench_samples_per_cycle_per_channel=4 bench_cycles=6173 synth_cells=79030
    die_area_um2=36375 core_area_um2=34739 cell_area_um2=16314
    wire_length_um=1.1096e+06 power_mw=240.69 period_ns=0.666
    setup_slack_ns=0.02049 hold_slack_ns=0.01571 timed_endpoints=1.3082e+05
    exceptions=56 excepted_endpoints=17356 max_delays_ns=16.306
    SIGNOFF PASS euanthe_xbar_eco1: 30 passed; not applicable: antenna,
    rebuilt, levels, record

The table below gives the worst slack of each mode and corner in ps,
before the ECO from the slack check of release 1.0's database in run
release-1.1 (block configuration) and after it from run eco1-b. The
setup paths that bind are the scheduler's, which the ECO did not touch.
Shift-mode setup is bound by the egress controller's capture enable into
its clock gate, which gained 6.4 ps at SS.

=======  ======  ================  ================  ================
Mode     Corner  Setup before,     Hold before,      Pulse width
                 after             after             before, after
=======  ======  ================  ================  ================
func     SS      +20.8, +20.5      +42.6, +42.7      +227.9, +227.9
func     TT      +181.7, +181.5    +28.6, +28.6      +262.0, +262.0
func     FF      +239.7, +239.7    +15.7, +15.7      +269.6, +269.6
shift    SS      +124.2, +130.6    +42.6, +42.7      +256.4, +256.4
shift    TT      +277.9, +281.4    +28.6, +28.6      +278.5, +278.5
shift    FF      +369.0, +371.6    +15.7, +15.7      +288.6, +288.6
capture  SS      +20.8, +20.5      +42.6, +42.7      +227.9, +227.9
capture  TT      +181.7, +181.5    +28.6, +28.6      +262.0, +262.0
capture  FF      +239.7, +239.7    +15.7, +15.7      +269.5, +269.5
=======  ======  ================  ================  ================

The own checks then ran on the ECO's views (``make eco1-own-checks``,
run eco1-own-b) and all passed: scan shift through the 16 chains,
capture pulses (1 and 2 on both controllers, no runt), the power-up
capture run on the ECO's RTL, synthesized and final netlists, four-state
reset (4,956 samples, 0 unknown), clock report (in_clk 36.5 / 309.4 ps,
out_clk 31.4 / 342.2 ps skew / insertion at SS, as on release 1.0), scan
enable (+801.6 ps in_clk, +719.6 ps out_clk; settling needed 1,394.8 ps
for the fall and 1,743.1 ps for the rise, against 5,000 ps), SLVT share
(11.3 % of 103,450 final cells), floorplan (56.98 %, 16 chains), route
check (0 violations, setup +18.02 ps, hold +16.72 ps), flow drop (VDD
1.543 %, VSS 1.984 %) and the read-back of the hand-off views (model
within 0.41 ps of the block). The ECO's final netlist is equivalent to
the patched RTL (``make eco1-equiv-final``, exit 0), besides sign-off's
equiv and rtl checks.

7. Not run or not checked
=========================

- The cones were matched by structure and by function over at most
  eight register outputs and ports. Registers whose cones synthesis
  restructured elsewhere were left as routed, which the equivalence of
  the ECO's final netlist with the patched RTL covers.
- The power-up capture check raises ``test_mode`` only in the low phase
  of both fast clocks and releases the three resets together. It runs
  without delays.
  From commit 53b8c1c it runs four sequences, with ``test_mode`` raised
  in each phase pair of the fast clocks and the resets released together
  or one at a time; run power-up-01 passed all four on the ECO's views and
  failed all four on release 1.0's (run record *Release 1.1: the release
  run*, section 6). It still runs without delays.
- No spare cells were used. The new cells went into filler space, which
  changes the base layers, so the ECO is not a metal-only change.
