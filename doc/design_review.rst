==========================
Euanthe-XBAR design review
==========================

.. sectnum::

Findings
========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
reported the faults they could show. The plan was fixed, and the
specification carries every fix. Findings R1 to R11 come from the first
review. Findings S1 to S4 come from a second reading of the fixed plan, in
which cases were worked by hand and nothing was run.

The carry registers that close S4 were reviewed as the plan was, by a
reviewer who had only the requirements and the changed specification. The
cases below were worked through it and held.

* M=4 with S=15 and S=17, converter-major, at frame offsets 0 and 2
* M=2 with S=19, whose table in the specification was recomputed, and
  M=2 with S=31, which has three three-frame phases running
* maps of one and two phases
* runs of one converter that end and start in one phase
* the wrap from phase len - 1 to phase 0, with and without waiting cycles
* a read-ahead and a carry in one cycle
* the first frame after each reset and after reconfiguration, which
  starts at residue 0, and the first phase 0 after a frame abandoned
  part-way, whose waiting cycles read f0 again
* the read latency of 4 cycles, and 5 for a carried word, against the
  limit of 6

Findings C1 to C4 come from that review.

The table below gives each finding with its severity, its fix or the
reason for none, and the test or run that covers it. Bench runs are named
by their ``+test`` argument.

=====  ==========================================  ========  =====================================================  ===========================================
Item   Failing case                                Severity  Fix                                                    Covered by
=====  ==========================================  ========  =====================================================  ===========================================
R1     A converter-major egress framer with M=2,   critical  A converter frame is 4 samples in one word, and        ``test=egress_s16``, ``test=egress_s32``,
       S=16 needs four words of one bank in two              consecutive frames alternate banks, so both banks of   ``test=illegal_map``
       cycles, and reading ahead breaks the                  a pair serve 8 samples per cycle. A phase that spans
       6-cycle read latency.                                 three frames takes the first of them from a carry
                                                             register (S4), and an illegal map is flagged.
R2     With M=2, S=8 an early read of the second   major     A word that straddles two cycles is read again, so     RTL assertion on the read-to-port delay,
       word used up a spare latency stage and                a sample sees 4 cycles. Only the first word of a       and the bench's latency measurement in
       made the delay 7 cycles.                              three-frame phase is read a cycle early (S4), and      every run
                                                             takes 5, within the limit of 6.
R3     Ingress M=2, S=32 delivers 8 samples per    major     Staging writes every whole word at once, up to two     ``test=ingress_s32``
       cycle for four cycles and overflowed the              per cycle, so it never holds more than 11 samples.
       16-sample staging.
R4     M=2, S=17 gives a frame that repeats every  minor     Maps hold 32 phases.                                   ``test=ingress_s17``
       17 cycles, beyond a 16-phase map.
R5     A clock mux whose scan leg is released by   critical  The clock gate sits ahead of the mux, the select is    ``test=capture`` on the RTL and both
       a flop on scan_clk never leaves scan_clk              ``test_mode`` AND ``scan_en`` from the ports, no       netlists, and the capture simulation of
       at capture, since the tester holds it                 flop is on scan_clk, and the tester holds scan_clk     the final netlist (route-10)
       low, and then swallows two shift edges.               low around every scan_en edge.
R6     A one-cycle ``out_rst_n`` pulse leaves the  major     A flush handshake on the pointer crossings. Pointers   ``test=reset_in``, ``test=reset_out``,
       read pointer at 0 against a write pointer             are cleared only while the other side is stopped.      ``test=reset_ring``, each with a one-cycle
       of 100, and a multi-bit Gray jump reaches                                                                    and a long pulse and an access in the
       a live synchronizer.                                                                                         first cycle after
R7     Disabling a port to rewrite its map for     major     A disable starts the flush handshake, writing          ``test=reconfig``, ``test=overflow``
       180 ns lets the 171 ns FIFO overrun and               restarts at the next extended-multiblock marker,
       shift every later sample.                             and a full FIFO sets a sticky status bit.
R8     SRAM clock pins 30 to 40 ps early plus      major     SRAM clock buffers fed from the net above the          the clock report on the final layout,
       30 ps of register spread exceed the 60 ps             nearest leaf buffer, delay cells for the 50 ps of      with extracted parasitics (route-10)
       skew limit.                                           hold, skew budgeted as the spread of all sinks.
