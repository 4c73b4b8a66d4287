# ----------------------------------------------------------------------
# flow.mk
# Layout stages from netlist to final views
# ----------------------------------------------------------------------

ifndef ROUTER_EXE
include tools/layout.mk
endif

LAYOUT_DIR      ?= build/layout
LAYOUT_FLOW     ?= flow
LAYOUT_THREADS  ?= 8
LAYOUT_RESULTS  := $(LAYOUT_DIR)/results/asap7/euanthe_xbar/base
LAYOUT_LOGS     := $(LAYOUT_DIR)/logs/asap7/euanthe_xbar/base
LAYOUT_FINAL    := $(LAYOUT_DIR)/final
ROUTE_OVERFLOW_LIMIT ?= 100
LAYOUT_NETLIST  ?= build/synth/euanthe_xbar.v
LAYOUT_SDC_FILE ?= flow/flow.sdc
LAYOUT_CONFIG   := $(LAYOUT_FLOW)/config.mk
# Shared mode files, the periods of each grade and each grade's mode files
LAYOUT_CONSTRAINTS = $(wildcard constraints/*.sdc constraints/grade*/*.sdc)
# Mode files of the grade that the layout closes at
LAYOUT_GRADE_SDC = $(abspath constraints/grade$(SPEED_GRADE))
LAYOUT_LEFS      = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, \
                     asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                     asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)
LAYOUT_MAKE      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                     DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) \
                     NETLIST=$(abspath $(LAYOUT_NETLIST)) \
                     SDC_FILE=$(abspath $(LAYOUT_SDC_FILE)) \
                     WORK_HOME=$(abspath $(LAYOUT_DIR)) \
                     OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(LAYOUT_THREADS)
LAYOUT_RUN       = $(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath $(LAYOUT_FLOW)/$(1).tcl) RUN_LOG_NAME_STEM=$(2)
LAYOUT_DEF       = LAYOUT_ODB=$(abspath $<) LAYOUT_DEF=$(abspath $@) \
                     $(ROUTER_EXE) -threads $(LAYOUT_THREADS) -exit $(LAYOUT_FLOW)/write_def.tcl

.PHONY: floorplan place groute cts grt route eco final layout-handoff handoff-check ir-drop final-paths

floorplan: $(LAYOUT_DIR)/euanthe_xbar.floorplan.def
place: $(LAYOUT_DIR)/euanthe_xbar.floorplan.def $(LAYOUT_DIR)/euanthe_xbar.placed.def
groute: $(LAYOUT_RESULTS)/3_6_groute.odb
cts: $(LAYOUT_RESULTS)/4_cts.odb
grt: $(LAYOUT_RESULTS)/5_1_grt.odb
route: $(LAYOUT_RESULTS)/5_route.odb
eco: $(LAYOUT_RESULTS)/5_2_route.odb
final: $(addprefix $(LAYOUT_FINAL)/euanthe_xbar, .def .gds .v)
layout-handoff: final $(LAYOUT_FINAL)/handoff.done

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------
$(LAYOUT_DIR)/floorplan.mk: $(LAYOUT_FLOW)/floorplan.py $(LAYOUT_NETLIST)
	mkdir -p $(LAYOUT_DIR)
	python3 $(LAYOUT_FLOW)/floorplan.py $(LAYOUT_NETLIST) $@ $(LAYOUT_LEFS)

# ----------------------------------------------------------------------
# Netlist into the database
# ----------------------------------------------------------------------
# The constraints are sourced from their own folder, so that the mode
# files find the common file beside them.
$(LAYOUT_RESULTS)/1_synth.odb: $(LAYOUT_NETLIST) $(LAYOUT_SDC_FILE) $(LAYOUT_CONSTRAINTS) \
                              $(LAYOUT_CONFIG)
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(LAYOUT_SDC_FILE))" > $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_MAKE) do-1_synth

# ----------------------------------------------------------------------
# Floorplan: outline, keep-out, SRAMs, taps, pins, scan swap, grid
# ----------------------------------------------------------------------
$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_RESULTS)/1_synth.odb $(LAYOUT_DIR)/floorplan.mk \
                                   $(addprefix $(LAYOUT_FLOW)/, floorplan.tcl scan.tcl pdn.tcl keepout.tcl release_1.1_pins.def)
	$(LAYOUT_MAKE) do-floorplan

