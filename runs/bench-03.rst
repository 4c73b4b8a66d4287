..
   ----------------------------------------------------------------------
   bench-03.rst
   Capture run, SRAM read port and carried formats
   ----------------------------------------------------------------------

================================================================
Run bench-03: capture run, SRAM read port and carried formats
================================================================

1. Runs
=======

The bench was changed for the carry register of review finding S4
(c4ea8ef). The capture run was rewritten so that it holds on every view,
the SRAM model no longer keeps its read data between reads, and the
formats that the carry register makes legal were added to existing runs.
The sign-off command's function checks ran with ``signoff run
signoff/euanthe_xbar.toml --only bench,coverage,mutants`` on 4 cores, as
the table below gives.

=======  ========  ==========================  =========================================
Run      Commit    Checks                      Result
=======  ========  ==========================  =========================================
1        c4ea8ef   mutants                     not run: ``test=illegal_map`` fails on the
                                               RTL with no mutant, as M=4 S=15 is now
                                               carried
2        bfd3137   bench, coverage, mutants    bench and coverage pass (figures not
                                               kept); mutants 27 of 30, control 19 of
                                               20, survivors 8, 14, 25 and 106
3        3eb4582   bench, coverage, mutants    12 of 12 runs pass, 5.47 s of simulation;
                                               lines 559 of 562, branches 170 of 171;
                                               mutants 29 of 30, control 20 of 20,
                                               survivor 14
=======  ========  ==========================  =========================================

Run 3 printed::

    PASS  bench        18 of 18 items passed, 171 s
    PASS  coverage     3 of 3 items passed, 177 s
    PASS  mutants      2 of 2 items passed, 562 s
            note: survivor 14 (all): rtl/frame_scheduler.sv:570: bit 1 of a constant inverted in 'read_sample[c]', ...

The lines not reached are still the return of the ingress flush from
DROP to REQ (``rtl/ingress_xbar.sv`` lines 510 to 512).

2. Capture run
==============

The capture run used to raise scan_en, clock scan_clk and wait until the
egress ports showed frames back to back, so that the phase after the
capture pulses could be predicted. With scan_en high the specification's
shift mode is set, and in the final netlist the 16 stitched chains then
shift instead of running the pipeline. The run failed there from every
start in route-03, and was listed as a miss.

The run now checks capture without any shift edge. Ingress gives three
samples of each converter per cycle and egress takes eleven per
four-cycle frame, so the backlog grows and every port runs its frames
back to back. test_mode is raised while traffic runs, which stops both
fast trees, and ring_clk is held low, because the map row gates open
while scan_en is high. Four scan_en pulses follow with scan_clk held
low, as the tester rule of the integration notes requires, with
``test_pulses`` at 00, 11, 01 and 10. While the trees are stopped, the
frame checker checks a port only in the cycles in which its outputs
move, and counts the moves. A port must not move with test_mode set or
while scan_en is high, must move exactly its egress pulse count after
scan_en falls, one frame phase a pulse, and must then stand still for 60
cycles. The run leaves through a 4-cycle shift, the three resets and a
full configuration write, as before. The ring monitor rests from the
shift until the ring reset, because the ring domain's registers shift
with it.

The results on the three views are given in the table below. The
netlists are those of the frozen build of 07820a9, before the carry
register, whose layout is not built yet. The gate-level runs started
from random states 1 to 3 and from all ones. After the change they were
made twice: by the sign-off command's gatesim check, with a copy of the
configuration whose ``[files]`` name that build (kept in the build
folder, not committed), and in the project's simulator with the kit's
cell models without timing.

==================  ====================================  ==================================
View                Before (route-03, sign-off gatesim)   After (3eb4582)
==================  ====================================  ==================================
RTL                 pass                                  pass, in Verilator and in the
                                                          four-state simulator
Synthesized         pass from 4 starts                    pass from 4 starts, in both runs
Final               fail from 4 starts                    pass from 4 starts, in both runs
==================  ====================================  ==================================

The gatesim check on that build passed 18 of 24 items. The six items
that fail are ``test=egress_s16``, ``test=egress_s32`` and
``test=illegal_map`` on both netlists, which stop at bring-up as the RTL
before the carry register does (section 4), because those netlists
predate it.

