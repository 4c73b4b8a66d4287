..
   ----------------------------------------------------------------------
   faults-01.rst
   Planted faults of the own checks
   ----------------------------------------------------------------------

==========================================
Run faults-01: planted faults, own checks
==========================================

1. Run
======

Each own check of the block is planted with one bad input as a
``[[fault]]`` entry of the sign-off configuration, so that the command's
faults check shows it failing at every run. The faults check ran twice
with ``signoff run signoff/euanthe_xbar.toml --only faults --out
build/signoff-faults -j 4``, the second time at commit 4a43080. Both runs
passed 8 of 8 faults, in 480 s and 465 s.

The build folder held a copy of the synthesis and layout of the
reference build of 07820a9 (run route-03), 3.9 GB without its sign-off
folder. The file times of the copy were moved forward, in their order,
to after those of the checkout, so that make took every target as up to
date. The copies that the check makes were over 3 GB, so they left out
61 built files of over 1 MB and took those that the entries list under
``needs``.

2. Faults
=========

Each entry damages the copy that the check makes, then runs an own check
that must fail and print the given words, or the bench, an item of which
must go from pass to fail. The entries are listed in the table below.

=================  ====================================================  =====================
Entry              Damage                                                Check
=================  ====================================================  =====================
cut_scan_link      Scan input of flop 690 of 1,378 in chain 0            ``make check-scan``
                   (``u_ingress.delay_data[511]``) tied low in the
                   final netlist
tie_pulse_count    ``test_pulses[1]`` tied low at its input buffer in    ``make check-capture``
                   the final netlist
unreset_out_valid  ``out_valid`` left out of the egress reset branch     ``make check-xcheck``
                   (RTL patch)
slow_clock_leaf    In the final DEF, the in_clk leaf buffer of chain     ``make check-clock``
                   0's first flop changed from BUFx8 to the hold
                   buffer HB1xp67, both LVT
turn_sram          SRAM ``g_bank[0].u_bank.u_bank0.u_ram`` turned from   ``make floorplan-check``
                   FN to FS in the placed DEF
swap_to_slvt       Every RVT cell of the placed DEF made SLVT (73,399)   ``make vt-share-placed``
cut_straps         Each M7 strap keeps every fourth via to M6 in the     ``make ir-drop``
                   final database (292 kept, 876 removed)
late_bank_read     Each bank read of a running port passes three extra   bench
                   registers (RTL patch), which puts seven cycles
                   between the slot plan and the egress port register
=================  ====================================================  =====================

3. Results
==========

The table below compares each check on the clean copy and on the
damaged one, from the logs of the second run.

=========================================  =========================  ==========================
Figure                                     Clean copy                 Damaged copy
=========================================  =========================  ==========================
Scan shift, chain 0                        1,378 cycles, PASS         no shift found, 689 flops
                                                                      out of place
Capture pulses, u_out_clock, settings 2-3  2                          1
Unknown control outputs after reset        0 of 4,956 samples         249
in_clk skew, func, slow and fast           45.9 ps, 27.2 ps           146.2 ps, 77.6 ps
in_clk insertion, func, slow               262.7 ps                   362.9 ps
SRAM orientations                          all N or FN                one FS
SLVT share, placed                         8.6 %                      82.7 %
Static drop, VDD and VSS                   0.83 %, 1.06 %             5.52 %, 5.57 %
Bench runs passing                         12 of 12                   0 of 12
=========================================  =========================  ==========================

The faults check and two of the damaged checks reported::

    PASS  faults       8 of 8 items passed, 465 s
    pass late_bank_read | caught by bench:run/test=workload: %Error: frame_scheduler.sv:694:
         Assertion failed in euanthe_xbar_tb.dut.u_scheduler.unnamedblk33: 'assert' failed.
    MISS SRAM g_bank\[0\].u_bank.u_bank0.u_ram orientation FS is not MY or R0
    func slow in_clk: skew 146.16738900000001 ps over 60 ps

4. Notes
========

Every bench run stopped on the read alignment assertion at the first
valid slot whose bank was not read on its edge (729 ns into
``test=workload``), before any data check reported. The command's bench
build therefore ran the RTL assertions here, which differs from what run
bench-02 records.

make must find the build newer than the sources. Where a source is
touched after the build, ``floorplan-check``, ``vt-share-placed`` and
``ir-drop`` start to rebuild the layout in the copy, which lacks most
intermediate databases. The clean run of the command then fails, and the
faults check fails with it rather than passing.

The following was not checked:

- The faults ran on the layout of 07820a9 only. The late read patch was
  applied without error to the carry-register RTL of commit c4ea8ef, but
  not simulated there, and no layout of that RTL was at hand.
- The clock fault raises the insertion delay to 362.9 ps, under the
  380 ps limit, so it exercises the skew bound alone. A pin on the wrong
  edge was not planted; the floorplan fault is the macro orientation.
- The ``needs`` lists name files by the flow's stage names. A stage that
  is renamed drops out of the copies and breaks the entries that use it.
- One clean run of the clock report in this build folder, before the
  faults runs, printed the figures of run route-02 (in_clk skew 40.6 ps,
  5,970 out_clk sinks). It could not be repeated. Every later run, and
  the report of the reference build, gave 45.9 ps and 6,162 sinks. The
  cause was not found.