$(LAYOUT_DIR)/euanthe_xbar.floorplan.def: $(LAYOUT_RESULTS)/2_floorplan.odb
	$(LAYOUT_DEF)

# ----------------------------------------------------------------------
# Placement: chains, pins, timing-driven placement, repair, legalizing,
# setup repair
# ----------------------------------------------------------------------
$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/2_floorplan.odb $(LAYOUT_FLOW)/scan.tcl \
                               $(LAYOUT_FLOW)/place_repair.tcl
	rm -f $(LAYOUT_RESULTS)/3_6_place_repair.odb
	$(LAYOUT_MAKE) do-place
	$(call LAYOUT_RUN,place_repair,3_6_place_repair)
	cp $(LAYOUT_RESULTS)/3_6_place_repair.odb $@

$(LAYOUT_DIR)/euanthe_xbar.placed.def: $(LAYOUT_RESULTS)/3_place.odb
	$(LAYOUT_DEF)

# ----------------------------------------------------------------------
# Global route of the placed block, judged before any detailed routing
# ----------------------------------------------------------------------
$(LAYOUT_RESULTS)/3_6_groute.odb: $(LAYOUT_RESULTS)/3_place.odb \
                                  $(addprefix $(LAYOUT_FLOW)/, groute.tcl route_layers.tcl path_classes.tcl)
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath $(LAYOUT_FLOW)/groute.tcl) RUN_LOG_NAME_STEM=3_6_groute

# Final timing at a grade other than the closing one, for the route check
$(LAYOUT_LOGS)/6_report_grade%.log: $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_FLOW)/final_grade.tcl \
    $(LAYOUT_CONSTRAINTS)
	echo "set ::clock_tree_built 1; source $(abspath constraints/grade$*)/func.sdc" \
	  > $(LAYOUT_RESULTS)/6_grade$*_func.sdc
	FINAL_GRADE=$* $(call LAYOUT_RUN,final_grade,6_report_grade$*)
	grep -q "^worst slack min" $@

# Near-critical setup paths of the routed block by class, for the closure
# record; nothing else reads the report
final-paths: $(LAYOUT_DIR)/reports/asap7/euanthe_xbar/base/6_final_paths.txt

$(LAYOUT_DIR)/reports/asap7/euanthe_xbar/base/6_final_paths.txt: $(LAYOUT_RESULTS)/6_final.odb \
    $(addprefix $(LAYOUT_FLOW)/, final_paths.tcl path_classes.tcl)
	$(call LAYOUT_RUN,final_paths,6_final_paths)
	test -f $@

# ----------------------------------------------------------------------
# Pictures of the placed layout, bare and with global-route overflow
# ----------------------------------------------------------------------
$(LAYOUT_DIR)/layout_placed.png: $(LAYOUT_DIR)/euanthe_xbar.placed.def $(LAYOUT_FLOW)/picture.py
	python3 $(LAYOUT_FLOW)/picture.py $< $@

$(LAYOUT_DIR)/layout_groute.png: $(LAYOUT_DIR)/euanthe_xbar.placed.def $(LAYOUT_RESULTS)/3_6_groute.odb \
                                 $(LAYOUT_FLOW)/picture.py
	python3 $(LAYOUT_FLOW)/picture.py $< $@ \
	  $(LAYOUT_DIR)/reports/asap7/euanthe_xbar/base/3_6_groute_congestion.rpt

# ----------------------------------------------------------------------
# Clock trees, SRAM clock pins, repair on the built trees
# ----------------------------------------------------------------------
# The run target pipes its log, so each stage proves itself by the
# database that it writes.
$(LAYOUT_RESULTS)/4_1_cts.odb: $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_CONFIG) \
                               $(addprefix $(LAYOUT_FLOW)/, clock_tree.tcl cts.tcl)
	rm -f $@
	$(call LAYOUT_RUN,clock_tree,4_1_cts)
	test -f $@

# Shift-mode hold, under the sign-off mode's own constraints
$(LAYOUT_RESULTS)/4_2_shift_hold.odb: $(LAYOUT_RESULTS)/4_1_cts.odb $(LAYOUT_FLOW)/shift_hold.tcl \
                                      $(LAYOUT_CONSTRAINTS)
	rm -f $@
	echo "set ::clock_tree_built 1; source $(LAYOUT_GRADE_SDC)/shift.sdc" > $(LAYOUT_RESULTS)/4_2_shift.sdc
	$(call LAYOUT_RUN,shift_hold,4_2_shift_hold)
	test -f $@