R9     At 87,000 placed cells the sizing rule      major     ``CONVERTERS`` stays at 8 while the first synthesis    the first synthesis record in runs/
       would drop to 7 converters and 14 SRAMs.              fits sign-off and places within about 25 % of
                                                             80,000 cells.
R10    9.8 um SRAM channels leave rows too short   major     Channels at least 14 um wide, and the floorplan        the early sign-off run on the placed design
       for the kit's tap insertion.                          script places and checks taps in every channel row.
R11    The SRAM Liberty clock energy is about      minor     The grid over the SRAM block is sized for about        the sign-off ir check (route-07) and the
       8.2 mW per macro before the 2.5 mW that               11 mW per macro.                                       flow's drop figure for each rail
       sign-off adds.                                                                                               (route-10)
S1     A flush request could drop on a zero        major     A request is dropped only after the other side         ``test=reset_in``, ``test=reset_out``,
       pointer alone. With the read pointer                  answers with A and shows a zero pointer                ``test=reset_ring``
       wrapped to 0 and the write pointer at 6,              (specification, section 6).
       a reset ends the flush while the egress
       still reads.
S2     Converters of one output frame could        major     The converters of one egress group start at one        ``test=reset_out``, ``test=reconfig``
       restart a multiblock apart.                           extended-multiblock marker.
S3     After an overflow one converter stays       major     An overflow flushes the whole egress group.            ``test=overflow``
       out of step with the rest of its group.
S4     Converter-major maps such as M=4, S=10      major     The first frame of a phase that spans three frames is  ``test=egress_s16``, ``test=egress_s32``,
       need three frames of one converter in one             read in the cycle before and taken from a carry        ``test=illegal_map``, and the model's sweep
       egress cycle, two of them in one bank.                register of its bank, while the phase reads the other  of every M and S
                                                             two. Every map that the slots can hold is then legal,
                                                             and only a map naming a converter outside the port's
                                                             group is flagged (specification, section 4.1).
C1     With M=4, S=15 on port 0, clearing the      major     No RTL change. Software disables a converter's egress  ``test=reconfig``, which disables the
       enable of converter 3 while the port runs             port before it changes the converter's enable or       egress port around each change of a group,
       leaves converter 0 four samples off                   egress port, which flushes the whole group, and the    and disables converter 7 under running port
       converters 1 and 2, or no restart while               port is walked again when it is enabled (Euanthe-XBAR  1 and expects its map flagged
       converter 3 is off. Enabled again,                    interface, section 2.2). The specification states
       converter 3 restarts alone, more than a               this rule where readiness relies on it, and the
       frame above the release depth.                        outcome of breaking it (section 5). Since the
                                                             repairs of release 3.0, a returning converter
                                                             waits for its group (F2).
C2     The illegal-map flag was specified as       major     No RTL change. The programming order of the interface  ``test=reconfig`` (a converter or ingress
       taken once at the walk. Enabling the                  (maps and lengths, then converter and ingress port     port disabled under a running port flags
       egress port before its converters then                enables, the egress port enable last, and a port       its map), ``test=illegal_map``
       leaves a false flag set, and moving                   disabled before its group changes) excludes both
       converter 0 from running port 0 to port 1             cases. The specification now says what the walk
       misses the flag, so both ports read one               takes, that the named converters are compared with
       bank pair.                                            the active group in every running cycle, and names
                                                             that order (section 4.2). As the RTL is written, the
                                                             false flag clears once the converters are active, and
                                                             since the repairs of release 3.0 a converter moved
                                                             while active stays with the port that it left, so a
                                                             running port that it joins flags its map. This was
                                                             read from the RTL, and the move was not run.
C3     The specification cleared only the egress   minor     Specification fixed (section 7). The RTL already       ``test=reset_out`` (a one-cycle pulse), and
       port registers on an egress reset, so a               resets the slot valids and frame starts of every       the egress assertion that ``out_valid``
       pulse shorter than a cycle could let two              stage from E0 to E4 on the egress reset.               equals the slot valids four cycles earlier
       cycles of stale valid slots out after it.
C4     The egress flop groups summed to 3,280,     minor     Specification fixed (sections 9 and 12.2). The rows    the first synthesis of the carry RTL
       not 3,100. The egress and total rows and              are recounted with six carry selects per pair, since   (c4ea8ef), 78,786 cells and 20,748
       the cell estimate left out the 768 carry              lane 0 is never carried, to 4,112 egress and 18,562    registers
       flops and the E1 read-enable and                      total flops and about 75,500 cells. The traffic table
       carry-select registers, and the column                gains the selects, and a column now carries at most
       traffic left out the 48 carry-select                  1,502 wires.
       wires.
