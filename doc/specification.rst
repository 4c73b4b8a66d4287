=====================================
Euanthe-XBAR converter-sample router
=====================================

.. sectnum::

Design
======

Euanthe-XBAR is a converter-sample crossbar router for a multi-ADC
aggregation bridge, implemented flat as one level, ``euanthe_xbar``, on
ASAP7. Four ingress ports from JESD204C receive deframers each deliver eight
16-bit samples per ingress cycle. Every sample is written into the bank pair
of its converter channel, which holds it as a two-clock FIFO. A frame
scheduler reads the samples out through an egress crossbar to four egress
ports of eight slots each, which feed transmit framers of another L, M, F
and S. A register-ring node holds the link maps. Every sample leaves in its
configured frame position, in order, with none lost or repeated.

The size is set by the parameter ``CONVERTERS`` (C), planned 8 and accepted
4 to 8. Each converter channel has one bank pair of two SRAMs and eight
bank read lanes, so the planned size has 16 SRAMs and 64 lanes. Port widths
and slot counts do not depend on C.

The rates balance as the table below shows.

=================================  ==========================  ===========
Quantity                           Derivation                  Value
=================================  ==========================  ===========
Ingress rate per converter         4 samples x 1.5 GHz         6 GS/s
Ingress rate, all converters       8 x 6 GS/s                  48 GS/s
Egress slot capacity               32 slots x 1.5625 GHz       50 GS/s
Egress idle share                  1 - 48 / 50                 4 %
Sustained throughput               one word per ingress cycle  4 samples per ingress cycle per converter
=================================  ==========================  ===========

A converter frame is 4 consecutive samples of one converter, exactly one
64-bit SRAM word. Each bank has one write and one read per cycle, so a pair
takes up to 8 samples per ingress cycle and gives up to 8 per egress cycle.
The egress side absorbs the 4 % surplus as idle cycles between output
frames.

Units and pipelines
===================

The block contains the units in the table below. Each module has its own
file, and SRAMs, clock gates, clock muxes and synchronizers sit behind
wrappers.

==================  ====================  ==============  =====================================================
Unit                Module                Clock           Contents
==================  ====================  ==============  =====================================================
Ingress crossbar    ``ingress_xbar``      in_clk          port registers, phase counters, gather, staging,
                                                          SRAM write registers, write pointers, ingress flush
Bank pairs          ``bank_pair`` (x C)   both            two ``bank_ram`` wrappers of ``fakeregfile_128x64``,
                                                          read-data registers, carry registers
Frame scheduler     ``frame_scheduler``   out_clk         map walker, frame readiness, read planning, lane
                                                          selects, read pointers, egress flush
Egress crossbar     ``egress_xbar``       out_clk         transport registers, 32 slot muxes of 64:1 x 16 bits,
                                                          egress port registers
Ring node           ``ring_node``         ring_clk        ring protocol, control registers, status, two
                    with ``map_bank``                     map banks (IN_MAP and OUT_MAP, each with its
                    (x 2)                                 own row clock gates and read-back)
Clock controllers   ``clock_controller``  port clock and  clock gate, clock mux, synchronized pulse counter
                    (x 2)                 scan_clk        cleared by the domain reset
Crossing cells      ``reset_sync``,       own clock       reset synchronizers with test bypass, two-flop
                    ``sync_cell``,                        synchronizers
                    ``gray_sync``
==================  ====================  ==============  =====================================================

Ingress pipeline
----------------

The ingress pipeline has no latency limit. Its stages are given in the
table below, and the SRAM write takes place on the edge after I5. The map
row is chosen in two registered steps, because the map registers lie in
the ring node and the selection reads 4,096 of them.

=====  ===============================================================
Stage  Work
=====  ===============================================================
I0     port registers at the west edge, phase counters
I1     partial map rows (one of eight phases in each group of eight),
       port data delayed to match
I2     map row of the current phase, per-converter slot mask
I3     gather of up to 8 samples of one converter, packed in slot order
I4     staging append (at most 11 samples held), whole words split off
I5     write registers beside the SRAM pins (enable, address, data)
=====  ===============================================================

Each ingress port keeps a phase counter. On a cycle with ``in_valid[p]``,
the phase is 0 if ``in_frame_start[p]`` is set and otherwise the previous
phase plus one, wrapping at the frame length. Without ``in_valid[p]`` the
port carries no samples and the phase holds. Converter c takes, in slot
order, the slots of its own ingress port whose map entry names c. Slots
naming a converter of another ingress port are discarded. Staging writes
every whole word at once, up to two per cycle and never two in one bank.

Egress pipeline
---------------

The egress read latency is four out_clk cycles from the scheduler's
registers to the egress port register, against a limit of six. A word
that a phase takes from a carry register (section 5) is read one cycle
earlier, so its latency is five cycles. The remaining spare stage is kept
for physical design. The stages are listed in the table below.

=====  ====================================================================
Stage  Work
=====  ====================================================================
E0     scheduler registers (read enables and addresses, lane selects,
       slot valids, frame starts)
E1     SRAM address capture, read data valid 218 ps later (estimate,
       typical-only SRAM view)
E2     bank read-data registers in ``bank_pair`` (the 64 lanes), each
       loaded from its SRAM or, where its carry select is set, from its
       bank's carry register, and the carry registers of the banks read
E3     transport registers at the egress band, selects delayed to match
E4     slot mux output captured by the egress port register
=====  ====================================================================

The scheduler fetches each port's map three phases ahead of E0, in the
same two registered steps as the ingress side, so the fetch does not add
to the read latency.

Each bank pair holds the registers in the table below.

=====================  ==================================  =======================================
Register               Width                               Loaded
=====================  ==================================  =======================================
Read data (E2)         8 lanes x 16 bits                   every cycle, from the SRAM or the carry
Carry                  2 banks x lanes 1 to 3 x 16 bits    from lanes 1 to 3 of the SRAM output,
                                                           at E2 of every read of its bank
Read enables at E1     2 bits                              every cycle, from the E0 read enables
Carry selects at E1    2 banks x lanes 1 to 3              every cycle, from the E0 carry selects
=====================  ==================================  =======================================

A word is read in the cycle that its samples need it, apart from the
read-ahead of section 5. A word whose samples straddle two output cycles
is read again in the second one. An invalid slot drives 0 on its data
bits. Revision 2 keeps this rule. On the workload no word is read twice
and every word read leaves the block (run power-01), so dropping reads
would save no clock edge there, and the read planning is unchanged.

A carried word is addressed at E0 in the cycle before its phase. It reaches
the carry register on the E2 edge of that read, which is one edge before
the phase's own reads reach E2, and the phase's E2 edge moves it into the
read-data register. It therefore takes one stage more than an ordinary
word, five cycles from its read address to the port register, which is
within the limit of six.

Revision 3 keeps both latencies at speed grade 2, four cycles for an
ordinary word and five for a carried word, because the bridge's
deterministic latency is set against release 2.0. The spare stage stays
unused. The egress crossbar asserts that the slot valids and frame starts
reach the port register four cycles after E0. The top level asserts that
every valid slot reaches the port register with its lane's E2 word four
cycles after its bank read, or five cycles for a carried word.
``make check-read-latency`` runs the twelve bench runs with assertions on,
after a planted miss that must be reported, and gave the counts in the
table below on the RTL of revision 3. Carried words occur in
``test=egress_s16``, ``test=egress_s32`` and ``test=illegal_map``.

=========================================  ================  ======
Assertion                                  Evaluations held  Failed
=========================================  ================  ======
Slot valids and frame starts at E4         116,656 cycles    0
Ordinary word, four cycles after its read  527,321 words     0
Carried word, five cycles after its read   5,431 words       0
=========================================  ================  ======

With one more register between the slot mux and the port register, and
the valids and frame starts delayed to match, the bench still passes all
twelve runs, and the assertions fail in each of them.

Memories and ordering
=====================

