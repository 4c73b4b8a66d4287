# ----------------------------------------------------------------------
# Makefile
# Builds, checks and hands off euanthe_xbar
# ----------------------------------------------------------------------

FLOW_HOME      ?= /opt/orfs/flow
export FLOW_HOME

SIGNOFF_CONFIG := signoff/euanthe_xbar.toml
SIGNOFF_CORES  ?= 4
EARLY_CORES    ?= 9

.PHONY: all test bench early vt-share-placed floorplan-check ci signoff

all: place

include tools/tools.mk
include flow/flow.mk
include tools/checks.mk

# ----------------------------------------------------------------------
# Unit tests of the model and of the project's own checks
# ----------------------------------------------------------------------
test:
	python3 -m pytest -q tests

# ----------------------------------------------------------------------
# Sign-off groups run at every landing
# ----------------------------------------------------------------------
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(SIGNOFF_CORES)

early: $(LAYOUT_DIR)/euanthe_xbar.placed.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff/early -j $(EARLY_CORES)

vt-share-placed: $(LAYOUT_DIR)/euanthe_xbar.placed.def
	python3 scripts/vt_share.py $<

floorplan-check: $(LAYOUT_DIR)/euanthe_xbar.floorplan.def $(LAYOUT_DIR)/euanthe_xbar.placed.def
	python3 scripts/check_floorplan.py --floorplan $(LAYOUT_DIR)/euanthe_xbar.floorplan.def \
	  --placed $(LAYOUT_DIR)/euanthe_xbar.placed.def --settings $(LAYOUT_CONFIG) \
	  --fragment $(LAYOUT_DIR)/floorplan.mk --chains $(LAYOUT_DIR)/chains.txt --lef $(LAYOUT_LEFS)

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------
ci: test bench synth vt-share place groute vt-share-placed early floorplan-check

# ----------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------
signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)