$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/4_2_shift_hold.odb
	cp $< $@

# ----------------------------------------------------------------------
# Global route with repair on its parasitics
# ----------------------------------------------------------------------
$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb $(LAYOUT_FLOW)/route_layers.tcl
	$(LAYOUT_MAKE) do-5_1_grt
	test -f $@

# ----------------------------------------------------------------------
# Detailed route on M2 to M7 with antenna repair
# ----------------------------------------------------------------------
# Detailed routing starts only where the last global route, after the
# repairs, left less overflow than the limit. Violations that the first
# call leaves get further calls (flow/route_rounds.tcl).
$(LAYOUT_RESULTS)/5_2_1_droute.odb: $(LAYOUT_RESULTS)/5_1_grt.odb $(LAYOUT_FLOW)/route_rounds.tcl
	@overflow=$$(sed -n 's/.*exceed the adjusted capacity by \([0-9]*\) tracks.*/\1/p' $(LAYOUT_LOGS)/5_1_grt.log | tail -1); \
	echo "global route overflow $${overflow:-0} tracks, limit $(ROUTE_OVERFLOW_LIMIT)"; \
	test $${overflow:-0} -le $(ROUTE_OVERFLOW_LIMIT)
	rm -f $(LAYOUT_RESULTS)/5_2_route.odb
	$(LAYOUT_MAKE) do-5_2_route
	mv $(LAYOUT_RESULTS)/5_2_route.odb $@

# The first route's database is kept while it lasts, but a copy of the
# build without it (the planted faults of sign-off copy only the files
# that they name) must not route the block again.
.SECONDARY: $(LAYOUT_RESULTS)/5_2_1_droute.odb

# ----------------------------------------------------------------------
# Hold ECO on the routed block
# ----------------------------------------------------------------------
# Shift-mode hold read on the extracted wires, repaired, and the touched
# nets routed again (flow/eco_hold.tcl).
$(LAYOUT_RESULTS)/5_2_2_eco_hold.odb: $(LAYOUT_RESULTS)/5_2_1_droute.odb $(LAYOUT_FLOW)/eco_hold.tcl \
                                      $(LAYOUT_CONFIG) $(LAYOUT_CONSTRAINTS)
	rm -f $@
	echo "set ::clock_tree_built 1; source $(LAYOUT_GRADE_SDC)/shift.sdc" > $(LAYOUT_RESULTS)/5_2_eco.sdc
	$(call LAYOUT_RUN,eco_hold,5_2_2_eco_hold)
	test -f $@

# ----------------------------------------------------------------------
# Threshold swap for leakage
# ----------------------------------------------------------------------
# Cells off the clock paths go to a higher threshold where setup in the
# flow, capture and shift modes keeps its margin. No cell moves and no
# wire changes (flow/vt_swap.tcl).
$(LAYOUT_RESULTS)/5_2_route.odb: $(LAYOUT_RESULTS)/5_2_2_eco_hold.odb $(LAYOUT_FLOW)/vt_swap.tcl \
                                 $(LAYOUT_CONFIG) $(LAYOUT_CONSTRAINTS)
	rm -f $@
	echo "set ::clock_tree_built 1; source $(LAYOUT_GRADE_SDC)/capture.sdc" > $(LAYOUT_RESULTS)/5_2_capture.sdc
	$(call LAYOUT_RUN,vt_swap,5_2_3_vt_swap)
	test -f $@