Each bank pair holds two ``fakeregfile_128x64`` macros (1R1W, 128 words of
64 bits, wclk on the ingress tree, rclk on the egress tree, all pins on the
macro's west edge on M4). Sample i of a word sits at bits [16i+15:16i]. The
write mask is tied high because only whole words are written.

Converter frame n is stored in bank n mod 2 at address (n div 2) mod 128.
The pair therefore forms one FIFO of 256 frames (1,024 samples) per
converter.

The pointers cross between the fast domains in Gray code at the
granularity of frame pairs, one address in both banks, so that each
pointer moves at most one step per cycle. The write pointer is the count of
completed pairs (frame 2a+1 written), 8 bits wide. The read pointer is the
read sample index shifted right by 3, also 8 bits. A pointer is advanced
only after its words are written or read, and each receiver synchronizes it
with two flops per bit. The pointer buses, the flush signals of section 6
and the SRAMs are the only paths between in_clk and out_clk.

To write frame n, its pair a = n div 2 must satisfy a minus the
synchronized read pointer less than 128 (8-bit arithmetic). Otherwise the
FIFO is full, the samples of that cycle are discarded, the converter's
overflow bit is set in ``STATUS`` (section 3.2) and its egress group is
flushed (section 6).

SRAM clocking
-------------

The macro's Liberty charges every edge of wclk and of rclk, whether or
not the port is enabled (section 12.5). In revision 2 each clock
therefore passes a kit clock gate in its ``bank_ram``, ``u_wclk_gate``
and ``u_rclk_gate`` (ICGx8DC, sized for the 25 fF clock pin). The gate's
enable is the registered enable that the macro samples as ``wen_in`` or
``ren_in`` on the same edge (``bank_wen`` of the ingress crossbar and
``bank_ren`` of the scheduler, both reset), so that a macro sees a rising
edge exactly in the cycles in which it writes or reads. The gate's latch
holds the enable through the high phase, so a change of the enable after
the edge cannot cut the pulse. The test enable is tied low and the
macros stay off the scan chains, so in shift and capture the macro
clocks follow the enable registers as well.

Between reads no rclk edge reaches a macro, and its outputs hold the
last word read. The read planning uses a word only in the cycle of its
read, as before. The simulation model of the macro still turns out a new
word at an rclk edge without a read, but the gate passes no such edge.

Overflow status
---------------

Each converter reports its overflows to the ring node by a four-phase
handshake on the two registers in the table below, each crossed by a
two-flop ``sync_cell`` on the receiving clock.

===========  ====================================  ==================  =====================================
Signal       Register                              Direction           Meaning
===========  ====================================  ==================  =====================================
Request      ``overflow_request`` in the ingress   in_clk to ring_clk  an overflow waits to be counted,
             crossbar                                                  cleared by the ring reset and kept
                                                                       through the ingress reset
Acknowledge  ``overflow_ack`` in the ring node     ring_clk to in_clk  the synchronized request, registered,
                                                                       with no reset
===========  ====================================  ==================  =====================================

The ingress side raises the request on an overflow and lowers it when
it sees the acknowledge. An overflow while the request stands and its
acknowledge is not yet seen merges with it. An overflow while the
acknowledge is seen high waits in a pending flag and raises the request
once the acknowledge has fallen. The acknowledge also serves the ring
node as the edge detector's previous value, and only a rising request
sets the converter's bit in ``STATUS``.

The request and the pending flag are cleared by the ring reset, through
a second ``reset_sync`` of ``ring_rst_n`` on in_clk (``u_in_ring_reset``),
and not by the ingress reset. A request stands until its acknowledge is
seen, whatever ``in_rst_n`` does meanwhile, so every overflow sets its
bit within the response time of the interface description, section 5,
also when the ingress reset follows it at once. An ingress reset alone
never sets a bit, since it raises no request and a falling request is no
event.

``STATUS`` reads 0 after power-up whether or not ring_clk ran during the
reset. The ring reset holds every request at 0 from the first in_clk
edge, because its in_clk synchronizer asserts as soon as the pin falls,
and the two ring_clk edges that release the ring reset load the ring
node's synchronizer from those requests. A ring reset clears ``STATUS``
and withdraws the requests, so an overflow before it is not counted
after it. A request that still stands through a ring reset, with in_clk
stopped, is not counted after it either, because neither the
synchronizer nor the acknowledge is reset.

Link maps
=========

Each port has a map of 32 phases of 8 slots. A map entry is 4 bits,
{valid, converter[2:0]}, and slot s of a row sits at bits [4s+3:4s] of its
register. A table of 32 phases holds every format with M of 1, 2, 4 or 8
and S up to 32. A frame of F samples with 8 slots per cycle repeats after
lcm(F, 8) / 8 cycles, which gives the frame length to program. For
example M=2, S=17 (34 samples) needs a 17-phase table.

Bit i of slot s on port p is bit 128p + 16s + i of ``in_data`` or
``out_data``. The global slot index g = 8p + s numbers ``out_valid``.

Legal egress maps
-----------------

The map of egress port q is legal when every valid entry names an active
converter whose egress port is q. Let fs be the number of entries of the
map naming converter c over phases 0 to len - 1. Output frame n starts c
at read index n x fs (modulo 2048), so the frame offset n x fs mod 4
changes from frame to frame unless fs is a multiple of 4. Every member of
an egress group has the same fs and receives samples at the same rate. A
port starts a frame only when its slowest member holds the start threshold
(section 5), so a member at k times that rate would hold about k times as
much and overflow. The scheduler does not check this rule. Every map that
the 8 slots can hold is read correctly by the read planning of section 5,
whatever its M, S, slot order and frame offset, as shown below.

The frame scheduler reads each bank at most once per cycle. The k samples
of converter c in one phase start at read index r, at residue x = r mod 4
within frame f0 = r div 4. With x + k <= 8 they lie within f0 and f0 + 1,
which sit in opposite banks. With x + k > 8 they span f0 to f0 + 2, and x
is at least 1. The phase then reads f0 + 1 and f0 + 2 and takes f0 from
the carry register of its bank, which holds the word read from that bank
in the cycle before the phase. That word is f0 in each of the three cases
below.

* The preceding phase has samples of c. Its last sample, r - 1, lies in
  f0 because x >= 1, so it reads f0 from that bank anyway, as its only or
  last frame, or as its third frame where it spans three frames itself.
  The read-ahead of f0 is the same read.
* The preceding phase has no sample of c. The bank pair of c is not read
  for that phase, and the read-ahead of f0 is an extra read.
* The phase is phase 0 and the port waited. A waiting port reads f0 ahead
  in every cycle that it waits, so the cycle before a frame start is a
  waiting cycle or phase len - 1 of the previous frame, which is one of
  the cases above.

The read-ahead for the following phase reads frame (r + k) div 4, and
only when that phase spans three frames, so (r + k) mod 4 is at least 1.
The frame is then the last frame of the current phase, which the phase
reads from the same bank, unless the phase has no sample of c. A running
cycle therefore reads at most one word per bank, and no condition on the
frame offset is needed.

Converter-major framers with M=4, S=15 and M=2, S=19, which fill two
phases running with samples of one converter, are legal. With M=4, S=15
the first converter has 8 and 7 samples in phases 0 and 1, and at offset
2 both phases span three frames. Phase 0 follows a phase without samples
of that converter, so its f0 is an extra read, and phase 1 takes f0 from
the carry of the word f0 + 2 that phase 0 read. The table below gives the
reads of converter 0 for M=2, S=19 (19 phases, fs = 76) in the first
output frame, where phases 5 and 6 both span three frames.

=====  ========  ============  ============  ===============================
Phase  Samples   Bank 0 reads  Bank 1 reads  Lanes from the carry
=====  ========  ============  ============  ===============================
4      19 to 20  frame 4       frame 5       none
5      21 to 28  frame 6       frame 7       1 to 3 of bank 1 (frame 5)
6      29 to 36  frame 8       frame 9       1 to 3 of bank 1 (frame 7)
7      37        none          frame 9       none
=====  ========  ============  ============  ===============================

Flagging an illegal map
-----------------------

When the synchronized enable of an egress port rises, after an egress
reset and after every abandoned frame, the scheduler walks the port's
phases at one per cycle to count fs for its converters and to collect the
converters that the map names. A check cycle follows the walk, in which
the start thresholds settle from the last counts. The port is idle during
the walk and the check cycle. Only the walk reads the map and the frame
length, so fs and the named converters hold until the next walk.

A map is illegal when a valid entry names a converter that is not an
active member of the port's group, because it is inactive or belongs to
another egress port. In every cycle that the port runs, the scheduler
compares the converters named at the walk with the active members of the
group. While a named converter is missing, ``map_illegal[q]`` is set,
which ``STATUS[16+q]`` shows, and the port abandons any frame and drives
every slot invalid. The group's FIFOs then fill and overflow (section 3),
so their overflow bits are set as well. The flag is clear during a walk.
A flag raised by the map itself clears when software disables the port,
writes a legal map and enables the port again.

The flag reflects the map alone only while software keeps to the
programming order of the Euanthe-XBAR interface, section 2.2. Software
writes the maps and lengths first, then the converter and ingress port
enables, and the egress port enable last, at least one packet after the
last configuration write. It disables an egress port before it changes
the membership of the port's group. Out of that order the flag shows
while the converters are still being enabled, and a converter moved to
another port while it is active stays with the port that it left
(section 4.3), so a running port that it joins flags its map.

Held configuration
------------------

The maps, frame lengths, release depths and converter ports are held
configuration, each covered by an enable (Euanthe-XBAR interface,
section 2.2). The fast domains read the map rows from the ring node in
every cycle. Each fast domain keeps copies of the other held fields that
it uses, as the table below gives. A port's copies load only while the
port's synchronized enable is clear, and a converter's only while the
converter is inactive in that domain.

==================  ===============================================  ========================
Unit                Copies                                           Held while
==================  ===============================================  ========================
Ingress crossbar    frame length of each ingress port p              ``IN_PORT[p].enable``
Ingress crossbar    ingress and egress port of each converter c      converter c active
Frame scheduler     frame length and release depth of each egress    ``OUT_PORT[q].enable``
                    port q
Frame scheduler     ingress and egress port of each converter c      converter c active
==================  ===============================================  ========================

A write of a copied field while its port runs or its converter is active
therefore reaches the ring node's register but not the fast domain until
the port is disabled or the converter inactive. A ring reset clears a
field and its enable on one ring_clk edge, and the copy holds its value
until the enable has passed its synchronizer, two or three cycles of the
fast clock later, so no fast domain sees a held field change while it
uses it. The constraints bound each field's path to the copies by one
period of the copies' clock, like the enable's path to its synchronizer,
so a field written in the same packet as its enable is in place before
the copy holds. The maps keep their values through a ring reset, so a
started frame's rows follow the map walked for it until the port
abandons the frame.

Release depth and frame readiness
=================================

An output frame lasts 1 to 32 egress cycles. Each converter of the port's
group has an available count, the synchronized write pointer times 8 less
its read sample index (11 bits), which reads 0 while the converter is
flushing. Its start threshold is the port's release depth D plus its fs,
limited to 896 samples (section 12.1), that is min(D + fs, 896). At phase
0 a port starts a frame only if every active converter of its group has an
available count of at least its start threshold, and none is flushing.
Otherwise the port has one idle cycle with every slot invalid and tries
again at the next cycle. Once started, a frame runs all its phases unless
a member starts flushing, in which case it is abandoned at once.

The release depth is programmed in samples. The available count uses a
write pointer several cycles old and counts whole pairs, so the fill of
each member, and with it the latency, stays between D and D + fs plus one
pair (8 samples) plus the samples that arrive during the pointer loop of
section 12.1 (at most 120). With D + fs above 896 the threshold of 896
takes the place of D + fs, so the fill and the latency are then lower
than the release depth asks. No release depth loses data.

Readiness keeps the members of a group in step because every flush that
reaches one member reaches them all. An overflow flushes the whole group
(section 6), a reset flushes every converter, and disabling the egress
port makes every member inactive. Software must therefore disable a
converter's egress port before it changes the converter's enable, its
egress port or the enable of its ingress port (Euanthe-XBAR interface,
section 2.2). The port is walked again whenever it is enabled, and every
member, flushed by the disable, restarts from read index 0.

If a named converter leaves the group while its port runs, the port
abandons its frame and flags its map while the converter is not an
active member (section 4.2). The other members are not read, so their
FIFOs fill and overflow, which flushes the group. A converter that
returns cannot start alone, because a group starts only when every
active member is in ARM (section 6). It waits until the overflow of the
others flushes the whole group, and the group then restarts together at
one marker.

Read planning takes place at E0. For converter c with k samples in the
current phase, starting at read index r, the scheduler reads frames
f0 = r div 4 and f1 = (r + k - 1) div 4, each from the bank of its parity
at address (f div 2) mod 128, and enables only the banks it needs. Slot s
of port q whose entry names c with rank j (the number of earlier slots of
the row naming c) carries sample r + j, taken from lane
8c + 4(((r + j) div 4) mod 2) + ((r + j) mod 4). The read index then
advances by k, modulo 2048.

When the phase spans three frames (x = r mod 4 and x + k > 8), the bank
of f0 reads f0 + 2 and the other bank reads f0 + 1. Lanes x to 3 of the
bank of f0 take f0 from the bank's carry register, and lanes 0 to x - 1
load f0 + 2. The lanes do not overlap, because eight consecutive samples
use eight different lanes. The carry register holds lanes 1 to 3 of the
last word read from its bank, and lane 0 is never carried because x is at
least 1. In the cycle before the phase the bank of f0 reads f0 (the
read-ahead). That read is the one that the preceding phase makes anyway,
or an extra read where that phase has no sample of c. A port waiting at
phase 0 cannot know which cycle will start the frame, so it reads f0
ahead in every cycle that it waits, for each converter of its group that
is not flushing. The scheduler takes the decision from registers, with
the sample count of the following phase taken from the map row as it
enters the row stage. Because a count is at most 8, the test x + k > 8
is decoded for each residue (k = 8 at x = 1, k of 7 or more at x = 2, k
of 6 or more at x = 3), which keeps an adder off the read enables. The
carry selects, one for each of lanes 1 to 3 of each bank, are registered
with the read enables at E0 and delayed one stage beside the SRAMs. The
RTL carries eight select bits per bank pair, and synthesis removes the
two of lane 0, which drive nothing.

Flush handshake
===============

Each converter's FIFO is emptied and restarted by a handshake in which the
ingress side is the initiator. The signals are registers, each crossed by
a two-flop synchronizer, as the table below lists.

======  ==================  ==================  ==================================
Signal  Register            Direction           Meaning
======  ==================  ==================  ==================================
R       ``in_flush_req``    in_clk to out_clk   ingress requests a flush
N       ``out_flush_need``  out_clk to in_clk   egress needs a flush
A       ``out_flush_ack``   out_clk to in_clk   egress has stopped and cleared
======  ==================  ==================  ==================================

A converter is active when its own enable, its ingress port enable and its
egress port enable are all set. Each fast domain synchronizes the three
enable vectors bit by bit and computes active itself, from its own copies
of the converter's ports (section 4.3). On the ingress side,
a cause is an inactive converter, N seen 1, or an overflow in its egress
group, which reaches every member through a register one cycle after the
full check fails. Writes stay blocked while the FIFO is full.

The ingress side has the four states in the table below. The reset state
is REQ with the staging empty.

=====  ===  ======  ===============================================================
State  R    Writes  Next state
=====  ===  ======  ===============================================================
RUN    0    yes     REQ on a cause
REQ    1    no      DROP when no cause is present, A is seen 1 and the synchronized
                    read pointer is 0, clearing the write pointer and the
                    staging on this step
DROP   0    no      REQ on a cause, otherwise ARM when A is seen 0
ARM    0    no      REQ on a cause, otherwise RUN, with frame 0 and the staging
                    empty, at the first cycle in which every active member of the
                    egress group is in ARM with no cause and no N seen 1, and the
                    ingress port of every member carries ``in_valid`` and
                    ``in_emb_start``
=====  ===  ======  ===============================================================

The start is one decision for the whole group, so every member takes the
same in_clk edge. The set of ingress ports that carry the members is held
in a register, ``group_lines``, and the states of the members are read
directly. Samples of a converter outside RUN are discarded.

One marker for a group means one ingress cycle in which every ingress
port of the group carries an extended-multiblock marker. The links that
feed one group must therefore deliver their markers on one ingress
cycle, as links aligned to one local extended-multiblock clock do. If
their markers never coincide, the group stays in ARM and takes no
samples, and its egress port stays idle with every slot invalid. No
status bit shows this.

The egress side drives N and A as follows:

* N is 1 during an egress reset, while the converter is inactive, and from
  the end of an egress reset until R is seen 1. Its reset value is 1.
* A is set when R is seen 1. On the same edge the reader stops and clears
  its read sample index, and so the read pointer, to 0. A is cleared when R
  is seen 0. Its reset value is 0.

A converter is flushing on the egress side while R is seen 1, A is 1 or N
is 1. A flushing converter is never read after the cycle in which R is
first seen, and its available count reads 0. The egress port that carries
it goes idle on the next cycle, abandoning the current frame, until a new
frame can start. The words read in that one cycle are whole, because the
ingress side clears its pointer only after it has seen A.

Neither pointer register is reset. Each is cleared only by this handshake,
while the other side is stopped and ignores it. The write pointer is
cleared on the step from REQ to DROP, which needs A, and the read pointer
when A is set, which needs R. A reset therefore never moves a pointer that the other side
is using. Until the first handshake completes after power-up both pointers
are unknown, which is safe because each is read only outside a flush. A
request is dropped only after the other side has answered with A and shows
a zero pointer, so a read pointer that has wrapped to 0 alone never ends a
flush.

An overflow of one converter sends every active converter of its egress
group to REQ, so the whole group restarts together and stays in step.

Resets
======

Each domain has its own reset input, asserted asynchronously and released
through a two-flop ``reset_sync``. The ring reset has a second
``reset_sync`` on in_clk, which clears the overflow requests (section
3.2). In test mode each synchronizer passes the raw pin. Every other
functional register has a synchronous reset or none. No port accepts a
transfer while the logic behind it is in reset. The table below gives
the effect of each reset asserted alone.

==============  ==============================================  ==============================================
Reset           Own domain                                      Other domains
==============  ==============================================  ==============================================
``in_rst_n``    ports ignore input, staging clears, every       egress sees R, every egress port goes idle at
                converter goes to REQ, the pulse count and      once, frames restart when data returns; an
                capture enable of ``u_in_clock`` clear, and     overflow before the reset is still counted,
                overflow requests stand until acknowledged      and the reset itself sets no overflow bit
``out_rst_n``   slot valids and frame starts clear at every     ingress sees N, goes to REQ and discards
                stage, port data clears, N = 1 for every        samples until the handshake ends
                converter, every map walk restarts, the pulse
                count and capture enable of ``u_out_clock``
                clear
``ring_rst_n``  control registers and overflow bits clear,      both fast domains see their enables fall and
                so every port and converter is disabled,        flush every converter, each keeps its copies
                ``ring_out_valid`` is 0, input flits are        of the held fields until the enables have
                ignored, and the maps keep their values         passed their synchronizers (section 4.3), and
                                                                the ingress clears its overflow requests
==============  ==============================================  ==============================================

An egress reset clears the slot valids and frame starts of every egress
stage, in the scheduler (E0), the transport registers (E1 to E3) and the
port register (E4). A pulse shorter than the pipeline therefore lets no
slot that was planned before the reset leave after it.

The clear of a clock controller (section 8.1) is new in release 1.1
(ECO 1). In func mode it has no effect on the domain's clock, because
the gate is held open. In release 1.0 the controllers had no reset.

The first access after each reset is described in the interface
description, section 4.

Clocks and modes
================

The four clocks are asynchronous to each other in func and capture mode.
In shift mode ring_clk has the same edges as scan_clk (the integration
notes, section 3). The clocks are listed in the table below.

============  ===========  ==========  ==========================  ===========================================
Clock         Port         Period      Enters                      Reaches
============  ===========  ==========  ==========================  ===========================================
``in_clk``    in_clk       666 ps      west edge, middle           ingress crossbar, write registers, every
                                                                   SRAM wclk
``out_clk``   out_clk      640 ps      east edge, below the        scheduler, read-data registers, egress
                                       keep-out                    crossbar, every SRAM rclk
``ring_clk``  ring_clk     10 ns       south edge                  ring node and map registers
``scan_clk``  scan_clk     10 ns       south edge, between the     both fast trees in shift mode
                                       controllers
============  ===========  ==========  ==========================  ===========================================

The modes are set by the ports ``test_mode`` and ``scan_en``, as the table
below gives.

========  =============  ===========  ===========================================================
Mode      ``test_mode``  ``scan_en``  Fast trees carry
========  =============  ===========  ===========================================================
func      0              0            in_clk and out_clk
shift     1              1            scan_clk, while the ring domain shifts on ring_clk
capture   1              0            one or two in_clk or out_clk pulses after scan_en falls
========  =============  ===========  ===========================================================

Clock controller
----------------

Each fast domain has a ``clock_controller``. A clock gate (the kit's
``ICGx2_ASAP7_75t_R``) on the port clock feeds input 0 of a two-input
clock mux, and scan_clk feeds input 1. The mux select is ``test_mode`` AND
``scan_en``, taken straight from the ports, so case analysis on the ports
sets every mode. The gate enable is NOT ``test_mode`` OR the capture
enable flop, so the gate is open in func.

For capture, scan_en is synchronized into the port clock by two flops.
While the synchronized scan_en is 1 the pulse counter is loaded with the
pulse count and the gate is closed. After it falls, the gate is open for
exactly that many cycles, then closed until scan_en rises and falls again.
``test_pulses[0]`` sets the ingress count and ``test_pulses[1]`` the egress
count (0 for one pulse, 1 for two). No flop is clocked by scan_clk, and the
controller's flops stay off the scan chains.

From release 1.1 the count (``pulse_count``) and the capture enable
(``capture_enable``) are cleared by the synchronized reset of the
domain, ``in_rst_n_sync`` for ``u_in_clock`` and ``out_rst_n_sync`` for
``u_out_clock``. In func mode that is the output of the domain's
two-flop ``reset_sync``. In test mode, in shift and capture alike, the
synchronizer passes the raw pin, so the controller is cleared by the
reset pin itself. The clear is synchronous to the port clock, which must
run while the reset is asserted, and it takes priority over the
synchronized scan_en. A controller cleared before test_mode rises holds
its gate closed from that rise until the first scan_en pulse, so its
domain sees no clock edge before the first shift. The release of the
reset needs no synchronization in test mode, because with scan_en low
the count and the enable stay 0 whether or not an edge sees it. The
power-up sequence of the tester is given in the integration notes,
section 3.1. Release 1.1 added the clear to the routed block by ECO 1,
and revision 2 carries it in the RTL. In release 1.0 neither register had
a reset. Each took an
arbitrary value at power-up, and in test mode a count other than 0 ran
down with the gate open, so a tester that raised test_mode straight from power-up
could see stray pulses on either fast domain before the first shift. A
four-state simulation holds both registers unknown until the first
scan_en pulse.

Scan shift passes through every map register, so the link maps and the
control registers must be written again after a scan test.

The tester holds scan_clk low from before each scan_en edge until after
it, and changes ``test_mode`` only while scan_en is low. The gate is closed whenever scan_en is high, so both mux inputs are low
whenever the select changes, and neither switch can leave a runt pulse.

Scan enable at capture
----------------------

The first capture pulse of a domain comes on the third fast edge after
the edge at which the first synchronizer flop takes the fall of scan_en.
The synchronizer passes the fall on the next edge, the counter sets the
capture enable on the one after, and the gate latch, open while the
clock is low, passes the third. Every scan flop of the domain must see
scan_en low a setup time before that edge, or the first pulse shifts
instead of capturing. The clock mux select must also have fallen before
the gated edge reaches the mux.

The mode constraints hold scan_en constant, so its fall is timed by a
separate run on the final layout (``make check-scan-enable``). The shortest
delay from the fall at the synchronizer's D pin to the first capture
edge at a scan flop is three periods, less the setup uncertainty, plus
the flop's early clock arrival, less the synchronizer's late clock
arrival, plus the synchronizer's setup time. The margin is that delay
less the late scan_en arrival at the SE pin beyond its early arrival at
the synchronizer, less the SE setup time, and it must not be negative.
The same report gives the settling that the tester must allow before the
ring_clk capture edge and before the first shift edge, which the
integration notes, section 3.2, compare with the tester's settling time.
The table below gives the figures of the built block (run route-10) in
ps from the scan_en port, at SS unless marked. On the layout of 07820a9
run scan-enable-01 gave margins of +650.8 and +435.7 ps. They are larger
now because the latest SE arrival of route-10 is 231 ps earlier on in_clk
and 245 ps earlier on out_clk, while the fall reaches the in_clk
synchronizer about as early as then and the out_clk synchronizer 106 ps
later. The clock mux select margins are lower than the +1,976.2 and
+1,749.3 ps of that run, because the select pins see the fall about
300 ps after the synchronizer.

=================================  ==============  ==============
Figure                             in_clk          out_clk
=================================  ==============  ==============
Scan flops                         5,512           6,812
Latest SE arrival                  1,661.9         1,661.9
Synchronizer D arrival, early      371.2           348.4
Synchronizer clock, late           59.5            80.3
Scan flop clock, early             223.3 to 252.3  260.9 to 285.2
Shortest delay, worst flop         2,168.8         2,105.5
SE setup, worst flop               75.7            71.8
Margin                             +802.5          +720.6
Margin at FF                       +1,431.0        +1,357.3
Clock mux select margin            +1,695.0        +1,651.7
=================================  ==============  ==============

The worst flops are the read pointer synchronizer flop
``u_ingress.g_converter[7].u_read_pointer_sync.g_bit[1].u_sync.q`` on
in_clk and the read pointer bit ``u_scheduler.rd_ptr_gray[60]`` on
out_clk. A fall inside the first synchronizer flop's setup and hold
window (35.8 ps on in_clk and 31.3 ps on out_clk at SS) that still
resolves low shortens the delay by at most that window, which the margin
covers.

Floorplan
=========

The outline was derived from the synthesized area at 56 % utilization up
to RTL freeze and has been frozen since. The die is 208.548 x 174.420 um.
The core lies 2.16 um inside every die edge and measures 204.228 x
170.100 um, about 1.2:1 and wider east-west. Utilization is the area of
the cells, with flops counted at the size of their scan twins, and of the
macros, over the core less the keep-out. The netlist of the built block
(run route-10) fills the outline to 56.78 %.

The keep-out for the transmit PLL covers the northeast corner from
(166.860, 130.716) um, a fifth of the die width by a quarter of its
height (41.688 x 43.704 um). It holds no cells, signal wires or supply
straps, and every layer from M1 to M7 is closed over it. Its south edge
lies just above a row boundary, so that the supply rail shared with the
row below is not cut. Global placement keeps out of a 1.5 um strip along
its west and south edges, because cells that abut it lose most of their
pin access.

The floorplan follows the data flow from west to east, as the table
below gives with the figures of the floorplan report of route-10. The
band widths are set so that both bands reach the same density, which is
the area of their units in the synthesized netlist over their free area.
The SRAM block then moves by whole sites to where every SRAM pin edge
lies at least 0.35 um from a pair of core M5 straps, because detailed
routing failed on M4 with a pin edge 0.08 um from a pair (run route-03).

=============  ==================  ======  =======  =============================================
Region         x (um)              Width   Density  Contents
                                   (um)
=============  ==================  ======  =======  =============================================
Ingress band   2.160 to 59.616     57.456  60.6 %   port registers along the west edge, gather,
                                                    staging, ingress maps
SRAM block     59.616 to 125.456   65.840           16 SRAMs in four columns of four, bank
                                                    registers in two channels
Egress band    125.456 to 206.388  80.932  60.9 %   scheduler, lane bus, slot muxes beside their
                                                    port pins, egress maps, keep-out
=============  ==================  ======  =======  =============================================

The port registers are fenced into strips along their own edges at half
density, because the placer pulled them up to 150 um inwards towards
their logic. In route-10 the ingress strip holds 520 flops in 2.268 um
beside the west edge, and the egress strip holds 548 flops in 3.186 um
beside the east edge below the keep-out.

SRAM block
----------

The SRAM block spans y = 12.960 to 160.320 um. The table below gives the
columns and channels of route-10. The macro rows start at y = 12.960,
50.880, 88.800 and 126.720 um, and converter c uses row c mod 4.

==========  =====================  ===============================================
Part        x (um)                 Contents
==========  =====================  ===============================================
Column 1    59.616 to 67.976       bank 0 of converters 0 to 3, mirrored (MY)
Channel A   67.976 to 84.176       registers of converters 0 to 3
Column 2    84.176 to 92.536       bank 1 of converters 0 to 3 (R0)
Column 3    92.536 to 100.896      bank 0 of converters 4 to 7, mirrored (MY)
Channel B   100.896 to 117.096     registers of converters 4 to 7
Column 4    117.096 to 125.456     bank 1 of converters 4 to 7 (R0)
==========  =====================  ===============================================

Macros are placed in MY and R0 only, because their pins are on M4, and
both banks of a converter face its channel at the same height. Columns 2
and 3 stand back to back, because neither has pins on that side. Each
channel holds its converters' write registers, read address registers,
read-data registers and carry registers. The channels are 16.2 um wide,
because the kit's tap insertion leaves rows shorter than 14 um beside a
macro without taps. The floorplan script adds a tap at the west end of
any row that the tap insertion skips (none in route-10) and checks that
every row lies within 30 um of a tap. Macro rows are 4.32 um apart (16
cell rows, 90 M4 tracks), so that the gaps carry east-west wires on M2,
M4 and M6. Over the macros only M5 to M7 are free, and M6 is the only
east-west layer there.

The strips south (y = 2.160 to 12.960 um) and north (y = 160.320 to
172.260 um) of the block carry the wires between the bands on M2 and M4.
Global placement keeps out of both strips by soft blockages, because the
placer had filled the south strip with about 480 cells of the egress maps
and global routing overflowed there (run place-05, recorded with
route-04). The blockages are soft because taps and row end caps stand in
the strips.

Every east-west wire between the bands crosses at least one macro column.
The table below gives the tracks that cross one column over the core
height of 170.10 um. M6 straps take about 13 % of M6, the strips carry
tracks at the rate of the row gaps, and the usable tracks leave 25 % of
every layer to detailed routing.

=============================  ===========  =============  ======  ===========
Part of the column             Height (um)  Layers         Tracks  Usable
=============================  ===========  =============  ======  ===========
Over the four macros           134.40       M6             1,830   1,370
Three row gaps                 12.96        M2, M4, M6     730     550
Strips north and south         22.74        M2, M4, M6     1,280   960
Column                         170.10                      3,840   2,880
=============================  ===========  =============  ======  ===========

The traffic that the architecture needs across the block is given in the
table below.

=========================================  ======  ================
Traffic                                    Wires   Columns crossed
=========================================  ======  ================
Write buses of channel A (4 x 2 x 72)      576     1
Write buses of channel B (4 x 2 x 72)      576     1, 2, 3
Read lanes of channel A                    512     2, 3, 4
Read lanes of channel B                    512     4
Read addresses and enables (8 x 8 each)    128     2, 3, 4 (A), 4 (B)
Carry selects (8 x 6)                      48      2, 3, 4 (A), 4 (B)
Pointers and flush handshake (8 x 19)      152     1 to 4
Ring configuration of the egress side      150     1 to 4
=========================================  ======  ================

Column 1 is crossed by 1,454 of these wires, columns 2 and 3 by 1,478 and
column 4 by 1,502, just over half of the 2,880 usable tracks. The 16.2 um
channels and the 4.32 um gaps are therefore wide enough when the logic of
each band stays in its band. The map rows of each direction form a bank
of their own with its own read-back (``u_in_maps`` and ``u_out_maps``),
so the ingress maps are counted with the ingress band and the egress maps
with the egress band, and no map row bus crosses the block. In the placed
layout of route-10, 6,375 of the 6,385 named cells of the ingress maps
lie in the ingress band, and 6,187 of the 6,382 of the egress maps lie
east of the SRAM block.

Pins
----

The pins are placed by side as the table below gives, with the positions
of route-10. Data pins are fixed in slot order, so that each slot's
registers and mux sit beside their pins.

=========  =====  ===================================================================
Side       Layer  Ports
=========  =====  ===================================================================
West       M4     in_clk at y = 87.228 um (the middle of the edge), in_rst_n, and
                  in_data, in_valid, in_frame_start and in_emb_start from y = 2.316
                  to 172.092 um, port p in quarter p + 1 of the edge from the south
East       M4     out_clk at y = 129.708 um, 1 um below the keep-out, out_rst_n,
                  and out_data, out_valid and out_frame_start from y = 2.268 to
                  128.604 um
South      M5     ring ports from x = 36.780 to 87.756 um, scan_clk at x =
                  104.268 um, and scan_en, test_mode, test_pulses, scan_in and
                  scan_out from x = 114.732 to 189.228 um
North             none
=========  =====  ===================================================================

Power grid
==========

The grid is built as the table below gives. The M7 straps are the block's
supply pins, and signals and supplies stay within M1 to M7.

=====  ============================  ==========  ==========  ==========================================
Layer  Shapes                        Width (um)  Pitch (um)  Use
=====  ============================  ==========  ==========  ==========================================
M1     followpins                    0.018       0.54        rails of every cell row
M2     followpins                    0.018       0.54        over the M1 rails
M5     strap pairs                   0.120       5.40        core
M5     straps over each SRAM         0.120       1.08        cross the macro's M4 supply rails
M6     strap pairs                   0.288       5.40        east-west, over the macros as well
M7     strap pairs                   0.544       10.80       supply pins, 19 per net, three of each
                                                             ending at the keep-out
=====  ============================  ==========  ==========  ==========================================

The M6 to M7 vias are arrays at a cut pitch of 0.078 um, because the
stock arrays break the deck's cut spacing. The grid over the SRAM block
is sized for about 11 mW per macro, which is the Liberty clock energy
(1.345 pJ per edge on each of rclk and wclk, about 8.2 mW at these rates,
an estimate from the typical-only view) plus the 2.5 mW per SRAM that
sign-off adds.

Static IR drop is at most 3 % per rail. The flow measures it on the final
layout with the slow-corner libraries, the default activity, 2.5 mW added
to each SRAM and the supply fed at the M7 straps. In route-10 it read
7.05 mV (1.01 %) on VDD and 8.84 mV (1.26 %) on VSS at 0.70 V, for 138 mW
in all. On the layout of 07820a9 the flow read 0.83 % and 1.06 %, while
sign-off, with the workload's activity at the typical corner, read 1.05 %
and 1.67 % (run route-03). On the layout of route-10 sign-off read
1.77 % on VDD and 2.13 % on VSS (run signoff-05).

Clock trees
===========

Each fast tree starts at its controller's clock mux. Before the build
each controller moves to the median of its registers, so that the long
wire from the clock port becomes one buffered trunk. In route-12
``u_in_clock`` stands at (34.4, 63.3) um and ``u_out_clock`` at (114.9,
79.8) um, in channel B of the SRAM block. The trees are built of SLVT
clock buffers, BUFx4 to BUFx16f with a BUFx16f root, a register spread
aim of 30 ps and a slew aim of 50 ps at the slow corner. The root buffer
of each fast tree is then moved beside its clock mux, so that the mux
drives a short wire and the root buffer drives the trunk. In route-09
the root buffers stood in the middle of their trees, and the slow edge
from the mux took the out_clk insertion to 380.4 ps at SS. Nets that
drive tree buffers alone take a double-width, double-spacing rule (507
nets in route-12). The router writes their wire as taper, at the least
width and without the rule's spacing: in route-12 all 17,603.8 um of it,
on M2 to M7 (``scripts/clock_rule_wire.py`` on the final DEF), and in
route-10 22,819 um. Revision 2 keeps the rule and the router as they
were, so the trunks are routed at single width and spacing. The tree wires are estimated on M5, but no layer range is set
for them, and the router put the trunks on every layer from M1 to M7.
The ring tree reaches the map rows through their 256 row clock gates.

Each SRAM clock pin is driven by its access gate (section 3.1), which
stands beside the pin and drives it alone. The gates are taken off the
trees for the build and hung on them after it, in the place of a sibling
of the enable register's leaf buffer. The gates whose enable registers
share one leaf's feed net get a clock buffer of their own beside them,
fed from one net higher in parallel with that net's driver and sized at
about 1.5 drive units a gate (BUFx4 to BUFx16f, six buffers for the 32
gates in route-12). A gate's clock pin thus leads its enable register by
about one buffer, and the macro pin, one gate later, lands among the
registers. The gates take the SLVT flavor, as the tree buffers do, which
cuts their delay into the 25 fF pin by about a third at SS. Two earlier
ways failed the limits in the layout of revision 2 (run record *Runs
route-11, route-12 and signoff-06: closing revision 2*, section 2). Hung
straight on the net above the nearest leaf buffer, eight
gates and their wires slowed one in_clk net to a 204 ps slew and the
domain to 96.1 ps of skew, and fed through buffers from the nearest
leaf instead of the enable register's, some gates led their enable
registers by 63.2 ps. The macros' 50 ps hold (an estimate from the
typical-only view) is left to the delay cells of hold repair. The table
below gives the tree budgets beside the figures of route-12 at SS.