Before, every start of the final netlist stopped at::

    BENCH FAIL at 5351.700 ns: egress frames not back to back after 400 shift cycles

A copy of the clock controller that loads 3 instead of 2 for two pulses
(kept in the build folder, not committed) fails the new run::

    BENCH FAIL at 1560.420 ns: egress port 0 moved 3 times, from phase 1 to 0, on test_pulses 11

and a top level with the two ``test_pulses`` bits swapped fails it at
the mixed counts::

    BENCH FAIL at 1626.340 ns: egress port 0 moved 2 times, from phase 3 to 1, on test_pulses 01

The ingress pulse count is not visible at the egress ports within a
capture, so this run checks the egress count only. Both counts are
checked at the controller outputs by the capture simulation.

A four-state simulation of either netlist from unknown values does not
pass the run. The pulse counters have no reset, so until the first
scan_en pulse they are unknown, the clock gate's enable is unknown once
test_mode rises, and the fast domains fill with unknown values. In the
RTL the unknown count takes the else branch and the gate stays closed,
and in the hardware the counter reaches 0 within three cycles of func
mode. Sign-off's gate-level runs are two-state, so they do not see this,
and the tester sequence relies on the drained counter.

3. SRAM read port and mutant 14
===============================

The macro's Liberty view gives ``rdata_out`` an arc from every rising
rclk edge, with ``memory_read`` on ``raddr_in`` alone, and neither it nor
the LEF view says what the pins show after an edge without a read. The
model used to keep its word, so a design that used read data from a
cycle without a read passed. It now rotates the word and inverts one
bit at each rclk edge with ``ren_in`` low. All 12 runs pass with it.

Mutant 14 is the same as in bench-02, now at line 570: converter 6
enables its idle read-ahead of bank 1 from bit 2 of converter 4's read
position. When the two bits differ, converter 6 skips the read of the
first word f0 of its waiting phase 0 from bank 1, or reads word f0 + 1
from bank 1 while f0 lies in bank 0. Neither reaches an output, because
a phase that spans three frames takes lanes x to 3 of f0 from the carry
register of f0's bank, which loads only when that bank is read:

* The samples before the read position r, r - x to r - 1, lie in f0 and
  were read from its bank by the phase that carried them. Read positions
  move only with issued phases, and every later read of that bank before
  phase 0 issues is a read-ahead of f0 at the same address, so the carry
  holds f0 with or without the idle read-ahead.
* The extra read loads the other bank's carry with f0 + 1. Phase 0 reads
  f0 + 1 again for every lane of that bank, and nothing uses that carry
  before it is loaded again.
* A frame abandoned mid-frame leaves its kept members at a phase
  boundary whose last word they read, and the first frame after the walk
  starts there, so both bullets above hold for it.

The mutated and unmutated RTL were simulated side by side in a scratch
bench (not committed), every output compared at every egress and ring
edge, in the cases of the table below.

=================================================  ===========  ============  =======
Case                                               Other reads  Idle cycles   Output
                                                   (cycles)     of conv. 6    diffs
=================================================  ===========  ============  =======
The other 11 runs at 3eb4582                       0            0             0
``test=egress_s16`` at 3eb4582, converters 4 and   1,062        1,752         0
6 leading two M=4 ports
Probe: M=4 S=17 led by converter 6, 24 abandons    2,218        7,871         0
by disabling converter 7 for 37 to 336 cycles,
24 by disabling converter 4, 16 ingress pauses
=================================================  ===========  ============  =======

In the probe, the port walks again after each abandon and its first
frame starts from the read positions at which the other members
stopped. That sequence re-enables a converter while its port stays on,
which the specification's procedure does not do, and the bench's group
check would reject the frames it gives, so it was not added to a run.

The mutant therefore changes bank reads and no output under what the
macro promises, and no bench can catch it at the outputs. The read
alignment assertion of the scheduler fails on it: twice in
``test=egress_s16`` and 60 times in the probe, with none in the
unmutated design. A Verilator build with ``--assert`` of the mutated RTL
stops ``test=egress_s16`` with::

    [7243000] %Error: fs_m14.sv:650: Assertion failed in euanthe_xbar_tb.dut.u_scheduler.unnamedblk31: 'assert' failed.