# ----------------------------------------------------------------------
# Filler and decap cells
# ----------------------------------------------------------------------
$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_2_route.odb
	$(LAYOUT_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc
	test -f $@

# ----------------------------------------------------------------------
# Final database, DEF, netlist, parasitics and merged GDS
# ----------------------------------------------------------------------
$(LAYOUT_RESULTS)/6_final.odb: $(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_FLOW)/final.tcl
	rm -f $@
	$(LAYOUT_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(call LAYOUT_RUN,final,6_report)
	test -f $(LAYOUT_RESULTS)/6_final.spef

$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/6_final.odb
	$(LAYOUT_MAKE) do-gds
	test -f $@

$(LAYOUT_FINAL)/euanthe_xbar.def $(LAYOUT_FINAL)/euanthe_xbar.v: $(LAYOUT_RESULTS)/6_final.odb
	mkdir -p $(LAYOUT_FINAL)
	cp $(LAYOUT_RESULTS)/6_final$(suffix $@) $@

$(LAYOUT_FINAL)/euanthe_xbar.gds: $(LAYOUT_RESULTS)/6_final.gds
	mkdir -p $(LAYOUT_FINAL)
	cp $< $@

# ----------------------------------------------------------------------
# Static drop of each rail, with the SRAMs' power added
# ----------------------------------------------------------------------
IR_DROP_LIMIT_PCT ?= 3

$(LAYOUT_FINAL)/ir_drop.txt: $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_FLOW)/ir_drop.tcl
	mkdir -p $(LAYOUT_FINAL)
	rm -f $@
	IR_DROP_REPORT=$(abspath $@) $(call LAYOUT_RUN,ir_drop,6_ir_drop) CORNERS=slow
	test -s $@

ir-drop: $(LAYOUT_FINAL)/ir_drop.txt
	cat $<
	awk 'NR > 1 { rails++ } NR > 1 && $$3 > $(IR_DROP_LIMIT_PCT) { bad = 1 } \
	  END { if (rails != 2) bad = 1; print (bad ? "FAIL" : "PASS") ": limit $(IR_DROP_LIMIT_PCT) %"; exit bad }' $<

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------
HANDOFF_MODES   ?= func shift capture
HANDOFF_CORNERS ?= slow typical fast
HANDOFF_GRADES  ?= $(SPEED_GRADES)
HANDOFF_WORK     = $(LAYOUT_DIR)/handoff
HANDOFF_SDC_DIR  = $(HANDOFF_WORK)/constraints

# Grade 1 keeps the view names of release 2.0. The views of any other
# grade carry it after the block name (euanthe_xbar_grade2_func.sdc).
handoff_tag      = $(if $(filter 1,$(1)),,grade$(1)_)
HANDOFF_VIEWS    = $(addprefix $(LAYOUT_FINAL)/euanthe_xbar, .lef \
                     $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                     $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES), \
                       _$(call handoff_tag,$(grade))$(mode).sdc)))
HANDOFF_TAG_SH   = tag=$$(test $$grade = 1 || echo grade$${grade}_)

# The layout runs the slow and fast corners only. The typical one takes
# the kit's TT libraries and the SRAM's only view.
HANDOFF_RUN      = $(call LAYOUT_RUN,$(1),$(2)) HANDOFF_DIR=$(abspath $(LAYOUT_FINAL)) \
                     TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