======================================  ==============  ===========================================
Item                                    Budget          Route-12, SS
======================================  ==============  ===========================================
Skew per fast domain, SRAM pins in      at most 60 ps   in_clk 29.6 ps, out_clk 21.5 ps
Insertion from the clock port,          at most 380 ps  in_clk 318.1 ps, out_clk 323.8 ps,
controller included, every mode                         scan_clk 319.1 ps
Gate clock pin after its enable         at most 60 ps   -41.7 to -6.6 ps
register
Gated SRAM pin slew                     at most 60 ps   31.7 ps (22.8 ps at typical)
                                        at typical
Gate delay into the macro pin           in the skew     at most 35.2 ps
Gate enable setup slack                 at least 0      126.6 ps
SRAM wclk after its write registers     in the skew     at most 22.0 ps
Read-data registers after their rclk    in the skew     at most 0.7 ps
======================================  ==============  ===========================================

The clock report reads each fast tree by launch and capture pairs. For
the worst setup path and the worst hold path of each pair kind it gives
the launch latency, the capture latency and their skew, which is the
capture latency less the launch latency after the reconvergence credit.
The table below gives these figures in ps at the slow corner for the
built block (run route-12), with its extracted parasitics, beside the
skew and insertion of each domain. in_clk and out_clk are timed in func,
where capture gives the same figures, and scan_clk in shift. A pair that
a domain does not have is marked none, because no output is timed on
in_clk, the SRAM write port launches no path, and no input is timed on
out_clk.