The sign-off mutant check simulates without assertions, so mutant 14
stays a survivor.

The converse holds as well. A copy of ``bank_pair`` whose carry register
loads on every edge passes ``test=egress_s16``, ``test=egress_s32``,
``test=illegal_map`` and ``test=capture`` with either SRAM model, since
the read-ahead always reads f0 on the edge before. Either mechanism alone
delivers every word, so a fault in one of them is seen by the alignment
assertion alone.

4. Carried formats
==================

The formats that the carry register makes legal were added to existing
runs, each with the frame checker (order, position, no loss or repeat),
a pace check over 600 cycles and a drain. The table below lists them.
In each M=2 and M=4 map a converter fills two or three egress cycles
running and spans three frames at residues 1, 2 and 3.

=================  ====  ========================  ======  ======  ==================
Run                Port  Format, converters        Phases  fs      Release step check
=================  ====  ========================  ======  ======  ==================
``egress_s16``     2     M=4 S=15, 4 0 1 2         15      30      yes
``egress_s16``     3     M=4 S=17, 6 7 3 5         17      34      yes
``egress_s32``     0     M=2 S=19, 0 1             19      76      yes
``egress_s32``     1     M=2 S=31, 6 3             31      124     yes
``egress_s32``     2     M=1, 4 in every slot      1       8       yes
``egress_s32``     3     M=1, 7 in every slot      3       24      yes
``illegal_map``    3     M=4 S=15, 0 1 6 7         15      30      no
=================  ====  ========================  ======  ======  ==================

``test=illegal_map`` no longer expects M=4 S=15 to be flagged. It now
flags a map on port 2 that names converter 4 of port 0's group, from
the first phase, and one on port 1 that names converter 5 only in its
last phase. It clears the first flag by a legal map written while the
port is off, and checks that port 0, whose converter the illegal map
names, runs on. The RTL before the carry register (8723871) fails
``test=egress_s16``, ``test=egress_s32`` and ``test=illegal_map`` at
bring-up, for example::

    BENCH FAIL at 5167.494 ns: bring-up: converter 0 did not restart (0 restarts, 0 samples since)

Every run was also simulated with the RTL's assertions on, in a
Verilator build with ``--assert`` and in the four-state simulator, which
checks assertions by default. No assertion failed in any run.

5. Survivors of run 2
=====================

Run 2 left three more survivors, which the changes below catch in run 3.

* Mutant 8 holds bit 13 of a carried lane of converter 1 at 1. Each
  sample carried its converter number in bits 15:13, so for converter 1
  that bit was always 1. The converter field is now XORed with bits 5:3
  of the sample's sequence number, and ``test=illegal_map`` catches it.
* Mutants 25 and 106 give converters 6 and 7 a wrong frame count at the
  walk (25 adds the new count to the old one on port 1, 106 keeps only
  the last phase's count), so their ports start frames at a wrong
  fill, which the drain window did not see. After the drains of the new
  formats, the ports are now fed one ingress cycle at a time, and each
  must start exactly one frame in the step after which every member's
  available count in whole pairs reaches its release depth plus fs, and
  none in the other steps.
  Converter 6 moves from port 0 to port 1 and converter 7 has a port of
  its own, and ``test=egress_s32`` catches both. A scratch copy of
  mutant 25 fails with::

      BENCH FAIL at 6574.752 ns: M=2 and M=1 release: egress port 1 started 0 frames in step 19, 1 expected

6. Open
=======

Mutant 14 survives, for the reasons of section 3. The read-ahead and the
carry register's load enable each make the other redundant, so a fault
in either one is seen only by the read alignment assertion, which the
mutant check does not simulate.

The gate-level runs were made on the netlists of 07820a9. The whole
bench, the three carried-format runs included, has still to pass the
gatesim check on the netlists of the carry register once its layout is
built. The four-state netlist simulation of section 2 remains a limit of
that kind of run.