=====  ==========================================  ========  =====================================================  ===========================================

Status
======

The reference model's tests cover R1, R3, R4, S1, S2, S3 and S4 at model
level. They run the flush handshake from each reset alone for the
wrapped-pointer case of S1 and for an egress reset held 1 us longer than
the ingress reset, and they show that the faulty variants of S1 and S3
are caught.

S4 is closed by the carry registers (specification, section 4.1). The
model keeps a carry register per bank, and its tests run the read planning
of one egress port over every format with M of 1, 2, 4 or 8 and every S
whose map fits 32 phases, in both slot orders (448 formats), and over one
converter filling every slot and a map that wraps from phase 31 to 0.
Every format is legal, and every sample leaves in order, none lost or
repeated, with no word read more than five cycles before its port
register. The tests also compare the legality rule with a search over
every read plan. They are seen to fail on the earlier per-lane hold
(M=4, S=15), on planning without the read-ahead or without the extra read
(M=4, S=10), and on a rule that flags M=4, S=15. All 52 model tests pass
(``make test``).

The carry registers are built in the scheduler and the bank pairs
(commit 0fb3e33). The bench runs for them are ``test=egress_s16`` and
``test=egress_s32``, extended to carry M=4 with S=15 and S=17, M=2 with
S=19 and S=31, and one converter filling every slot of a port, and
``test=illegal_map``, which expects a map naming a converter outside its
group to be flagged (run record *Run bench-03: capture run, SRAM read
port and carried formats*). In the whole sign-off of the
layout of route-10 (run signoff-05, run record *Runs route-08 to route-10: closing the
routed block*, section 7) all
twelve runs passed the bench check on the RTL and the gate-level check on
the synthesized and the final netlist from every start, so S4 is
closed. A build with assertions
on passed all twelve runs, and the read-to-port assertion of R2 held in
each (run record of bench-03). C1 to C3 rest on the same runs, because the
carry change left the membership check, the flush and the egress resets
as they were.

The table below gives the coverage and mutant figures of the bench on
the RTL of commit a4bcdd3, from its whole sign-off (run signoff-05).

==============================  =============  =======
Figure                          Result         Bar
==============================  =============  =======
RTL lines reached               565 of 568     90 %
RTL branches reached            174 of 175     90 %
Mutants caught                  29 of 30       26
Control mutants caught          20 of 20       14
==============================  =============  =======

The lines not reached are the return from the DROP state of the ingress
flush to REQ, which needs a new flush cause while the request is being
dropped. The surviving mutant takes the bank of converter 4 for the idle
read-ahead of converter 6. The SRAM model now changes its output at every
clock edge without a read, as the macro's views promise nothing else. The
carry register loads only on a read, so it already holds the word that a
waiting phase needs, and the mutant changes no output. Side-by-side runs
of the mutated and the plain RTL found no output difference in the
twelve runs and in a probe of 48 abandoned frames. Only the read-to-port
assertion catches it, and the mutant check runs without assertions, so
the mutant remains a survivor and is listed.

On the final layout of commit 44758fd (run route-10) the capture
simulation of R5 shows each controller issuing one and two pulses as
programmed with no runt pulse. The clock report of R8, timed with the
extracted parasitics, gives 36.5 ps of skew on in_clk, 31.4 ps on
out_clk and 48.9 ps on scan_clk at the slow corner with the SRAM pins
included, and at most 342.1 ps of insertion, so R8 is closed. The
figures of route-03 that closed R8 earlier were timed without wire
parasitics and are void (run record *Run clock-01: clock report by launch and capture
pair*). For R11 the flow's drop
with 2.5 mW added to each SRAM is 1.01 % on VDD and 1.26 % on VSS in
route-10, and the sign-off ir check passed with 1.77 % and 2.13 % on
the same layout (run signoff-05).
Revision 2
==========

The power-recovery plan of revision 2 was reviewed in one round by one
reviewer who had only the requirements, the block's plan and the
revision's plan. The plan carries each fix below, and the specification
carries the plan (sections 3.1, 11 and 12.5). The table below gives each
finding with the run that covers it.

