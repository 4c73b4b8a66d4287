# ----------------------------------------------------------------------
# flow.mk
# Layout stages from netlist to global route
# ----------------------------------------------------------------------

ifndef ROUTER_EXE
include tools/layout.mk
endif

LAYOUT_DIR      ?= build/layout
LAYOUT_FLOW     ?= flow
LAYOUT_THREADS  ?= 8
LAYOUT_RESULTS  := $(LAYOUT_DIR)/results/asap7/euanthe_xbar/base
LAYOUT_NETLIST  ?= build/synth/euanthe_xbar.v
LAYOUT_SDC_FILE ?= flow/flow.sdc
LAYOUT_CONFIG   := $(LAYOUT_FLOW)/config.mk
LAYOUT_LEFS      = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, \
                     asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                     asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)
LAYOUT_MAKE      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                     DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) \
                     NETLIST=$(abspath $(LAYOUT_NETLIST)) \
                     SDC_FILE=$(abspath $(LAYOUT_SDC_FILE)) \
                     WORK_HOME=$(abspath $(LAYOUT_DIR)) \
                     OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(LAYOUT_THREADS)
LAYOUT_DEF       = LAYOUT_ODB=$(abspath $<) LAYOUT_DEF=$(abspath $@) \
                     $(ROUTER_EXE) -threads $(LAYOUT_THREADS) -exit $(LAYOUT_FLOW)/write_def.tcl

.PHONY: floorplan place groute

floorplan: $(LAYOUT_DIR)/euanthe_xbar.floorplan.def
place: $(LAYOUT_DIR)/euanthe_xbar.floorplan.def $(LAYOUT_DIR)/euanthe_xbar.placed.def
groute: $(LAYOUT_RESULTS)/3_6_groute.odb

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
$(LAYOUT_RESULTS)/1_synth.odb: $(LAYOUT_NETLIST) $(LAYOUT_SDC_FILE) $(wildcard constraints/*.sdc) \
                              $(LAYOUT_CONFIG)
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(LAYOUT_SDC_FILE))" > $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_MAKE) do-1_synth

# ----------------------------------------------------------------------
# Floorplan: outline, keep-out, SRAMs, taps, pins, scan swap, grid
# ----------------------------------------------------------------------
$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_RESULTS)/1_synth.odb $(LAYOUT_DIR)/floorplan.mk \
                                   $(addprefix $(LAYOUT_FLOW)/, floorplan.tcl scan.tcl pdn.tcl keepout.tcl)
	$(LAYOUT_MAKE) do-floorplan

$(LAYOUT_DIR)/euanthe_xbar.floorplan.def: $(LAYOUT_RESULTS)/2_floorplan.odb
	$(LAYOUT_DEF)

# ----------------------------------------------------------------------
# Placement: chains, pins, timing-driven placement, repair, legalizing
# ----------------------------------------------------------------------
$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/2_floorplan.odb $(LAYOUT_FLOW)/scan.tcl
	$(LAYOUT_MAKE) do-place

$(LAYOUT_DIR)/euanthe_xbar.placed.def: $(LAYOUT_RESULTS)/3_place.odb
	$(LAYOUT_DEF)

# ----------------------------------------------------------------------
# Global route of the placed block, judged before any detailed routing
# ----------------------------------------------------------------------
$(LAYOUT_RESULTS)/3_6_groute.odb: $(LAYOUT_RESULTS)/3_place.odb \
                                  $(addprefix $(LAYOUT_FLOW)/, groute.tcl route_layers.tcl)
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath $(LAYOUT_FLOW)/groute.tcl) RUN_LOG_NAME_STEM=3_6_groute

# ----------------------------------------------------------------------
# Pictures of the placed layout, bare and with global-route overflow
# ----------------------------------------------------------------------
$(LAYOUT_DIR)/layout_placed.png: $(LAYOUT_DIR)/euanthe_xbar.placed.def $(LAYOUT_FLOW)/picture.py
	python3 $(LAYOUT_FLOW)/picture.py $< $@

$(LAYOUT_DIR)/layout_groute.png: $(LAYOUT_DIR)/euanthe_xbar.placed.def $(LAYOUT_RESULTS)/3_6_groute.odb \
                                 $(LAYOUT_FLOW)/picture.py
	python3 $(LAYOUT_FLOW)/picture.py $< $@ \
	  $(LAYOUT_DIR)/reports/asap7/euanthe_xbar/base/3_6_groute_congestion.rpt
