..
   ----------------------------------------------------------------------
   handoff-01.rst
   Hand-off views of 07820a9 and their read-back
   ----------------------------------------------------------------------

===================================================
Run handoff-01: hand-off views and their read-back
===================================================

1. Run
======

The views were written from the final stage of the route-03 build of
commit 07820a9, copied into a build folder of its own: ``layout/final``,
the final database, its SPEF, SDC, netlist, DEF and GDS, and the
floorplan settings. The copy holds no earlier stage, so make was given
the final database and GDS as old, and the scripts of commit 41cf601 ran
as follows::

    make handoff LAYOUT_THREADS=4 -o .../6_final.odb -o .../6_final.gds
    make handoff-check CHECK_THREADS=4 -o .../6_final.odb -o .../6_final.gds

Nothing else ran on the layout. The run times are given in the table
below.

==================  ==========  ==========  ===============================================
Target              Wall time   Peak RSS    Sessions
==================  ==========  ==========  ===============================================
``handoff``         4 min 32 s  2.5 GB      3 models, 9 slack by clock, 3 SDC with the
                                            three corners loaded
``handoff-check``   1 min 3 s   0.8 GB      9 on the routed block, 6 on the model
==================  ==========  ==========  ===============================================

2. Views before and after
=========================

The flow of 07820a9 wrote the model of each corner in the func session
after ``set_drive 0``, which left the driving cell in place with only a
warning from the router. The model of each corner is now written in a session with only that
corner loaded, from a copy of the constraints from which make deletes
every ``set_driving_cell`` line and then checks that none is left. The
table below compares the views.

===============  ====================================  ==================================================
View             07820a9                               handoff-01
===============  ====================================  ==================================================
Liberty          slow, fast                            slow, typical, fast; slow and fast byte for byte
                                                       as before
SPEF             slow, fast                            slow, typical, fast, one extraction
SDC              written at the slow corner alone      written with all three corners loaded, library
                                                       names taken out of the port drivers
LEF              pins, M7 straps, M1 to M7 closed      unchanged, now checked
Read-back        none                                  ``make handoff-check``
===============  ====================================  ==================================================

The router leaves port drivers out of its models. A slow and a fast model
written under the full constraints, driving cell included, were byte for
byte the models written without it, so the old ``set_drive 0`` did no
harm and the new copy of the constraints changes nothing in this
version. It stays, so that the model does not depend on that behaviour.

The abstract of 07820a9 already held what the hand-off needs. Every pin
lies on its edge, east pins below the keep-out, and M1 to M7, with the
implant layers, are closed over the whole outline, which covers the
keep-out and the SRAM block. The read-back now checks these.

3. Constraints at every corner
==============================

The first read-back of the new SDC views failed at the typical and fast
corners, in every mode. Each session stopped at the first port driver of
the SDC view, which named the slow library
``asap7sc7p5t_INVBUF_RVT_SS_nldm_211120``, and the compare step then
reported::

    typical func block: the session failed, see its log
    FAIL: typical_func.block.txt is missing
    hand-off read-back: FAIL

With several corners loaded, the router writes the first corner's
library into each ``set_driving_cell`` and repeats the SRAM's derate once
for each corner. ``flow/handoff_views.tcl`` now takes the library name
and the repeats out after writing, and the views read at all three
corners. The old views, written at the slow corner alone, named no
library, but their reference registers were the ones nearest the slow
mean only.

4. Read-back
============

The read-back passed. The model and the routed block agree within 0.55
ps on every port group at every corner, in func and in capture, which
gave the same figures. The table below gives the largest differences.
The full table stands in the Euanthe-XBAR integration notes, section 7.

=========  ==========================  =====================
Corner     Largest model - block       Port group
=========  ==========================  =====================
slow       -0.55 ps                    egress outputs, hold
typical    -0.24 ps                    egress outputs, setup
fast       -0.31 ps                    egress outputs, setup
=========  ==========================  =====================

Timed in a top without derates, the slow model's egress setup slack came
out 31.6 ps above the block's: its clock-to-output arcs carry no derate,
while its setup and hold tables do. The model top now takes the block's
derates, as a real top must.

5. Bad input
============

The read-back was run on a copy of the views in which the fast model was
the slow one. It failed on all 16 timing rows of the fast corner and on
the model's operating point::

    FAIL: fast func inputs_in_clk hold: model -53.33 ps, block 30.02 ps, -83.35 ps over 2.0 ps
    FAIL: fast func outputs_out_clk setup: model -125.07 ps, block 173.04 ps, -298.11 ps over 2.0 ps
    FAIL: euanthe_xbar_fast.lib: operating point {'nom_voltage': 0.63, 'nom_temperature': 100.0,
          'nom_process': 1.0}, the kit's fast corner is {'nom_voltage': 0.77, 'nom_temperature': 0.0,
          'nom_process': 1.0}
    FAIL: euanthe_xbar_fast.lib: library is named euanthe_xbar_slow
    hand-off read-back: FAIL

A model written with the driving cell could not serve as a bad input,
because it is the same file (section 2). The unit tests feed the compare
step one good case and seven bad ones (a model 3 ps off, another corner,
a missing pin, an unresolved SDC, a keep-out open on M6, a pin off its
edge, missing figures).

6. Against sign-off
===================

The router's timer reads less slack at the ports than sign-off did on
the same layout in route-03. The figures are given in the table below,
in ps.

===================================  ===========  ==============  ==========
Check                                handoff-01   Router, SPEF    Sign-off
                                                  of sign-off
===================================  ===========  ==============  ==========
func output setup, slow              +59.2        +64.9           +82.0
func output hold, slow               +98.1        +98.1           +119.4
shift input hold, fast               -6.2         not run         +1.3
===================================  ===========  ==============  ==========

The reference register is not the cause of the output gap: with
sign-off's register the router read +59.0 ps. For the shift hold at
``in_frame_start[2]`` it is 1.6 ps of the gap (-4.56 ps with sign-off's
register). The slack by clock of the flow showed the same miss before
(-4.8 ps, ``scan_clk`` hold in shift at the fast corner, resolved at that
corner alone). No sign-off check fails on it, so nothing is listed as
pending.

7. Not checked
==============

- Shift is not in the model, whose func constraints hold ``scan_clk``
  low. Its SDC view is only read and timed on the block.
- The SRAM's view is typical only. No worst path of the read-back passes
  an SRAM, so no figure there is an estimate, but model entries that rest
  on SRAM paths at the slow and fast corners are.
- The models were read by the router only, not by another timer.
- The GDS was opened only to check its top cell, its outline and that the
  SRAM cells are empty. The SPEF files were not compared with sign-off's
  extraction beyond the figures of section 6.
- ``make handoff-check`` was not part of CI or of ``make signoff`` when this run was made. Commit c9c060b added it to the own checks that ``make signoff`` runs; it is still not part of CI.
