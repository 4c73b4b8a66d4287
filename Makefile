# ----------------------------------------------------------------------
# Makefile
# Builds, checks and hands off euanthe_xbar
# ----------------------------------------------------------------------

FLOW_HOME      ?= /opt/orfs/flow
export FLOW_HOME

SIGNOFF_CONFIG := signoff/euanthe_xbar.toml
SIGNOFF_CONFIG_GRADE2 := signoff/euanthe_xbar_grade2.toml

# Speed grade that synthesis and layout close at. Sign-off judges the one
# layout at both grades (specification, section "Speed grades").
SPEED_GRADE    ?= 2
SPEED_GRADES   := 1 2
export SPEED_GRADE
SIGNOFF_CORES  ?= 8
EARLY_CORES    ?= 9

.PHONY: all test bench early vt-share-placed floorplan-check route-check ci signoff own-checks handoff

all: final handoff

include tools/tools.mk
include flow/flow.mk
include tools/checks.mk

# ----------------------------------------------------------------------
# Unit tests of the model and of the project's own checks
# ----------------------------------------------------------------------
test:
	python3 -m pytest -q tests

# ----------------------------------------------------------------------
# Bench runs with the RTL assertions on
# ----------------------------------------------------------------------
# A patch, for a deliberate test bug, is applied to a copy of the RTL.
READ_LATENCY_WORK  ?= build/checks/read_latency
READ_LATENCY_RUNS  ?=
READ_LATENCY_PATCH ?=

.PHONY: check-read-latency
check-read-latency:
	SIMULATOR='$(ASSERTION_SIMULATOR)' python3 scripts/read_latency_sim --design design.json \
	  --work $(READ_LATENCY_WORK) $(if $(READ_LATENCY_RUNS),--runs $(READ_LATENCY_RUNS)) \
	  $(if $(READ_LATENCY_PATCH),--patch $(READ_LATENCY_PATCH))

# ----------------------------------------------------------------------
# Repairs of release 3.0
# ----------------------------------------------------------------------
REPAIRS_DESIGN  ?= design.json
REPAIRS_FINAL   ?= $(FINAL_NETLIST)
REPAIRS_OPTIONS ?=
REPAIRS_WORK    ?= build/checks/repairs

.PHONY: check-repairs check-repairs-rtl check-repairs-final

# One view at a time, and every view even after a failure
check-repairs:
	status=0; \
	for view in rtl final; do \
	  $(MAKE) --no-print-directory check-repairs-$$view || status=1; \
	done; \
	exit $$status

check-repairs-rtl:
	SIMULATOR='$(ASSERTION_SIMULATOR)' python3 scripts/repair_sim --design $(REPAIRS_DESIGN) \
	  --work $(REPAIRS_WORK)_rtl $(REPAIRS_OPTIONS)

check-repairs-final:
	SIMULATOR='$(ASSERTION_SIMULATOR)' python3 scripts/repair_sim --netlist $(REPAIRS_FINAL) \
	  --work $(REPAIRS_WORK)_final $(REPAIRS_OPTIONS)

# ----------------------------------------------------------------------
# Sign-off groups run at every landing
# ----------------------------------------------------------------------
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(SIGNOFF_CORES)

# The placed block is judged against the constraints of the grade that it
# closes at
early: $(LAYOUT_DIR)/euanthe_xbar.placed.def
	signoff run signoff/euanthe_xbar$(if $(filter 2,$(SPEED_GRADE)),_grade2).toml --early $< \
	  --out build/signoff/early -j $(EARLY_CORES)

vt-share-placed: $(LAYOUT_DIR)/euanthe_xbar.placed.def
	python3 scripts/vt_share.py $<

floorplan-check: $(LAYOUT_DIR)/euanthe_xbar.floorplan.def $(LAYOUT_DIR)/euanthe_xbar.placed.def
	python3 scripts/check_floorplan.py --floorplan $(LAYOUT_DIR)/euanthe_xbar.floorplan.def \
	  --placed $(LAYOUT_DIR)/euanthe_xbar.placed.def --settings $(LAYOUT_CONFIG) \
	  --fragment $(LAYOUT_DIR)/floorplan.mk --chains $(LAYOUT_DIR)/chains.txt \
	  --pins $(LAYOUT_FLOW)/release_1.1_pins.def --pending signoff/pending --lef $(LAYOUT_LEFS)

# Router violations and final slack, unless the pending list holds them,
# at every speed grade: the closing grade's slack from the final stage's
# own report, each other grade's from a report of its own
ROUTE_REPORT_GRADES = $(filter-out $(SPEED_GRADE),$(SPEED_GRADES))

route-check: $(LAYOUT_FINAL)/euanthe_xbar.def \
             $(foreach grade,$(ROUTE_REPORT_GRADES),$(LAYOUT_LOGS)/6_report_grade$(grade).log)
	status=0; \
	for grade in $(SPEED_GRADES); do \
	  report=$(LAYOUT_LOGS)/6_report_grade$$grade.log; \
	  if [ $$grade = $(SPEED_GRADE) ]; then report=$(LAYOUT_LOGS)/6_report.log; fi; \
	  echo "route check at speed grade $$grade: $$report"; \
	  python3 scripts/check_route.py --drc $(LAYOUT_DIR)/reports/asap7/euanthe_xbar/base/5_route_drc.rpt \
	    --report $$report --pending signoff/pending || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------
ci: test bench check-read-latency check-repairs-rtl synth vt-share place groute vt-share-placed early \
    floorplan-check route final route-check equiv-final

# ----------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------
# The own checks cover the targets that the command doesn't measure. The
# clock and scan-enable reports read the extracted parasitics that the
# hand-off writes.
OWN_CHECKS := check-scan check-capture check-power-up check-sram-edges check-xcheck check-clock \
              check-scan-enable check-read-latency check-repairs vt-share-placed floorplan-check route-check \
              ir-drop handoff-check

own-checks: final layout-handoff
	$(MAKE) -k $(OWN_CHECKS)

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------
handoff: layout-handoff

# The release run builds the block and its hand-off views, runs the
# command with the release bars, which compares its figures with
# runs/signoff.csv (written by a run of its own with --record, since the
# command refuses --record with --release), and then the own checks. The
# own checks run even where the command fails, and any failure fails. The
# planted faults copy the floorplan and placed DEF and the extracted
# parasitics (needs = in the sign-off configuration), so `place` and the
# hand-off write them before the command runs.
#
# Both grades judge the one build, one configuration after the other,
# since a whole run takes most of the machine's memory.
signoff: synth place final layout-handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_CORES) || status=1; \
	signoff run $(SIGNOFF_CONFIG_GRADE2) --release -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status