=========  ====================  ====================  ====================  ======  =========
Clock      Pair                  Setup launch,         Hold launch,          Domain  Insertion
                                 capture, skew         capture, skew         skew
=========  ====================  ====================  ====================  ======  =========
in_clk     register to register  297.2, 248.5, -15.0   251.2, 299.3, +14.4   29.6    318.1
in_clk     register to SRAM      297.9, 260.6, -3.7    248.2, 288.6, +6.7
in_clk     SRAM to register      none                  none
in_clk     port to register      300.0, 247.7, -52.3   249.4, 299.7, +50.4
in_clk     register to port      none                  none
out_clk    register to register  322.3, 260.9, -15.9   251.7, 304.1, -0.1    21.5    323.8
out_clk    register to SRAM      309.7, 258.4, -11.5   261.9, 311.1, +14.1
out_clk    SRAM to register      319.5, 252.6, -31.8   259.9, 312.3, +17.3
out_clk    port to register      none                  none
out_clk    register to port      318.6, 256.9, -26.5   257.8, 309.3, +16.3
scan_clk   register to register  284.1, 218.0, -15.0   217.3, 285.2, -0.1    37.0    319.1
scan_clk   register to SRAM      284.9, 230.1, -3.7    217.8, 275.5, +6.7
scan_clk   SRAM to register      300.6, 218.3, -31.8   225.6, 293.4, +17.3
scan_clk   port to register      289.2, 221.6, -67.6   220.8, 286.6, +65.8
scan_clk   register to port      285.6, 220.8, -54.7   223.5, 289.2, +55.6
Limit                                                                        60      380
=========  ====================  ====================  ====================  ======  =========

