..
   ----------------------------------------------------------------------
   bench-02.rst
   Bench, coverage and mutants of the read-ahead
   ----------------------------------------------------------------------

=============================================
Run bench-02: bench, coverage and mutants
=============================================

1. Runs
=======

The read-ahead of review finding S4 made two maps of the bench legal
that ``test=illegal_map`` expected to be flagged, and the bench was
extended to carry three-frame maps. The sign-off command's function
checks ran on the branch commits below with ``signoff run
signoff/euanthe_xbar.toml --only ...``, each with its own output folder
and 4 cores.

=======  ========  =========================  ======================================
Run      Commit    Checks                     Result
=======  ========  =========================  ======================================
1        548794c   lock, design, bench        11 of 12 pass on the RTL before the
                                              read-ahead; ``test=egress_s16`` fails
                                              as it should (both new maps flagged)
2        e7d54b6   lock, design, bench        11 of 12 pass; ``test=illegal_map``
                                              fails, because its maps became legal
3        b5fd2ef   coverage, mutants          27 of 30, control 19 of 20
4        09a36df   lock, design, bench        12 of 12 pass, 4.05 s of simulation
5        09a36df   coverage, mutants          lines 559 of 562, branches 170 of
                                              171; mutants 29 of 30, control 20 of 20
=======  ========  =========================  ======================================

The sign-off command builds the bench without assertions, so the RTL's
assertions were checked in a separate build with them on, at e7d54b6. No
assertion fired in the 11 runs that passed or in directed runs of the
M=4, S=10 framer at release depths 0, 1, 5, 9, 13 and 40 (6,230 samples
in order for each converter). With the idle read-ahead removed, the
alignment assertion fired, while the bench's data checks still passed,
since the SRAM model keeps its read data when not read.

The failure of run 1 on the RTL before the read-ahead read::

    BENCH FAIL at 7227.432 ns: bring-up: converter 2 did not restart (0 restarts, 2976 samples since)
    BENCH FAIL at 7271.300 ns: register 0x110 reads 0x000c00fc, expected 0x00000000 under mask 0x000f00ff

2. Cases
========

``test=egress_s16`` now carries, after its M=2, S=16 traffic, the M=4,
S=10 framer on egress port 3 and a three-phase map on port 2, with a
pace check on each converter's backlog. ``test=illegal_map`` flags M=4,
S=15 on port 3 and a map on port 1 that breaks the rule only at phase 0,
against the last phase, and carries a legal map whose phase 0 spans three
frames at residues 2 and 3. ``test=reset_ring`` writes and reads every
map row inverted, so that every map bit is seen at both values.

The three survivors of run 3 were killed by these additions: mutant 15
by the inverted map rows, mutants 27 and 100 by the illegal-map stages.
Each new check was thereby seen to fail on a bad input.

3. Open
=======

Mutant 14 survives. It gives converter 6's idle read-ahead the bank of
converter 4. A bank that is not read keeps its last word on its outputs
in the SRAM model, and that word is already the first word of the
waiting phase, so the idle read-ahead only repeats a read and no output
changes. This was reasoned from the RTL and not proved. The lines not
reached are the return of the ingress flush from DROP to REQ, which
needs a new flush cause while the request is being dropped.