=====  ==========================================  ========  =====================================================  ===========================================
Item   Failing case                                Severity  Fix                                                    Covered by
=====  ==========================================  ========  =====================================================  ===========================================
P1     Each wclk and rclk pin loads 25 fF, and     major     The gate is an ICGx8DC, in its SLVT flavor in the      The sign-off clocks check (clock-pin slew)
       ICGx2 gives it 121 ps of transition at                layout, beside its macro pin.                          on revision 2, and the 32 gated pins'
       TT against the 60 ps clock-pin limit.                                                                        slews in the clock report (run route-12)
P2     ICGx2 has 115 ps of delay at SS on 27 fF,   major     An ICGx8DC-class gate beside the macro pin, the macro  The clock report's gate pairs at SS on the
       so with the macro pin balanced to the                 pin balanced with the registers, and each gate fed     extracted views (run route-12), and the
       registers the gate's clock pin leads its              beside its enable register's leaf, so that the gate    sign-off slack check's gating items
       enable register by 115 to 135 ps.                     pairs stay within 60 ps.                               (run signoff-06)
P3     The power arithmetic left out the fixed     minor     The target is 180 mW, and the fixed 40 mW stands       The breakdown of release 1.1 (run
       2.5 mW of each of the 16 SRAMs, so the                apart in the budget (section 12.5).                    power-01), and the sign-off power figure
       first target of 205 mW asked for too                                                                         with its goal on revision 2 (run
       little.                                                                                                      signoff-06)
P4     The planted fault of a test enable on       minor     The edge check also runs over the capture run and the  The planted fault ``scan_enable_sram_gate``,
       scan_en could not fail, because the edge              chain shift simulation, where a macro may see an edge  caught by the edge check in the shift
       count ran over the workload alone, where              only in a cycle whose enable register holds 1.         simulation (faults check of run
       scan_en stays 0.                                                                                             signoff-06)
=====  ==========================================  ========  =====================================================  ===========================================

The review also worked through these cases and found them sound, each
because the gate latches the same register that the macro samples on
that edge: the enable timing at SS, a write in the cycle after a bank
switch, a straddling read, a flush, a reset of one domain in mid-traffic,
power-up, the capture pulses and scan shift with the test enable tied
low. The bench's twelve runs on the RTL and on both netlists, the SRAM
clock edge check on all three views, and the power-up and four-state
reset checks cover them on revision 2.

Revision 3
==========

The speed-grade plan of revision 3 was reviewed in one round by one
reviewer who had only the requirements, the block's plan and
specification, the revision's plan, and the locked limits and bench. The
plan carries each fix below, and the specification carries the plan
(section "Speed grades"). The table below gives each finding with the run
that covers it.