The skew limit applies to in_clk and out_clk, so the scan_clk skew is
given for information, as is the skew of port pairs. Both limits are met
at all three corners. At the fast corner the skew is 31.0 ps on in_clk
and 19.5 ps on out_clk, and the insertion is at most 204.3 ps. The ring
tree, which the report holds to neither limit, has 118.2 ps of skew and
301.4 ps of insertion at SS. The trees of route-03 missed both limits at
SS (run clock-01), with 85.8 ps of skew on in_clk and up to 433.9 ps of
insertion.

Budgets
=======

Sizes
-----

The main sizes follow from the rates and pipelines, as the table below
shows.

============================  ===============================================  ==============
Size                          Derivation                                       Value
============================  ===============================================  ==============
Staging per converter         at most 3 samples left after whole words, plus   11 samples
                              8 arriving in one cycle
Words written per cycle       11 div 4                                         2 (one per bank)
FIFO per converter            2 banks x 128 words x 4 samples                  1,024 samples
                                                                               (256 frames)
FIFO time at the full rate    256 frames at one frame per ingress cycle        171 ns
Pointer width                 128 pairs need 8 bits to tell full from empty    8 bits
Read sample index             8-bit pair pointer x 8 samples                   11 bits
Pointer loop                  6 in_clk + 9 out_clk periods, out_clk the        under 15
                              faster clock                                     ingress cycles
