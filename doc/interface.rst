================================
Euanthe-XBAR interface
================================

.. sectnum::

Ports
=====

The router ``euanthe_xbar`` carries four ingress ports, four egress ports,
a register-ring port and a test port. Bit i of slot s on port p is bit
128p + 16s + i of ``in_data`` or ``out_data``. Port widths do not depend on ``CONVERTERS``. The ports are listed in the
table below.

===================  =====  =====  ==========  ===============================================================
Name                 Dir    Width  Clock       Meaning
===================  =====  =====  ==========  ===============================================================
``in_clk``           in     1                  ingress clock, 1.5 GHz at speed grade 1, 1.6 GHz at grade 2
``in_rst_n``         in     1                  ingress reset, low active, asserted asynchronously
``in_data``          in     512    in_clk      8 slots of 16 bits per ingress port
``in_valid``         in     4      in_clk      port p carries samples in all 8 slots this cycle
``in_frame_start``   in     4      in_clk      first cycle of a frame of port p, qualified by ``in_valid``
``in_emb_start``     in     4      in_clk      first cycle of an extended multiblock, always also a frame start
``out_clk``          in     1                  egress clock, 1.5625 GHz at grade 1, 1.6667 GHz at grade 2
``out_rst_n``        in     1                  egress reset, low active, asserted asynchronously
``out_data``         out    512    out_clk     8 slots of 16 bits per egress port, 0 in an invalid slot
``out_valid``        out    32     out_clk     slot g = 8q + s carries a sample
``out_frame_start``  out    4      out_clk     egress port q is at phase 0 of a running frame
``ring_clk``         in     1                  ring clock, 100 MHz
``ring_rst_n``       in     1                  ring reset, low active, asserted asynchronously
``ring_in_valid``    in     1      ring_clk    ``ring_in_data`` holds a flit
``ring_in_data``     in     32     ring_clk    input flit
``ring_out_valid``   out    1      ring_clk    ``ring_out_data`` holds a flit
``ring_out_data``    out    32     ring_clk    output flit
``scan_clk``         in     1                  scan shift clock, 100 MHz
``scan_en``          in     1                  scan enable
``test_mode``        in     1                  test mode, 0 in functional use
``test_pulses``      in     2                  capture pulses, [0] ingress, [1] egress, 0 one pulse, 1 two
``scan_in``          in     16     scan_clk    scan chain inputs, stitched in layout
``scan_out``         out    16     scan_clk    scan chain outputs, stitched in layout, tied low in the RTL
===================  =====  =====  ==========  ===============================================================

Register ring
=============

Packets
-------

Every packet is two flits, each presented with ``ring_in_valid`` high, a
header flit followed by a data flit. Cycles with ``ring_in_valid`` low may come
between packets and between the two flits of one packet. The header fields
are given in the table below.

=======  ===========  ================================================
Bits     Field        Meaning
=======  ===========  ================================================
31:30    type         00 write request, 01 read request, 10 read or
                      write response, 11 reserved
29:24    hop          nodes still to pass before the addressed one
23:12    zero         written as 0
11:0     address      word address of the register
=======  ===========  ================================================

Each node handles a packet as the table below gives. Every input flit gives
one output flit exactly one ring_clk cycle later, and ``ring_out_valid``
and ``ring_out_data`` come from registers.

=======================  ===============================================================
Packet                   Output
=======================  ===============================================================
Request with hop not 0   header with hop reduced by 1, then the data flit unchanged
Write with hop 0         response header {10, 0, 0, address}, then the data flit
                         unchanged, whose value is written to the register
Read with hop 0          response header {10, 0, 0, address}, then the register value
Response or reserved     both flits unchanged
=======================  ===============================================================

The two routers on the bridge share one ring and are told apart by the
hop count, so neither needs a strap.

Registers
---------

Registers are 32 bits wide at word addresses. The map is given in the
table below. Other addresses read 0 and ignore writes, ``CONV[c]`` for c
at or above ``CONVERTERS`` reads 0, and unused bits read 0.

=================  ====================  ======  =====  ====================================
Address            Name                  Access  Reset  Contents
=================  ====================  ======  =====  ====================================
0x000 + 32p + ph   ``IN_MAP[p][ph]``     RW      none   ingress map row, port p, phase ph
0x080 + 32q + ph   ``OUT_MAP[q][ph]``    RW      none   egress map row, port q, phase ph
0x100 + p          ``IN_PORT[p]``        RW      0      ingress port control
0x104 + q          ``OUT_PORT[q]``       RW      0      egress port control
0x108 + c          ``CONV[c]``           RW      0      converter control
0x110              ``STATUS``            RW1C    0      overflow and map status
=================  ====================  ======  =====  ====================================