=====  ==========================================  ========  =====================================================  ===========================================
Item   Failing case                                Severity  Fix                                                    Covered by
=====  ==========================================  ========  =====================================================  ===========================================
G1     The shared constraints gave 13 crossing     major     Every crossing bound is derived from its grade's       The clock report's list of crossing bounds
       bounds as literal periods. With only the              period variables, and a report at both grades lists    against their periods at both grades (run
       clocks changed, grade 2's read pointer                each bound against the period of its clock.            clock-03: 46 bounds a grade, all within);
       kept a 640 ps bound against a 600 ps                                                                         the planted fault
       launch period, so an in_clk edge could                                                                       ``literal_read_pointer_bound``, a read
       sample a pointer between two Gray codes                                                                      pointer bound left at 640 ps, which the
       and free a pair not yet read. No sign-off                                                                    report fails at grade 2 ("read pointer:
       check judges a bound against its period.                                                                     bound 640.0 ps over out_clk's 600.0 ps"),
                                                                                                                    in the faults check of grade 2's
                                                                                                                    configuration (run signoff-08); the integration
                                                                                                                    notes' crossing table by grade
G2     Using the spare egress stage for closure    major     The read latency stays at four cycles, five for a      The read-to-port assertion in a bench build
       would make an ordinary word take five                 carried word, and the spare stage stays unused.        with assertions on (``make
       cycles and a carried word six, so every                                                                      check-read-latency``): 527,321 ordinary
       output frame leaves one cycle later than                                                                     words at four cycles and 5,431 carried
       release 2.0's; the locked bench, which                                                                       words at five held in the twelve runs, and
       checks order and frame structure, still                                                                      a planted spare stage fails it; the
       passes.                                                                                                      specification's egress pipeline table
G3     The floorplan lever let the outline,        minor     The lever is limited to the inside of the core (SRAM   The die area goal (run signoff-08, goals) and the
       keep-out and pins move, which fails the               columns, channels and unit regions); it was not used.  floorplan check against release 1.1's pins
       locked die area and the 1,183 kept pins.                                                                     on the grade 2 layout (run grade2-03,
                                                                                                                    1,183 of 1,183 kept)
G4     The SLVT headroom was counted from the      minor     The share is budgeted against the highest of the       The SLVT share check on the synthesized,
       final share after the swap to higher Vt               synthesized, placed and final counts and reported      placed and final netlists of revision 3
       (4.3 %), where the placed share (6.0 %)               after each round of repair at grade 2.                 (run grade2-03: 6.1 %, 9.1 % and 8.2 %;
       is the highest.                                                                                              13.2 % at most between rounds)
=====  ==========================================  ========  =====================================================  ===========================================

The review also worked through these and found them sound: the clock
ratio and rates at grade 2, the stage budgets, the port budgets, the
scan-enable margin after three periods' loss, the power workload's clock,
the bench's periods from design.json, the IR estimate at grade 2 and the
minimum pulse widths of the SRAM and the flops. Of these, the scan-enable
margin at grade 2 was measured (section "Speed grades" of the
specification); the others rest on the review.

Repairs of release 3.0
======================

The RTL of release 3.0 (commit 8860311) has the four faults F1 to F4 in
the table below, and that of release 3.1 (commit 976559e) the fault F5.
Each is repaired in the RTL, and the specification and the interface
describe the repaired design. The table gives each finding with its fix
and the check that covers it. The repair bench runs one case for each
finding, case 5 writes every converter's ports while it is active, and
case 7 checks that an overflow before a ring reset is not counted after
it.

=====  ==========================================  ========  =====================================================  ===========================================
Item   Failing case                                Severity  Fix                                                    Covered by
=====  ==========================================  ========  =====================================================  ===========================================
F1     With D + fs = 984 and 4 and 8 samples per   critical  The start threshold is min(D + fs, 896), from a loop   ``make check-repairs`` (case 1) on the RTL
       cycle, the FIFO overflowed and the group              of 6 in_clk and 9 out_clk periods with the crossings'  and the final netlist
       restarted for ever. The limit of 984                  wires and late resolution, under 15 ingress cycles
       counted a pointer lag of 4 cycles, where              (specification, section 12.1). A sum above 896 starts
       the loop from the full check back to                  at 896.
       itself holds 11 registers.
F2     After a link dropped out, the group         critical  A converter starts only in a cycle in which every      ``make check-repairs`` (case 2) on the RTL
       restarted with its members 704 samples                active member of its group is in ARM with no cause     and the final netlist
       apart. Each member started at a marker of             and no N seen, and every member's ingress port
       its own ingress port once the group was               carries a marker, so the group takes one edge. The
       armed, and a returning converter could                links of one group must deliver their markers in one
       start alone.                                          ingress cycle (specification, section 6).
F3     A ring reset cleared the held fields under  major     Each fast domain copies the held fields that it uses   ``make check-repairs`` (cases 3 and 5) on
       a running port before the fast domains saw            and loads a copy only while its port's synchronized    the RTL and the final netlist
       the enables fall, and one frame showed row            enable is clear or its converter inactive, so a copy
       0 at phase 2.                                         holds until the enable has crossed (specification,
                                                             section 4.3).
F4     ``STATUS`` read overflow bits after         major     A four-phase request and acknowledge per converter.    ``make check-repairs`` (case 4) on the RTL
       power-up when ring_clk started late, and              Only a rising request sets a bit, and the ring reset   and the final netlist
       unknown bits in four-state simulation,                holds every request at 0, so ``STATUS`` reads 0 after
       because neither the overflow toggle nor               power-up (specification, section 3.2).
       the edge detector had a reset.
F5     An overflow shortly before ``in_rst_n``     major     The ring reset, through a second ``reset_sync`` on     ``make check-repairs`` (cases 6 and 7) on
       fell was missing from ``STATUS`` (release             in_clk, clears the requests, and the ingress reset     the RTL and the final netlist
       3.1): the ingress reset cleared a request             leaves them standing until acknowledged
       that the ring node had not yet taken.                 (specification, section 3.2).
=====  ==========================================  ========  =====================================================  ===========================================