Arrivals during the loop      15 ingress cycles x 8 samples                    120 samples
Start threshold limit         1,024 - 8 (pair) - 120 (loop)                    896 samples
Carry registers               8 converters x 2 banks x 3 lanes x 16 bits       768 flops
Map storage                   2 x 4 ports x 32 phases x 32 bits                8,192 bits
============================  ===============================================  ==============

The start threshold of section 5 is limited so that no release depth can
overflow the FIFO. The loop from the ingress full check back to itself
holds five in_clk registers (the I5 write enables ``bank_wen``, the Gray
write pointer ``wr_ptr_gray``, the two flops of the read pointer's
synchronizer and the binary read pointer ``read_pairs``) and six out_clk
registers (the two flops of the write pointer's synchronizer, the binary
write pointer ``write_pairs``, the available count, the read sample index
``read_sample`` at E0 and the Gray read pointer ``rd_ptr_gray``). Each
register adds at most one period of its clock. Each of the two crossings
adds the wire to its first flop, bounded by one out_clk period in the
constraints, and one period of the receiving clock for a first flop that
resolves late. The loop therefore lasts at most 6 in_clk and 9 out_clk
periods, which is under 15 ingress cycles at both grades because out_clk
is the faster clock (9,756 against 9,990 ps at grade 1, 9,150 against
9,375 ps at grade 2). A converter receives at most 8 samples per ingress
cycle, so at most 120 samples arrive in that time. The ingress sees a fill
of up to the threshold plus one pair (8 samples), because the pointers
count whole pairs, plus those 120, which gives the limit of 896 samples
(``START_LIMIT`` in the frame scheduler). The arrivals are counted at 8
samples in every cycle of the loop, twice the sustained rate of section 1.

Cells and flops
---------------

The planned synthesized size at C = 8 is about 75,500 cells, and about
87,500 placed after scan, the trees and repair. The table below splits it
by unit, with the main flop groups, beside the registers that synthesis
kept in each unit of the built block (commit 44758fd). The registers of
the bank pairs count in the egress row. The pointer, flush and enable
synchronizers are built in the unit that receives them, so the last
built figure holds only the controllers and the reset synchronizers.

======================  ======  ======  ======  =========================================================
Unit                    Cells   Flops   Flops   Main flop groups
                                        built
======================  ======  ======  ======  =========================================================
Ingress crossbar        22,000  4,300   5,512   ports 524, gather 1,024, staging 1,408, write 1,152
Egress crossbar         26,400  4,112   4,432   read data 1,024, carry 768, transport 1,024, ports 548,
                                                selects 684, read enables and carry selects at E1 64
Frame scheduler          8,100  1,250   2,380   read index, read addresses and enables, carry selects,
                                                lane selects, phases, fs
Ring node               18,000  8,500   8,408   maps 8,192, control and status
Controllers, crossings   1,000    400      16   pointer and flush synchronizers, reset synchronizers
Total                   75,500  18,562  20,748
======================  ======  ======  ======  =========================================================

Each carry bit needs a multiplexer to hold its value, because the kit has
no flop with an enable, and a two-way select in front of its read-data
bit. With its flop that is three cells a bit, so the 768 carry bits add
about 2,300 cells to the egress row. The first synthesis of the RTL with
the carry registers (c4ea8ef) gave 78,786 cells, 20,748 of them registers.

The built block has 79,231 synthesized cells, 16 of them SRAMs, 90,675
placed cells and 103,455 final cells (run route-10). Tap, fill and decap
cells and the SRAMs are not counted in the last two. The SLVT share is
5.4 % synthesized, 5.3 % placed and 11.3 % final.

``CONVERTERS`` stays at 8 while the first synthesis fits sign-off (about
110,000 synthesized cells) and places within about 25 % of 80,000 cells.
The built block meets both.

Fast paths
----------

The fast paths are budgeted at the slow corner (SS, 0.63 V, 100 C) with a
5 % derate and 20 ps of setup uncertainty. The table below gives the
budget of an egress stage.

===========================================  ========
Item                                         ps
===========================================  ========
out_clk period                               640
Setup uncertainty                            -20
Derate, 5 % of 620                           -30
Left for clock-to-output, logic, wire        590
and setup
SRAM read stage (E1 to E2): clock-to-output  240
(218 plus 10 % on the typical-only view,
an estimate)
Slot mux stage (E3 to E4): six gate levels   about 250
and the lane bus, as planned
===========================================  ========

