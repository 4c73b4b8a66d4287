# ----------------------------------------------------------------------
# config.mk
# Layout flow settings for euanthe_xbar
# ----------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------
export PLATFORM              = asap7
export DESIGN_NAME           = euanthe_xbar
export DESIGN_NICKNAME       = euanthe_xbar
export WORK_HOME            ?= $(PROJECT_DIR)/build/layout
export NETLIST              ?= $(PROJECT_DIR)/build/synth/euanthe_xbar.v
export SYNTH_NETLIST_FILES   = $(NETLIST)
export SDC_FILE             ?= $(PROJECT_DIR)/flow/flow.sdc
export NUM_CORES             = 8

# ----------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------
export ASAP7_USE_VT          = RVT LVT SLVT
export ADDITIONAL_LEFS       = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS       = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNER                = WC
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The kit's register file has no layout, only an abstract.
export GDS_ALLOW_EMPTY       = fakeregfile.*

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# Outline, keep-out and SRAM block come from flow/floorplan.py.
-include $(WORK_HOME)/floorplan.mk
export POST_FLOORPLAN_TCL    = $(PROJECT_DIR)/flow/floorplan.tcl
# Die and pins of release 1.1, which revision 2 keeps
export FLOORPLAN_PINS        = $(PROJECT_DIR)/flow/release_1.1_pins.def
export PRE_MACRO_PLACE_TCL   = $(PROJECT_DIR)/flow/scan.tcl
# Taps are placed and checked by the floorplan hook.
export TAPCELL_TCL           = $(SCRIPTS_DIR)/noop.tcl
export PDN_TCL               = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL          = $(PROJECT_DIR)/flow/keepout.tcl
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan.tcl
export SCAN_CHAINS_FILE      = $(WORK_HOME)/chains.txt
# Over 500 pins on each of the west and the shortened east edge need
# every M4 track.
export PLACE_PINS_ARGS       = -min_distance 1 -min_distance_in_tracks
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY         = 0.60

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# Port budgets count from the built tree, so timing is repaired only
# after the constraints are read again with clock_tree_built set.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL          = $(PROJECT_DIR)/flow/cts.tcl
export LAYOUT_SDC            = $(SDC_FILE)
# Register spread of each fast tree. The SRAM clock gates stand where a
# leaf buffer would, and their delay comes on top, within the 60 ps limit.
export CLOCK_MAX_SKEW        = 30
# Slew aim at the slow corner. The stock aim of 33 ps gave every 32-flop
# map row of the ring a tree of six buffers and crowded global routing.
# Sign-off holds clock pins to 60 ps at the typical corner.
export CLOCK_MAX_SLEW        = 50
# SRAM clock gates and the buffers that drive the gates of one leaf net,
# smallest first
export SRAM_GATE_CELL        = ICGx8DC_ASAP7_75t_SL
export SRAM_GATE_BUFFERS     = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                               BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
# Nine in ten hold repairs are scan links between neighbouring flops on
# one leaf. A margin of 20 ps padded them with over 10,000 delay cells,
# which crowded global routing.
export HOLD_SLACK_MARGIN     = 10
export SHIFT_HOLD_MARGIN     = 20

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------
# Set here and not in FASTROUTE_TCL, so that routability-driven
# placement keeps the stock reserve and does not swell cells.
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/route_layers.tcl
export GLOBAL_ROUTE_ARGS     = -allow_congestion -congestion_iterations 50 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# ----------------------------------------------------------------------
# Detailed route, fill and final views
# ----------------------------------------------------------------------
# Signals stay on M2 to M7, M1 is reached for pin access only.
export ROUTE_TIME_LIMIT      = 3600
export DETAILED_ROUTE_ARGS   = -bottom_routing_layer M2 -top_routing_layer M7 \
                               -droute_time_limit $(ROUTE_TIME_LIMIT) \
                               -drc_report_iter_step 5 -verbose 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_rounds.tcl
export ROUTE_EXTRA_ROUNDS    = 3
# The hold ECO on the routed block reads the extracted parasitics, as
# sign-off does. Its margin stays under the 10 ps that the scan links
# keep from placement repair, so that it takes the few port and crossing
# paths that routing left short and not the thousands of links.
export ECO_HOLD_MARGIN       = 8
# Each round grows or adds one delay cell an endpoint, about 10 ps at
# the fast corner, so ten rounds cover a shortfall of some 100 ps.
export ECO_HOLD_ROUNDS       = 10
# Setup that the threshold swap leaves at the slow corner in each mode,
# kept for the spread between the flow's extraction and sign-off's.
export VT_SWAP_SETUP_MARGIN  = 15
export SKIP_REPORT_METRICS   = 1
