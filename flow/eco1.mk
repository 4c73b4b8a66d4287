# ----------------------------------------------------------------------
# eco1.mk
# ECO 1 on the routed block of release 1.0
# ----------------------------------------------------------------------

ECO_LAYOUT_DIR   ?= $(ECO_DIR)/layout
ECO_RESULTS      := $(ECO_LAYOUT_DIR)/results/asap7/euanthe_xbar/base
ECO_FINAL        := $(ECO_LAYOUT_DIR)/final
ECO_CONES        := $(ECO_LAYOUT_DIR)/cones.txt
ECO_REGISTERS    := u_in_clock.pulse_count* u_in_clock.capture_enable* \
                    u_out_clock.pulse_count* u_out_clock.capture_enable*
ECO_LAYOUT_MAKE   = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                     DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) \
                     NETLIST=$(abspath $(ECO_SYNTH_DIR)/$(TOP).v) \
                     SDC_FILE=$(abspath $(LAYOUT_SDC_FILE)) \
                     WORK_HOME=$(abspath $(ECO_LAYOUT_DIR)) \
                     OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(LAYOUT_THREADS)

# The block's own targets, pointed at the ECO's folder. The ECO's routed
# database is taken as made, so that make never runs the block's flow
# there.
ECO_MAKE          = $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_LAYOUT_DIR) \
                     LAYOUT_NETLIST=$(ECO_SYNTH_DIR)/$(TOP).v SYNTH_DIR=$(ECO_SYNTH_DIR) \
                     RTL_FILES='$(ECO_RTL_FILES)' \
                     FINAL_NETLIST=$(ECO_FINAL)/$(TOP).v SYNTH_NETLIST=$(ECO_SYNTH_DIR)/$(TOP).v \
                     CHAIN_FILE=$(ECO_LAYOUT_DIR)/chains.txt CLOCK_DESIGN=$(ECO_FINAL)/$(TOP).def \
                     FINAL_DEF=$(ECO_FINAL)/$(TOP).def SLOW_SPEF=$(ECO_FINAL)/$(TOP)_slow.spef \
                     FAST_SPEF=$(ECO_FINAL)/$(TOP)_fast.spef XCHECK_DESIGN=$(ECO_DESIGN) \
                     -o $(ECO_RESULTS)/5_route.odb \
                     -o $(ECO_LAYOUT_DIR)/$(TOP).floorplan.def -o $(ECO_LAYOUT_DIR)/$(TOP).placed.def

.PHONY: eco1-cones eco1-route eco1-final eco1-handoff eco1-own-checks eco1-bench

# Sign-off groups of the ECO's configuration that CI runs
eco1-bench: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco1-bench \
	  -j $(SIGNOFF_CORES)

eco1-cones: $(ECO_CONES)
eco1-route: $(ECO_RESULTS)/5_route.odb

# The ECO's placement is its final layout, which the placement checks read
eco1-final: eco1-route
	$(ECO_MAKE) final
	cp $(ECO_FINAL)/$(TOP).def $(ECO_LAYOUT_DIR)/$(TOP).placed.def

eco1-handoff: eco1-final
	$(ECO_MAKE) layout-handoff

# ----------------------------------------------------------------------
# Own checks on the ECO's views
# ----------------------------------------------------------------------
# Each block check has an eco1- twin that reads the ECO's views. The
# four-state reset run reads the patched copy, made again if the block's
# RTL or the patch changed.
ECO_OWN_CHECKS := check-scan check-capture check-power-up check-xcheck check-clock check-scan-enable \
                  vt-share-placed floorplan-check route-check ir-drop handoff-check
.PHONY: $(addprefix eco1-,$(ECO_OWN_CHECKS))

$(addprefix eco1-,$(ECO_OWN_CHECKS)): eco1-%:
	$(ECO_MAKE) $*

eco1-check-xcheck: $(ECO_DESIGN)

eco1-own-checks: eco1-handoff $(ECO_DESIGN)
	$(ECO_MAKE) -k $(ECO_OWN_CHECKS)

# ----------------------------------------------------------------------
# Changed cones
# ----------------------------------------------------------------------
$(ECO_CONES): $(SYNTH_DIR)/$(TOP).v $(ECO_SYNTH_DIR)/$(TOP).v $(LAYOUT_FINAL)/$(TOP).v \
              $(LAYOUT_FINAL)/$(TOP).def scripts/eco_cones.py
	mkdir -p $(ECO_LAYOUT_DIR)
	python3 scripts/eco_cones.py $(SYNTH_DIR)/$(TOP).v $(ECO_SYNTH_DIR)/$(TOP).v \
	  --layout-netlist $(LAYOUT_FINAL)/$(TOP).v --layout-def $(LAYOUT_FINAL)/$(TOP).def \
	  --library-dir $(ASAP7_LIB_DIR) --registers $(ECO_REGISTERS) \
	  --patch $@ --report $(ECO_LAYOUT_DIR)/cones.json

# ----------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------
# It starts from release 1.0's final database, whose outline, floorplan
# and chains it keeps. The final views of the ECO are then made by the
# block's own final, hand-off and check targets in the ECO's folder.
$(ECO_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_DIR)/$(TOP).floorplan.def $(ECO_CONES) \
                            $(LAYOUT_FLOW)/eco1.tcl $(LAYOUT_FLOW)/route_rounds.tcl
	rm -rf $(ECO_RESULTS) $(ECO_FINAL)
	mkdir -p $(ECO_RESULTS)
	cp $(LAYOUT_DIR)/floorplan.mk $(LAYOUT_DIR)/chains.txt $(LAYOUT_DIR)/$(TOP).floorplan.def $(ECO_LAYOUT_DIR)/
	cp $(LAYOUT_RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_start.odb
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco_start.sdc
	ECO_CONES=$(abspath $(ECO_CONES)) $(ECO_LAYOUT_MAKE) run RUN_SCRIPT=$(abspath $(LAYOUT_FLOW)/eco1.tcl) \
	  RUN_LOG_NAME_STEM=5_eco1
	test -f $@
	cp $(ECO_RESULTS)/6_eco_start.sdc $(ECO_RESULTS)/5_route.sdc