The port budgets count from the mean clock arrival at the registers of
their clock. An egress port register therefore has 640 - 288 - 20 =
332 ps, less the derate, for the lateness of its clock over that mean,
its clock-to-output and the wire to its pin. On the ingress side the
25 ps minimum input delay, counted from the same mean, has to cover for
hold how far a port register's clock lies above the mean, so delay cells
are expected on the input paths whose registers are clocked late.

Placement repairs only slew and load, which leaves the buffer chains of
that repair on the long nets from the slot muxes to the egress port
registers. A setup repair on the placement estimates therefore follows
placement, before the trees are built. On the placement of route-10,
which route-09 made and route-10 kept, it raised the worst slack from
-96.2 ps at an egress port register to +43.0 ps on in_clk and +18.3 ps
on out_clk.

Hold repair aims at 10 ps of slack in func and 20 ps in shift, above the
8 ps hold uncertainty. On route-06, whose repair aimed at 5 and 10 ps,
the flow read +0.8 ps of worst hold where sign-off read -5.3 ps in shift
at FF, so the aims were raised to cover the gap between the two timers.

That repair works on placement estimates, and the routed wires take part
of its margin. A hold ECO therefore runs on the routed block. It extracts
the routed wires, reads the parasitics at each corner, repairs the
shift-mode hold paths below 8 ps of slack and routes again only the nets
of the new, resized and moved cells. The margin stays under the 10 ps
that the scan links keep from the repair after the trees, so that the
ECO is aimed at the few paths that routing left short. The repair does
not stop at its margin, however, and in route-10 it went on inserting
cells after its second pass had lifted the worst hold to +13.2 ps. The
table below gives the ECO of route-10.

======================================  ==============================================
Item                                    Route-10
======================================  ==============================================
Endpoints under 8 ps                    2, both at the fast corner
Worst shift hold before                 -5.4 ps, from ``scan_in[0]`` to the first flop
                                        of its chain
Hold cells inserted, cells resized      852, 12
Nets routed again                       1,699
Router violations after                 0
Worst shift hold after                  +16.7 ps
======================================  ==============================================

The table below gives the worst slack of each clock of the built block
(run route-10) in ps, from the flow's timing of the final layout with its
extracted parasitics. Capture gives the func figures.

==========  =====  ==========  ========
Clock       Mode   Setup, SS   Hold, FF
==========  =====  ==========  ========
in_clk      func   +18.0       +16.7
out_clk     func   +18.3       +17.6
ring_clk    func   +3,801.7    +17.8
scan_clk    shift  +4,465.5    +16.7
==========  =====  ==========  ========

The worst setup paths are the gather on in_clk, from a slot mask
register to a gathered sample register, and the readiness count of the
scheduler on out_clk, from a start threshold register to an available
count register. The slot mux stage, from a transport register through
its fanout of 32 slot muxes to an egress port register, was the worst
path before the setup repair of placement. The worst shift hold is a
scan link between two partial map row registers of the ingress crossbar,
below the 20 ps aim of the shift repair. The SRAM read stage has
182.4 ps of setup slack at SS, an estimate because it rests on the
typical-only SRAM view.

Targets
-------

The targets of the statement of work are given in the table below, at SS,
0.63 V, 100 C with OCV, and hold also at FF.

=============================  ==============================================
Target                         Value
=============================  ==============================================
Setup uncertainty              20 ps on in_clk and out_clk, 200 ps on ring_clk
                               and scan_clk
Hold uncertainty               8 ps
Ingress input delay            267 ps max, 25 ps min
Egress output delay            288 ps max, -20 ps min
Ring and scan port delays      5.0 ns
Skew                           60 ps per fast domain, SRAM clock pins included
Insertion delay                380 ps from the clock port in every mode
SLVT share                     at most 25 % of cells
Starting utilization           56 %
Routing layers                 M1 to M7
Static IR drop                 within 3 % per rail, 2.5 mW per SRAM added
Egress read latency            at most 6 egress cycles (4 used, 5 for a carried word)
Throughput                     4 samples per ingress cycle per converter
Power on the workload          at most 180 mW at the typical corner (revision 2)
=============================  ==============================================

Power
-----

The block's power is the sign-off figure ``power_mw``. It is measured on
the final netlist at the typical corner in func mode, with extracted
parasitics and the switching activity of the testbench's workload run
(``test=workload``), which lasts 4,111.3 ns, 6,173 in_clk and 6,423
out_clk cycles. Revision 2 must draw at most 180 mW on that run, 25 %
below the 240.7 mW of release 1.1.

Release 1.1
~~~~~~~~~~~

Release 1.1 draws 240.7 mW on the workload (run power-01), split as the
table below gives. Every ``fakeregfile_128x64`` is charged 2.5 mW by the
locked sign-off limits. Its Liberty charges 1.345 pJ on every rising and
falling edge of wclk and of rclk, whether the port is enabled or not, so
the free-running SRAM clocks take more than half of the block, although
each port works in about one cycle of three on this workload.

======================================  ========================================  ======
Part                                    Derivation                                mW
======================================  ========================================  ======
Fixed SRAM power                        16 x 2.5 mW                               40.0
SRAM clock pins                         403,088 edges x 1.345 pJ in 4,111.3 ns    131.9
SRAM leakage, outputs and other pins    SRAM instances less their clock pins      3.2
Standard cells                          clock 10.6, sequential 29.3,              65.6
                                        combinational 25.6
Total                                                                             240.7
======================================  ========================================  ======

Budget of revision 2
~~~~~~~~~~~~~~~~~~~~

In revision 2 each SRAM clock pin is gated by its port's enable, so that
wclk gives one pulse, two edges, for each write and rclk one for each
read. The edge count then follows from the accesses of the workload, as
the table below gives.

=================================  ========================================  =========
Quantity                           Derivation                                Value
=================================  ========================================  =========
Writes, 16 SRAMs                   duty of wen_in x wclk cycles              32,463
Reads, 16 SRAMs                    duty of ren_in x rclk cycles              32,410
Share of cycles with an access     2,029 of 6,173 writes, 2,026 of 6,423     32.9 %,
                                   reads per SRAM                            31.5 %
Gated SRAM clock edges             2 x (32,463 + 32,410)                     129,746
Gated SRAM clock power             129,746 x 1.345 pJ in 4,111.3 ns          42.4 mW
=================================  ========================================  =========

The budget is derived in the table below, with the standard cells at
release 1.1's figure.

======================================  ========================================  ======
Part                                    Derivation                                mW
======================================  ========================================  ======
Fixed SRAM power                        16 x 2.5 mW                               40.0
SRAM clock pins, gated                  as above                                  42.4
SRAM leakage, outputs and other pins    as release 1.1                            3.2
Standard cells                          as release 1.1                            65.6
Estimate                                                                          151.3
Margin                                  16 % of the budget                        28.7
Budget                                  75 % of 240.7 mW, rounded down            180
======================================  ========================================  ======

The margin covers the 32 clock gates and their enables (about 0.1 mW)
and the changes of the layout. Hold repair that stops at its margin and
a swap of LVT and SLVT cells to RVT after routing can save at most
1.6 mW, which the estimate does not count. Clock gates on register
groups and the removal of unused reads are not needed for the budget.
The run record *Run power-01: power of release 1.1 by unit and cell*,
sections 4 and 7, gives the count for each SRAM and the weighing of
these changes.

The budget holds for the workload run only. At the full rate of
section 1 each port works in one cycle of two, and the gated SRAM clocks
alone would then take about 64.6 mW.

Revision 2 as built
~~~~~~~~~~~~~~~~~~~

The whole sign-off of route-12 (run signoff-06) measured 135.4 mW on the
workload, as the table below gives. The gated SRAM clock pins drew
42.4 mW, as estimated. The standard cells drew 15.3 mW less than in
release 1.1, mostly in the egress crossbar, because the SRAM model's
outputs no longer change at every rclk edge and the read data stands
still between reads (run record *Runs route-11, route-12 and signoff-06:
closing revision 2*, section 5).

======================================  ========================================  ======
Part                                    Derivation                                mW
======================================  ========================================  ======
Fixed SRAM power                        16 x 2.5 mW                               40.0
SRAM clock pins, gated                  129,752 edges x 1.345 pJ in 4,111.3 ns    42.4
SRAM leakage, outputs and other pins    SRAM instances less their clock pins      2.6
Standard cells                          clock 9.8, sequential 26.9,               50.3
                                        combinational 13.6
Total                                                                             135.4
======================================  ========================================  ======

Speed grades
============

Revision 3 is one netlist and one layout for two speed grades, a drop-in
replacement for release 2.0: the same function, ports, pin positions,
layers and order, outline, modes, port budgets in nanoseconds and
targets. Grade 1 runs the requirements' clocks. Grade 2 serves the
bridge's faster product, which pairs converters at 6.4 GS/s with
transmit lanes at 27.5 Gb/s (64b/66b payload 26.667 Gb/s). The ratio of
the fast clocks is the same at both grades, so every frame plan, latency
and throughput in cycles is unchanged.

