# ----------------------------------------------------------------------
# Makefile
# Builds, checks and hands off euanthe_xbar
# ----------------------------------------------------------------------

FLOW_HOME      ?= /opt/orfs/flow
export FLOW_HOME

SIGNOFF_CONFIG := signoff/euanthe_xbar.toml
SIGNOFF_CORES  ?= 8
EARLY_CORES    ?= 9

.PHONY: all test bench early vt-share-placed floorplan-check route-check ci signoff own-checks handoff

all: final handoff

include tools/tools.mk
include flow/flow.mk
include tools/checks.mk
include eco/eco.mk
include flow/eco1.mk
include tools/eco.mk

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

# Router violations and final slack, unless the pending list holds them
route-check: $(LAYOUT_FINAL)/euanthe_xbar.def
	python3 scripts/check_route.py --drc $(LAYOUT_DIR)/reports/asap7/euanthe_xbar/base/5_route_drc.rpt \
	  --report $(LAYOUT_LOGS)/6_report.log --pending signoff/pending

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------
ci: test bench synth vt-share place groute vt-share-placed early floorplan-check \
    route final route-check equiv-final \
    eco1-bench eco1-final eco1-route-check eco1-equiv-final

# ----------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------
# The own checks cover the targets that the command doesn't measure
# The clock and scan-enable reports read the extracted parasitics that the
# hand-off writes.
own-checks: final layout-handoff
	$(MAKE) -k check-scan check-capture check-xcheck check-clock check-scan-enable vt-share-placed \
	  floorplan-check route-check ir-drop handoff-check

# ----------------------------------------------------------------------
# Hand-off views of release 1.1, from the database of ECO 1
# ----------------------------------------------------------------------
handoff: eco1-handoff

# The release run builds release 1.0's database, applies ECO 1 to it and
# writes the views, then runs the command with the release bars on both
# configurations and the own checks on the ECO's views. Each run compares
# its figures with runs/signoff.csv, which a run of its own must have
# written (the command refuses --record with --release). The own checks
# run even where a command fails, and any failure fails. The planted
# faults copy the floorplan and placed DEF and the block's extracted
# parasitics (needs = in the sign-off configurations), so `place` and the
# block's hand-off write them before the command runs.
signoff: synth place final layout-handoff eco1-handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_CORES) || status=1; \
	signoff run $(ECO_CONFIG) --release -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) -k eco1-own-checks || status=1; \
	exit $$status