A map row holds eight 4-bit entries, as the table below gives.

===========  ==========  =============================================
Bits         Field       Meaning
===========  ==========  =============================================
4s+3         valid       slot s carries a sample
4s+2:4s      converter   converter whose sample slot s carries
===========  ==========  =============================================

The control registers hold the fields in the table below.

==============  ======  ===========  ==================================================
Register        Bits    Field        Meaning
==============  ======  ===========  ==================================================
``IN_PORT``     0       enable       port p delivers samples to its converters
``IN_PORT``     12:8    length       frame length in cycles minus 1 (1 to 32 cycles)
``OUT_PORT``    0       enable       port q runs its map
``OUT_PORT``    12:8    length       frame length in cycles minus 1 (1 to 32 cycles)
``OUT_PORT``    25:16   release      release depth in samples
``CONV``        0       enable       converter c is in use
``CONV``        5:4     in_port      ingress port that carries converter c
``CONV``        9:8     out_port     egress port of converter c (its group)
``STATUS``      7:0     overflow     bit c set when the FIFO of converter c overflowed,
                                     cleared by writing 1, kept by writing 0
``STATUS``      19:16   map_illegal  bit q set while egress port q runs and its map
                                     names a converter that is not an active member
                                     of its group, clear during a map walk (read
                                     only, writes ignored)
==============  ======  ===========  ==================================================

A converter is active when ``CONV[c].enable``, the enable of its ingress
port and the enable of its egress port are all set. The maps, lengths,
release depths and converter ports are held data. ``IN_PORT[p].enable``
covers ``IN_MAP[p]`` and the port's length, ``OUT_PORT[q].enable`` covers
``OUT_MAP[q]``, the port's length and its release depth, and the
converter's activity covers its ``in_port`` and ``out_port``. The fast
domains read the maps in every cycle. Each keeps copies of the other held
fields and loads them only while the covering enable, as synchronized in
that domain, is clear or the converter is inactive. A write of a length,
release depth or converter port while it is covered is therefore not seen
until the port is disabled or the converter inactive (the specification,
section 4.3).

Software must change a map only while the enable that covers it is
clear, and must disable a converter's egress port before it changes the
membership of that port's group. It writes the maps, lengths, release
depths and converter ports first, then the converter and ingress port
enables, and the egress port enable last, at least one packet after the
last configuration write. An enable may be written in the same packet as
the fields that it covers. The egress port's map walk then sees every
converter of its group active, and every member starts together. Scan
shift passes through every map and control register, so the whole
configuration is written again after a scan test.

An egress port starts a frame when every member of its group holds its
start threshold, the release depth plus the converter's samples per
output frame, limited to 896 samples (the specification, section 5). No
release depth loses data, and a sum above 896 acts as 896.

``ring_rst_n`` clears the control registers and the overflow bits of
``STATUS``, and the maps keep their values. ``STATUS`` reads 0 after
power-up whether or not ring_clk ran during the reset, provided that
in_clk ran while the ring reset was applied. ``in_rst_n`` clears no bit
of ``STATUS``, and an overflow just before it is still reported.

Order of events
===============

The table below gives the outcome wherever requests can meet on one
address or resource.

==========================================  ==========================================================
Case                                        Outcome
==========================================  ==========================================================
Ring write to a map row or a held field     The register takes the value at once. A length or release
while it is covered                         depth is not seen by the fast domain until the port's
                                            enable is cleared, and a converter port not until the
                                            converter is inactive. A map row is read at once, so the
                                            port's output is undefined from then on, and the count of
                                            samples per frame and the converters that the map names
                                            are not recomputed. Disabling the port and enabling it
                                            again flushes its converters and restores defined
                                            operation. A converter moved to another port with its
                                            egress port running keeps its old port in the fast
                                            domains until it is inactive.
Write, then read of one register in         The read returns the written value.
back-to-back packets
Read, then write of one register in         The read returns the old value.
back-to-back packets
Two writes of one register                  The later write holds.
Overflow event and a ``STATUS`` write       The new event wins, so the bit stays set.
clearing its bit in one ring_clk cycle
Overflow event and the data flit of a       The read returns the bit as it was before the event. The
``STATUS`` read in one ring_clk cycle       next read shows it set.
Overflows of several converters in one      Every overflow bit is set, and every group with an
cycle                                       overflowing member is flushed.
Full FIFO (overflow)                        The samples of that cycle are discarded, the overflow bit
                                            of the converter is set, and every active converter of the
                                            same egress group is flushed. The group's egress port
                                            abandons its current frame and goes idle, and the group
                                            restarts together at one extended-multiblock marker, an
                                            ingress cycle in which every ingress port of the group
                                            carries one (the specification, section 6).