=========  ====================  ====================  =========  =========
Grade      in_clk                out_clk               ring_clk   scan_clk
=========  ====================  ====================  =========  =========
1          1.5 GHz (666 ps)      1.5625 GHz (640 ps)   100 MHz    100 MHz
2          1.6 GHz (625 ps)      1.6667 GHz (600 ps)   100 MHz    100 MHz
=========  ====================  ====================  =========  =========

Constraints
-----------

The fast periods of both grades stand in one file,
``constraints/speed_grades.sdc``. The mode files (func, shift, capture)
are shared, and each grade has a folder of three short files that set the
grade and read them (``constraints/grade1/``, ``constraints/grade2/``).
Every figure that follows a period is derived from the grade's period
variables: the clocks, and each crossing bound, one period of its clock
(the resets, the pulse counts, the enables, the held lengths, release
depths and converter ports, the overflow requests and acknowledges, and
the map errors), or the shorter fast period for the Gray pointers and
the flush handshake. The port budgets keep their nanosecond values at
both grades, because the deframers' output timing and the framers' input
timing do not shrink with the clock. The layout closes at the grade of
its setting, ``SPEED_GRADE``, which is 2, the harder.

Sign-off judges the one build at both grades:
``signoff/euanthe_xbar.toml`` with the locked limits of grade 1 and
``signoff/euanthe_xbar_grade2.toml`` with those of grade 2. Both read the
same synthesized netlist, final netlist, DEF, GDS, parasitics and
design.json, whose clock periods are the bench's (grade 1), and each its
own mode files. The settings that both share stand in
``signoff/euanthe_xbar_shared.toml``. The planted faults of checks that
do not read the period stand in grade 1's configuration only; grade 2's
holds the one fault whose check reads it, a crossing bound left at
640 ps.

Stage budgets
-------------

The fast stages are budgeted at SS with a 5 % derate and 20 ps of setup
uncertainty at both grades, as the table below gives for an egress stage.
The ingress stages lose 41 ps alike (625 against 666 ps).

=====================================================  =======  =======
Item                                                   Grade 1  Grade 2
                                                       (ps)     (ps)
=====================================================  =======  =======
out_clk period                                         640      600
Setup uncertainty                                      -20      -20
Derate, 5 % of the rest                                -31      -29
Left for clock-to-output, logic, wire and setup        589      551
SRAM read stage, 218 plus 10 % on the typical-only     240      240
view (estimate)
Enable path of an SRAM clock gate, which leads its     536      498
enable register by up to 52.6 ps (run clock-03)
Ingress port register from the pin: period less        379      338
uncertainty and the 267 ps input budget
Egress port register to the pin: period less           332      292
uncertainty and the 288 ps output budget
=====================================================  =======  =======

Release 2.0 met grade 1 with +17.6 ps of worst setup slack at sign-off,
so grade 2 needed about 40 ps more on every path near critical before
the swap to higher Vt: the ingress gather, the scheduler's readiness
count and frame-start decision, and the egress slot mux.

Closure
-------

The plan's levers, in order of cost, were threshold voltage on critical
paths within the 25 % SLVT share, setup repair, placement of a stretched
unit by query in the floorplan script, and RTL restructuring that
changes nothing at the ports in cycles. The egress read latency stays at
four cycles, five for a carried word, and the spare egress stage stays
unused (section "Egress pipeline"). The floorplan inside the core was to
change only if three runs of the other levers left a path class that
missed by wire alone.

Release 2.0's RTL at grade 2 (run grade2-01) missed by 209.5 ps after
synthesis and by 114.4 ps after global route before the trees, in the
scheduler's readiness count (eight levels with two full adders, 10.9 ps
of wire) and the egress slot mux (a select register driving 15 loads
through one BUFx3, 48.5 ps of wire). Neither missed by wire. The flow's
setup repairs at grade 2's constraints, which take SLVT cells where they
gain, closed every class after the trees (+13.0 ps on out_clk at the
second global route, SLVT 13.4 %). No placement, RTL or floorplan change
was needed.

One change to the trees was needed. On the first routed block (run
grade2-02) the clock report found out_clk's skew at SS at 61.4 ps, over
the 60 ps limit: grade 2's placement gave out_clk a deeper tree, and a
BUFx8 sized at 1.5 drive units a gate fed five read gates spread over
three SRAM columns, so their macro pins came last. The gate buffers are
now sized at 2.5 drive units a gate (run grade2-03), which gives 46.7 ps.
The run record *Runs grade2-02 and grade2-03: closing revision 3 at speed
grade 2* gives each lever and class before and after.

The repairs of releases 3.0 and 3.1 were laid out with the same
floorplan, trees, settings and closure steps, each once; the current
build is run repair-02. The table below gives its figures.

=============================================  ==========================  ==========================
Figure (run)                                   Grade 1                     Grade 2
=============================================  ==========================  ==========================
Worst setup, sign-off, SS                      +57.0 ps (signoff-13)       +17.0 ps (signoff-12)
Worst hold, sign-off, FF                       +12.9 ps (signoff-13)       +12.9 ps (signoff-12)
Flow's final setup and hold (repair-02)        +45.1 ps, +9.7 ps (route    +5.4 ps, +15.6 ps
                                               check)
SLVT share, synthesized, placed, final         6.6 %, 8.3 %, 6.1 %         the same netlists
(repair-02)
Clock skew at SS, in_clk and out_clk           40.4 ps, 49.1 ps            40.4 ps, 49.1 ps
(repair-02)
Gate enable setup slack at SS (repair-02)      +170.5 ps                   +129.5 ps
Scan enable before the first capture pulse,    +1,123.3 ps, +773.1 ps      +1,000.2 ps, +653.1 ps
in_clk and out_clk, SS, worst flop
(repair-02)
=============================================  ==========================  ==========================

Capture is timed at grade 2 through the clock muxes, as func: each
controller issues its pulses at the grade's clock.

Power at grade 2
----------------

Sign-off's power check runs the workload with the clock that has the
most registers at its SDC period and lets the others run slower. That is
ring_clk (8,410 clock sinks against 6,942 on out_clk and 5,600 on in_clk
in the clock report of run repair-02, SRAM pins included),
so grade 2's check runs the same workload as grade 1's, with the fast
clocks at the bench's grade 1 periods, and its figure is grade 1's
activity on the same layout. The first grade 2 power check (run signoff-08) confirmed it: it ran
ring_clk at its SDC period of 10 ns, and in_clk and out_clk at the
bench's 0.666 and 0.64 ns against grade 2's 0.625 and 0.6 ns, as its
notes say.

The power at grade 2's clocks is therefore an estimate, from the
per-instance report of the power check (``scripts/power_breakdown.py``):
the internal and switching power of every instance outside the ring
domain is scaled by the larger clock ratio, 640 / 600 = 1.0667 (in_clk's
is 666 / 625 = 1.0656), and the leakage, the fixed SRAM power and the
ring domain stay as measured. The SRAM clock pins count in the scaled
part, since a gated pin gives two edges an access and the accesses come
per fast cycle.

The table below gives the figures in mW, each from the power check of
the run named and the breakdown of its per-instance report.

============================================  ==================  ==================  ==================  ==================
Figure                                        Release 2.0         Revision 3          Release 3.1         Repair of 3.1
                                              (signoff-07)        (signoff-08, -09)   (signoff-10, -11)   (signoff-12, -13)
============================================  ==================  ==================  ==================  ==================
Sign-off power, workload at grade 1's         135.38              136.13 at both      136.00 at both      136.47 at both
periods (grade 1's goal: at most 180)                             grades              grades              grades
Internal and switching power outside the      93.08               93.77               93.67               94.14
ring domain
Estimate at grade 2's clocks                  141.59              142.38              142.25              142.74
============================================  ==================  ==================  ==================  ==================

The static IR drop of sign-off on the current build, with the
workload's activity, is 1.86 % on VDD and 2.00 % on VSS (signoff-12,
limit 3 %). Scaled as if all of the block's current rose by the clock
ratio, an upper bound of the estimate, it stays below 1.98 % and 2.13 %
at grade 2's clocks. Neither estimate was measured: the bench runs the
fast clocks at grade 1's periods only.

Sign-off names
==============

The level is ``euanthe_xbar``. Its configuration is
``signoff/euanthe_xbar.toml``, which includes the locked
``signoff/euanthe_xbar.limits.toml``. The names used by the constraints,
the testbench and sign-off are listed in the table below.

==================  ===========================================================
Item                Names
==================  ===========================================================
Modes               ``func``, ``shift``, ``capture``
Clocks              ``in_clk``, ``out_clk``, ``ring_clk``, ``scan_clk``
Port prefixes       ``in_``, ``out_``, ``ring_``, ``scan_``, ``test_``
Throughput figure   ``bench_samples_per_cycle_per_channel``, from the sustained
                    workload run, at least 4.0
Own measurements    utilization, skew, insertion delay, SLVT share, egress read
                    latency, chain shift, capture pulse counts
==================  ===========================================================