# The model is written from a copy of the constraints without port
# drivers, so that a top counts its own driver once.
$(HANDOFF_SDC_DIR)/grade1/func.sdc: $(LAYOUT_CONSTRAINTS)
	rm -rf $(HANDOFF_SDC_DIR) && mkdir -p $(HANDOFF_SDC_DIR)
	cp -r constraints/. $(HANDOFF_SDC_DIR)/
	sed -i '/^[[:space:]]*set_driving_cell/d' $(HANDOFF_SDC_DIR)/*.sdc
	! grep -rn set_driving_cell $(HANDOFF_SDC_DIR)

# Each run pipes its log, so each view proves itself by its file. One
# session a corner for the slack by clock and the model, so that no view
# mixes the libraries of two corners. The constraints of each mode are
# written with every corner loaded.
#
# The model's arcs do not depend on the clock periods, so one model a
# corner, written from grade 1's func constraints, serves every grade.
# The slack and the constraints are written at each grade.
$(LAYOUT_FINAL)/handoff.done: $(LAYOUT_RESULTS)/6_final.odb $(HANDOFF_SDC_DIR)/grade1/func.sdc \
                              $(LAYOUT_CONSTRAINTS) \
                              $(addprefix $(LAYOUT_FLOW)/, handoff.tcl handoff_model.tcl handoff_views.tcl)
	mkdir -p $(LAYOUT_FINAL)
	rm -f $@ $(HANDOFF_VIEWS) $(LAYOUT_FINAL)/timing_*.txt
	set -e; for corner in $(HANDOFF_CORNERS); do \
	  cp $(LAYOUT_RESULTS)/6_final.spef $(LAYOUT_FINAL)/euanthe_xbar_$$corner.spef; \
	  HANDOFF_SDC=$(abspath $(HANDOFF_SDC_DIR)/grade1/func.sdc) \
	    $(call HANDOFF_RUN,handoff_model,6_handoff_model_$$corner) CORNERS=$$corner; \
	  test -s $(LAYOUT_FINAL)/euanthe_xbar_$$corner.lib; \
	  for grade in $(HANDOFF_GRADES); do $(HANDOFF_TAG_SH); for mode in $(HANDOFF_MODES); do \
	    HANDOFF_GRADE=$$grade HANDOFF_MODE=$$mode HANDOFF_SDC=$(abspath constraints)/grade$$grade/$$mode.sdc \
	      $(call HANDOFF_RUN,handoff,6_handoff_$${tag}$${corner}_$${mode}) CORNERS=$$corner; \
	    test -s $(LAYOUT_FINAL)/timing_$${tag}$${corner}_$${mode}.txt; \
	  done; done; \
	done
	set -e; for grade in $(HANDOFF_GRADES); do $(HANDOFF_TAG_SH); for mode in $(HANDOFF_MODES); do \
	  HANDOFF_GRADE=$$grade HANDOFF_MODE=$$mode HANDOFF_SDC=$(abspath constraints)/grade$$grade/$$mode.sdc \
	    $(call HANDOFF_RUN,handoff_views,6_handoff_views_$${tag}$$mode) CORNERS='$(HANDOFF_CORNERS)'; \
	  test -s $(LAYOUT_FINAL)/euanthe_xbar_$${tag}$$mode.sdc; \
	done; done
	test -s $(LAYOUT_FINAL)/euanthe_xbar.lef
	touch $@

# ----------------------------------------------------------------------
# Read-back of the hand-off views
# ----------------------------------------------------------------------
# The model is timed in a top of its own against the routed block with
# its parasitics. It is written in func mode, so shift, whose ports run
# on scan_clk, is timed on the block alone, which still reads its
# constraints at every corner. Each grade is read back under the
# constraint views of that grade, against the one model, and gets a
# separate report.
HANDOFF_CHECK_DIR    ?= $(HANDOFF_WORK)/readback
HANDOFF_CHECK_VIEWS  ?= $(LAYOUT_FINAL)
HANDOFF_CHECK_MODES  ?= func capture
HANDOFF_TOLERANCE_PS ?= 2

.PHONY: handoff-check
handoff-check: $(LAYOUT_FINAL)/handoff.done scripts/handoff_readback.tcl scripts/handoff_readback.py
	test -n "$(strip $(HANDOFF_GRADES))"
	rm -rf $(HANDOFF_CHECK_DIR) && mkdir -p $(HANDOFF_CHECK_DIR)
	for grade in $(HANDOFF_GRADES); do $(HANDOFF_TAG_SH); \
	for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
	  sides=block; case " $(HANDOFF_CHECK_MODES) " in *" $$mode "*) sides="block model";; esac; \
	  for side in $$sides; do \
	    READBACK_GRADE=$$grade READBACK_SIDE=$$side READBACK_CORNER=$$corner READBACK_MODE=$$mode \
	    READBACK_VIEWS=$(HANDOFF_CHECK_VIEWS) READBACK_OUT=$(HANDOFF_CHECK_DIR) \
	      $(TIMING_SHELL) scripts/handoff_readback.tcl \
	      > $(HANDOFF_CHECK_DIR)/$${tag}$${corner}_$${mode}.$$side.log 2>&1 \
	      || echo "grade $$grade $$corner $$mode $$side: the session failed, see its log"; \
	  done; \
	done; done; done
	status=0; for grade in $(HANDOFF_GRADES); do \
	  python3 scripts/handoff_readback.py --grade $$grade --speed-grades constraints/speed_grades.sdc \
	    --figures $(HANDOFF_CHECK_DIR) --views $(HANDOFF_CHECK_VIEWS) \
	    --kit $(FLOW_HOME)/platforms/asap7 --floorplan $(LAYOUT_DIR)/floorplan.mk \
	    --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_CHECK_MODES) --sdc-modes $(HANDOFF_MODES) \
	    --tolerance-ps $(HANDOFF_TOLERANCE_PS) --report $(HANDOFF_CHECK_DIR)/readback_grade$$grade.txt \
	    || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------
# Picture of the routed layout
# ----------------------------------------------------------------------
$(LAYOUT_DIR)/layout_routed.png: $(LAYOUT_FINAL)/euanthe_xbar.def $(LAYOUT_FLOW)/picture.py
	python3 $(LAYOUT_FLOW)/picture.py $< $@