Illegal egress map                          A map is illegal while a valid entry names a converter
                                            that is not an active member of port q's group, because
                                            the converter or its ingress port is disabled or the
                                            converter belongs to another egress port. Every format
                                            that the eight slots can hold is otherwise legal, provided
                                            that every member of the group has the same fs and
                                            receives samples at the same rate (the specification,
                                            section 4.1), which is not checked. While port q runs with
                                            an illegal map, ``STATUS[16+q]`` is set and the port
                                            abandons any frame, drives every slot invalid and takes no
                                            sample. The FIFOs of its group then fill and overflow and
                                            set their overflow bits. The flag is clear during a map
                                            walk.
Flush begins during a frame                 The egress port abandons the frame at once. Every slot is
                                            invalid from that cycle until a new frame starts, and no
                                            frame start is given for the abandoned frame's remainder.
Converter disabled during a frame           The ingress discards its samples from the cycle that the
                                            synchronized enable falls, and the egress treats it as
                                            flushing, so its port abandons the frame as above.
                                            Software must disable the egress port first, which flushes
                                            the rest of the group with it. If the port still runs, it
                                            flags its map and reads none of the other members, which
                                            fill and overflow. The converter, enabled again, cannot
                                            start alone, and the whole group restarts together after
                                            that overflow (the specification, section 5). Disabling
                                            one ingress port that feeds part of a group has the same
                                            outcome.
``in_frame_start`` without ``in_valid``     Ignored. The phase counter holds.
``in_frame_start`` before the frame         The phase restarts at 0 in that cycle. Samples already
length has run out                          taken from the cut frame stay in the FIFO.
No ``in_frame_start`` after the last        The phase wraps to 0 after the last phase of the
phase of a frame                            programmed length, so a port keeps its frames without a
                                            marker on each.
Slots of one ingress row naming one         The converter takes them in slot order, as consecutive
converter                                   samples.
Slots of two ingress ports naming one       Only the slots of the port in ``CONV[c].in_port`` are
converter                                   taken. The slots of the other port are discarded.
``in_emb_start`` without                    The marker is still taken (qualified by ``in_valid``
``in_frame_start``                          only), so an armed group starts there, at the current
                                            phase. The source must not send it.
Read request to an unmapped address         The response carries 0.
Write request to an unmapped address        The write is ignored and a response returns as usual.
Half packet cut by ring reset               The node forgets the header. A response header already sent
                                            on is not recalled, and the data flit of the cut packet, if
                                            it arrives after the reset, is decoded as a header, so
                                            software must resend the whole packet and skip the rest.
``in_valid`` low within a frame             No samples are taken and the phase holds. The order of
                                            samples is kept.
Read and write of one SRAM address in one   Never happens. The FIFO pointers keep writes at least one
cycle                                       pair away from every word that may still be read.
Reads of the bank pairs by the four egress  The order is free. A converter's bank pair is read only by
ports                                       the egress port of its group, and the read planning reads
                                            each bank at most once per cycle whatever the map's
                                            format. A port whose map names a converter of another
                                            group never reads that converter's bank pair (illegal
                                            egress map).
Writes of different converters              The order is free. Each converter writes only its own bank
                                            pair, at most one word per bank per cycle.
==========================================  ==========================================================

First access after each reset
=============================

The table below gives when each port accepts a transfer after its reset
ends. No port accepts a transfer while the logic behind it is in reset.

==============  =============================================================================
Reset           First access
==============  =============================================================================
``in_rst_n``    Samples in the first cycle after the synchronized reset ends are discarded,
                because every converter is in REQ. A group takes samples again from the first
                extended-multiblock marker of the group after the flush handshakes of all its
                members end.
``out_rst_n``   Every slot is invalid until the map walk and the flush handshake end and every
                converter of the group holds its start threshold (section 2.2).
``ring_rst_n``  A flit is accepted at any ring_clk edge at which the synchronized reset is high,
                which is from the third rising edge after ``ring_rst_n`` rises. A flit before
                that is ignored, so a packet must begin at or after that edge.
==============  =============================================================================

Response times
==============

The table below gives the worst-case times from an event to its effect,
in cycles of the clocks named, as the registers of the RTL set them. A
count starts at the edge named in the first column and ends at the edge
that loads the register of the second. A two-flop synchronizer counts as
two cycles of its receiving clock, its first flop taking the value on
the first edge after the launch. Each synchronizer in the last column
can add one more cycle of its receiving clock where the wire of the
crossing delays the value past that edge, and one more where its first
flop resolves late. len is the egress frame length in cycles.

