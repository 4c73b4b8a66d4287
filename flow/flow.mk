# ----------------------------------------------------------------------
# flow.mk
# Layout stages from netlist to placed database
# ----------------------------------------------------------------------

ifndef ROUTER_EXE
include tools/layout.mk
endif

LAYOUT_DIR      := build/layout
LAYOUT_RESULTS  := $(LAYOUT_DIR)/results/asap7/euanthe_xbar/base
LAYOUT_NETLIST  ?= build/synth/euanthe_xbar.v
LAYOUT_SDC_FILE ?= flow/flow.sdc
LAYOUT_CONFIG   := flow/config.mk
LAYOUT_LEFS      = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, \
                     asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                     asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)
LAYOUT_MAKE      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                     DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) \
                     NETLIST=$(abspath $(LAYOUT_NETLIST)) \
                     SDC_FILE=$(abspath $(LAYOUT_SDC_FILE)) \
                     OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=8
LAYOUT_DEF       = LAYOUT_ODB=$(abspath $<) LAYOUT_DEF=$(abspath $@) \
                     $(ROUTER_EXE) -threads 8 -exit flow/write_def.tcl

.PHONY: floorplan place layout-defs

floorplan: $(LAYOUT_DIR)/euanthe_xbar.floorplan.def
place: $(LAYOUT_DIR)/euanthe_xbar.floorplan.def $(LAYOUT_DIR)/euanthe_xbar.placed.def

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------
$(LAYOUT_DIR)/floorplan.mk: flow/floorplan.py $(LAYOUT_NETLIST)
	mkdir -p $(LAYOUT_DIR)
	python3 flow/floorplan.py $(LAYOUT_NETLIST) $@ $(LAYOUT_LEFS)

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
                                   flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl flow/keepout.tcl
	$(LAYOUT_MAKE) do-floorplan

$(LAYOUT_DIR)/euanthe_xbar.floorplan.def: $(LAYOUT_RESULTS)/2_floorplan.odb
	$(LAYOUT_DEF)

# ----------------------------------------------------------------------
# Placement: chains, pins, timing-driven placement, repair, legalizing
# ----------------------------------------------------------------------
$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/2_floorplan.odb flow/scan.tcl
	$(LAYOUT_MAKE) do-place

$(LAYOUT_DIR)/euanthe_xbar.placed.def: $(LAYOUT_RESULTS)/3_place.odb
	$(LAYOUT_DEF)

# ----------------------------------------------------------------------
# Picture of the placed layout
# ----------------------------------------------------------------------
$(LAYOUT_DIR)/layout_placed.png: $(LAYOUT_DIR)/euanthe_xbar.placed.def flow/picture.tcl
	LAYOUT_DEF=$(abspath $<) LAYOUT_PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads 8 -exit flow/picture.tcl
