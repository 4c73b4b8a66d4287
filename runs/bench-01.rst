..
   ----------------------------------------------------------------------
   bench-01.rst
   Bench, coverage and mutant runs of the sign-off command
   ----------------------------------------------------------------------

===========================================
Run bench-01: bench, coverage and mutants
===========================================

1. Runs
=======

The sign-off command's function checks were run on the RTL with
``signoff run signoff/euanthe_xbar.toml --only ...``, each with its own
output folder and 4 cores. The table below gives the runs in order.

=======  ========  =========================  ===============================
Run      Commit    Checks                     Result
=======  ========  =========================  ===============================
1        d3ba1b1   lock, design, bench        12 of 12 runs pass, 90 s
2        d3ba1b1   coverage, mutants          lines 98.7 %, branches 98.6 %;
                                              mutants 22 of 30, control 14
                                              of 20 (fail)
3        e487748   mutants                    30 of 30, control 20 of 20
=======  ========  =========================  ===============================

The workload run printed ``FIGURE samples_per_cycle_per_channel 4.000`` in
every run, which sign-off records as ``bench_samples_per_cycle_per_channel``
against the goal of at least 4.0.

2. Cause and fix
================

The second run left eight mutants over all modules alive, among them::

    survivor 3 (all): rtl/frame_scheduler.sv:215: bit 1 of '~member[q] | usable' stuck at 1
    survivor 7 (all): rtl/reset_sync.sv:16: u_ring_reset.stage_first is never reset
    survivor 25 (all): rtl/ring_node.sv:135: 'address[7:0] == 8'(row)' stuck at 1
    survivor 27 (all): rtl/frame_scheduler.sv:162: 'converter_enable[c] & in_enable[...]' stuck at 1

The bench always paired converters 2q and 2q+1 on egress port q, wrote only
the map rows that a run used, never presented a ring flit one edge before
the release of the ring reset, and never read STATUS while a named
converter was off. The bench now spreads the converters over every egress
port and slot and over both banks and all four lane offsets, rotates egress
groups across ingress ports, writes and reads back all 256 map rows around
a ring reset, checks the exact release edge of each reset, reads STATUS
while a converter or its ingress port is off, restarts an overflowing group
of unequal sample rates at one marker, and counts the phase advance of one
and two capture pulses at the egress ports. The third run caught every
drawn mutant.

3. Not checked
==============

The RTL changed between runs 2 and 3, so the draw changed, and five of the
survivors of run 2 (the group start, the egress activity, the walker's port
index, an ingress marker port and the offset check) were not drawn again.
Tests aimed at them are in the bench, but no mutant run has shown them
caught. One survivor of an intermediate run, the egress answer to a
request during an egress reset, changes only the cycle in which the
handshake completes, which the specification leaves free, and no port-level
test catches it.