==================================  ===============================  =====================  ==============
From                                To                               Worst case             Synchronizers
==================================  ===============================  =====================  ==============
Data flit of a write that clears    last valid slot of the port      7 out_clk              enable
the egress port's enable, or that
of a converter that its map names
or of the converter's ingress port
Fall of ``ring_rst_n``              last valid slot of every port    1 ring_clk, 7 out_clk  enable
Overflow, from the in_clk edge      last valid slot of the group's   1 in_clk, 7 out_clk    R
that ends its cycle                 port
Fall of ``in_rst_n``                last valid slot of every port    1 in_clk, 7 out_clk    R
Fall of ``out_rst_n``               every slot invalid               1 out_clk              none
End of a flush cause, at worst on   ingress port registers take the  6 out_clk, 6 in_clk    R, A or read
the in_clk edge that raises R       first marker that can start the                         pointer, R, A
                                    group
Data flit of the egress port        port waiting at phase 0 of its   len + 7 out_clk        enable
enable                              first frame
Write of the pair that brings the   first frame start at the port    1 in_clk, 9 out_clk    write pointer
last member to its threshold, from  register, the port waiting at
the in_clk edge that loads its      phase 0
write enables
Overflow, from the in_clk edge      ``STATUS[c]`` set                3 ring_clk             request
that ends its cycle
Data flit of a write that makes a   ``map_illegal[q]`` set           4 out_clk              enable
named converter inactive
Data flit of the egress port        ``map_illegal[q]`` set           len + 8 out_clk        enable
enable, illegal map
``map_illegal[q]`` set              ``STATUS[16+q]`` readable        2 ring_clk             flag
==================================  ===============================  =====================  ==============

A write that clears an enable reaches the scheduler after the enable's
synchronizer. The port state or the converter's activity follows on the
next edge, which also loads the last slot plan at E0, and E1 to E4 take
four more edges. A ring reset clears the control registers on the first
ring_clk edge after ``ring_rst_n`` falls and then acts as such a write.
An overflow or an ingress reset raises R on the next in_clk edge, and
the scheduler loads its last slot plan one edge after it sees R.

The flush handshake takes two out_clk cycles for R to be seen and one
for A and the cleared read pointer. The read pointer then takes three
in_clk cycles to be seen as 0 (its synchronizer and ``read_pairs``),
one more than A, and the step from REQ to DROP one more. The fall of R
takes three out_clk cycles to clear A, and the fall of A two in_clk
cycles to be seen. The step to ARM follows on the next edge, and the
start reads the marker one stage behind the port registers, so a marker
that they take on the edge at which the fall of A is seen already starts
the group, if every member is in ARM.

The members of a port's group are inactive while the port is disabled,
so they start to fill only after the enable, and the first frame
normally waits for the fill rather than for the map walk. The walk
counts len + 3 steps after the enable's synchronizer and one step into
the walk, and the check cycle follows. The write pointer reaches the
available count after its synchronizer and ``write_pairs``, and the frame
start enters E0 on the next edge and the port register four edges later.
An overflow bit of ``STATUS`` is set one ring_clk edge after the
request's synchronizer, and the map bits are read from their
synchronizers directly. A data flit on a later edge reads either. The
overflow request stands until the ring node has taken it, and
``in_rst_n`` does not clear it, so the time to ``STATUS[c]`` holds also
when the ingress reset falls within it (the specification, section 3.2).

Clock controllers
=================

Each fast clock reaches its domain through a clock controller, whose
registers are listed in the table below. They are clocked by the port
clock, are not reached from the register ring and are not on the scan
chains. The reset values hold from release 1.1, where ECO 1 added them to
the routed block, and are part of the RTL from revision 2. In release 1.0
neither register had a reset.

===============  ==================  =====  =====  ===============
Controller       Register            Width  Reset  Cleared by
===============  ==================  =====  =====  ===============
``u_in_clock``   ``pulse_count``     2      0      ``in_rst_n``
``u_in_clock``   ``capture_enable``  1      0      ``in_rst_n``
``u_out_clock``  ``pulse_count``     2      0      ``out_rst_n``
``u_out_clock``  ``capture_enable``  1      0      ``out_rst_n``
===============  ==================  =====  =====  ===============

The clear comes from the domain's synchronized reset in func mode and
from the reset pin itself in test mode. It acts on the edges of the port
clock, so that clock must run while the reset is asserted. With both
registers clear and ``test_mode`` high, the controller passes no pulse
of its fast clock until ``scan_en`` has risen and fallen. A domain reset
asserted in test mode holds its controller clear and so stops the
capture pulses of that domain. ``ring_rst_n`` has no controller to
clear.
