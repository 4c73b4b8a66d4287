..
   ----------------------------------------------------------------------
   clock-01.rst
   Clock report by launch and capture pair
   ----------------------------------------------------------------------

=====================================================
Run clock-01: clock report by launch and capture pair
=====================================================

1. Run
======

The clock report (``make check-clock``) was run at commit 6c48773 on a
copy of the final views of route-03 (commit 07820a9) in the build
folder, with two threads. It times every mode at the slow and the fast
corner, one session after the other, and took 2 min 3 s, against 38 s
for the report of route-03 on the same copy. An earlier run of the same
figures took 1 min 38 s on the shared machine. Each session spends about
2 s on the DEF, 2 s on the parasitics, 9 s on the constraints, whose port
budgets look up the mean arrival of the tree, and under 2 s on the pair
search.

2. Parasitics
=============

The report as make calls it read no parasitics, because only a
``CLOCK_REPORT_SPEF_*`` setting named a SPEF and none was set. Its
figures in route-03 came from cell delays and pin loads alone. A DEF is
now timed with the corner's SPEF that the hand-off writes beside it,
read before the constraints with ``clock_tree_built`` set, as in the
hand-off. The table below compares the domain figures in ps.

=========  ======  ===================  ===================
Clock      Corner  Skew, route-03 and   Insertion, route-03
                   clock-01             and clock-01
=========  ======  ===================  ===================
in_clk     slow    45.9, 85.8           262.7, 392.5
out_clk    slow    39.7, 58.0           262.7, 433.9
scan_clk   slow    39.7, 97.1           237.5, 418.3
in_clk     fast    27.2, 55.9           145.6, 234.4
out_clk    fast    22.6, 43.8           145.4, 259.4
scan_clk   fast    22.8, 57.5           132.2, 248.0
=========  ======  ===================  ===================

With parasitics the slow corner misses both limits, and the check fails
on 07820a9 with these lines::

    func slow in_clk: skew 85.76971400000002 ps over 60 ps
    func slow in_clk: insertion 392.476135 ps over 380 ps
    func slow out_clk: insertion 433.923553 ps over 380 ps
    shift slow scan_clk: insertion 418.277802 ps over 380 ps
    capture slow in_clk: skew 85.76971400000002 ps over 60 ps
    capture slow in_clk: insertion 392.476135 ps over 380 ps
    capture slow out_clk: insertion 433.923553 ps over 380 ps
    clock report: FAIL

The sign-off report of route-03 agrees in size. It gives a mean clock
arrival at SS of 382.4 ps for out_clk and 341.0 ps for in_clk in func,
midway between early and late, where this report gives late means of
415.0 and 375.0 ps. The trees were not changed in this run, so both
misses stand open on this layout.

3. Pairs
========

For in_clk and out_clk in func and capture, and for scan_clk in shift,
the report now gives the worst setup and hold path of each pair kind
with its launch latency, capture latency, skew and slack. The skew is
the capture latency less the launch latency after the reconvergence
credit. The latencies are read from the path's own report, so a port
path launches at the register that its budget refers to. Capture gave
the same figures as func at both corners. The slow corner is given in
the specification, section 11. The fast corner reads::

    mode     corner clock     pair      su_launch  su_capt su_skew su_slack  ho_launch  ho_capt ho_skew ho_slack
    func     fast  in_clk    reg_reg      207.2    181.1    -7.0   304.1     174.2    215.7    22.4     9.6
    func     fast  in_clk    reg_sram     228.0    164.0   -44.9   386.3     178.7    192.7    -5.2    12.1
    func     fast  in_clk    port_reg     217.3    171.2   -46.2   237.7     181.0    229.7    48.7    30.1
    func     fast  out_clk   reg_reg      247.4    199.0   -26.3   253.2     212.6    248.1     7.6    15.7
    func     fast  out_clk   reg_sram     245.7    189.2   -34.3   402.9     210.7    226.4   -11.8    22.0
    func     fast  out_clk   sram_reg     225.1    198.2     0.5   307.1     189.2    259.4    42.2   153.9
    func     fast  out_clk   reg_port     242.8    205.4   -10.1   200.1     198.2    241.0    20.7    26.8
    shift    fast  scan_clk  reg_reg      236.0    177.5   -26.3  9433.2     180.2    239.7    52.6     1.6
    shift    fast  scan_clk  reg_sram     239.9    163.8   -44.9  9540.3     178.6    204.6    -5.2    12.1
    shift    fast  scan_clk  sram_reg     213.7    176.7     0.6  9487.1     167.7    248.0    42.2   153.9
    shift    fast  scan_clk  port_reg     229.2    180.8   -48.3  4635.6     183.1    241.6    58.5    -4.8
    shift    fast  scan_clk  reg_port     241.2    183.1   -51.3  4638.3     190.9    229.2    31.4    38.0

The SRAM clock pins lead the registers that write them by far more than
the planned 20 ps. The worst setup path into an SRAM sees -77.4 ps of
skew at the slow corner on in_clk and scan_clk, and on in_clk it still
has 143 ps of slack. The port-to-register hold path of shift at the fast corner
(``in_frame_start[2]`` to ``u_ingress.port_frame_start[2]``) misses by
4.8 ps. The hand-off's own timing of the same layout gives the same
-4.8 ps, while the sign-off run of route-03 gave +1.3 ps as the worst
hold slack of shift at FF. The difference was not traced.

4. Bad input
============

The report was run in func alone with raised limits and then with a
skew limit just below the measured figure, and once with a SPEF that
does not exist. The table below gives the outcomes.

=====================================================  ======  ===========================================
Settings                                               Result  Line
=====================================================  ======  ===========================================
``SKEW_LIMIT_PS=90 INSERTION_LIMIT_PS=450``            PASS    ``clock report: PASS``
``SKEW_LIMIT_PS=85 INSERTION_LIMIT_PS=450``            FAIL    ``func slow in_clk: skew 85.76971400000002
                                                               ps over 85 ps``
``CLOCK_REPORT_SPEF_SLOW`` naming a missing file       FAIL    ``func slow: the session failed``
=====================================================  ======  ===========================================

The unit tests of the clock report passed on the small check case.

5. Not checked
==============

The pair figures have no limit of their own. The report fails only where
a fast domain has no register-to-register path, where a path report does
not show exactly one clock network delay on each side, or where the 100
worst paths of a path group all belong to other clocks. The check case
of the unit tests has no port budgets and no SRAM, so the port and SRAM
pairs were seen only on the routed block. ``make own-checks`` does not
build the hand-off, which writes the SPEF files, so the report fails
there unless the hand-off has run first.
