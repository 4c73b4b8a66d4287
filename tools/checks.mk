# ----------------------------------------------------------------------
# checks.mk
# Tool commands of the project's own checks
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------
CHECK_THREADS  ?= 2
ASAP7_LIBS     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CASE_LIBS      := $(foreach name,SEQ_RVT_SS_nldm_220123.lib INVBUF_RVT_SS_nldm_220122.lib.gz \
                    SIMPLE_RVT_SS_nldm_211120.lib.gz AO_RVT_SS_nldm_211120.lib.gz \
                    OA_RVT_SS_nldm_211120.lib.gz,--lib $(ASAP7_LIBS)/asap7sc7p5t_$(name))

# The checks fill in {top}, {filelist}, {output} and {files}.
SIMULATOR      ?= poppy sim --threads $(CHECK_THREADS) -nospecify -f {filelist} --top {top}
CASE_SYNTHESIS ?= gatesyn --threads $(CHECK_THREADS) --same-polarity --dont-use DFFHQx4_ASAP7_75t_R \
                    $(CASE_LIBS) --top {top} -o {output} {files}
TIMING_SHELL   ?= laypnr -threads $(CHECK_THREADS) -no_init -exit

# Assertion runs: a failed assertion sets the exit status and the run
# goes on, so that every miss is reported
ASSERTION_SIMULATOR ?= $(SIMULATOR) --build-threads $(CHECK_THREADS) --error-exit 1

# Two-state runs from random register values in one module, which the
# check fills in as {module}, with the seed as {seed}
TWO_STATE_OPTIONS ?= --two-state=random:{seed} --two-state-module {module}

export SIMULATOR CASE_SYNTHESIS TIMING_SHELL ASSERTION_SIMULATOR TWO_STATE_OPTIONS

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
FINAL_NETLIST  ?= build/layout/final/euanthe_xbar.v
SYNTH_NETLIST  ?= build/synth/euanthe_xbar.v
CHAIN_FILE     ?= build/layout/chains.txt
CLOCK_DESIGN   ?= build/layout/final/euanthe_xbar.def
FINAL_DEF      ?= build/layout/final/euanthe_xbar.def
SLOW_SPEF      ?= build/layout/final/euanthe_xbar_slow.spef
FAST_SPEF      ?= build/layout/final/euanthe_xbar_fast.spef
XCHECK_DESIGN  ?= design.json

# Speed grades of the timing reports, each with its own mode files
CLOCK_GRADES       ?= 1 2
SCAN_ENABLE_GRADES ?= $(CLOCK_GRADES)
CLOCK_OUT          ?= build/checks/clock
SCAN_ENABLE_OUT    ?= build/checks/scan_enable

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
.PHONY: check-scan check-capture check-capture-synth check-xcheck check-clock check-scan-enable check-tests

check-scan:
	python3 scripts/scan_shift_sim --chains $(CHAIN_FILE) $(FINAL_NETLIST)

check-capture:
	python3 scripts/capture_sim $(FINAL_NETLIST)

check-capture-synth:
	python3 scripts/capture_sim --work build/checks/capture_synth $(SYNTH_NETLIST)

check-xcheck:
	python3 scripts/xcheck_sim --design $(XCHECK_DESIGN)

# Both timing reports run every grade, even after a failure
check-clock:
	status=0; \
	for grade in $(CLOCK_GRADES); do \
	  CLOCK_REPORT_DESIGN=$(CLOCK_DESIGN) CLOCK_REPORT_GRADE=$$grade \
	    CLOCK_REPORT_SDC_DIR=constraints/grade$$grade CLOCK_REPORT_OUT=$(CLOCK_OUT)/grade$$grade \
	    $(TIMING_SHELL) scripts/clock_report.tcl || status=1; \
	done; \
	exit $$status

check-scan-enable:
	status=0; \
	for grade in $(SCAN_ENABLE_GRADES); do \
	  SCAN_ENABLE_DESIGN=$(FINAL_DEF) SCAN_ENABLE_SPEF_SLOW=$(SLOW_SPEF) SCAN_ENABLE_SPEF_FAST=$(FAST_SPEF) \
	    SCAN_ENABLE_GRADE=$$grade SCAN_ENABLE_SDC=constraints/grade$$grade/capture.sdc \
	    SCAN_ENABLE_OUT=$(SCAN_ENABLE_OUT)/grade$$grade \
	    $(TIMING_SHELL) scripts/scan_enable_report.tcl || status=1; \
	done; \
	exit $$status

check-tests:
	python3 -m pytest -q tests/test_checks.py tests/test_sram_edges.py

# ----------------------------------------------------------------------
# Capture from power-up
# ----------------------------------------------------------------------
POWER_UP_DESIGN ?= design.json
POWER_UP_SYNTH  ?= $(SYNTH_NETLIST)
POWER_UP_FINAL  ?= $(FINAL_NETLIST)

.PHONY: check-power-up check-power-up-rtl check-power-up-synth check-power-up-final

# One view at a time, and every view even after a failure
check-power-up:
	status=0; \
	for view in rtl synth final; do \
	  $(MAKE) --no-print-directory check-power-up-$$view || status=1; \
	done; \
	exit $$status

# The RTL is read where it stands, with no prerequisite
check-power-up-rtl:
	python3 scripts/power_up_capture_sim --work build/checks/power_up_rtl --design $(POWER_UP_DESIGN)

check-power-up-synth:
	python3 scripts/power_up_capture_sim --work build/checks/power_up_synth $(POWER_UP_SYNTH)

check-power-up-final:
	python3 scripts/power_up_capture_sim --work build/checks/power_up_final $(POWER_UP_FINAL)

# ----------------------------------------------------------------------
# SRAM clock edges against the access enables
# ----------------------------------------------------------------------
SRAM_EDGES_DESIGN ?= design.json
SRAM_EDGES_SYNTH  ?= $(SYNTH_NETLIST)
SRAM_EDGES_FINAL  ?= $(FINAL_NETLIST)
SRAM_EDGES_CHAINS ?= $(CHAIN_FILE)

.PHONY: check-sram-edges check-sram-edges-rtl check-sram-edges-synth check-sram-edges-final

# One view at a time, and every view even after a failure
check-sram-edges:
	status=0; \
	for view in rtl synth final; do \
	  $(MAKE) --no-print-directory check-sram-edges-$$view || status=1; \
	done; \
	exit $$status

check-sram-edges-rtl:
	python3 scripts/sram_edges_sim --work build/checks/sram_edges_rtl --design $(SRAM_EDGES_DESIGN)

check-sram-edges-synth:
	python3 scripts/sram_edges_sim --work build/checks/sram_edges_synth --bench $(SRAM_EDGES_DESIGN) \
	  $(SRAM_EDGES_SYNTH)

check-sram-edges-final:
	python3 scripts/sram_edges_sim --work build/checks/sram_edges_final --bench $(SRAM_EDGES_DESIGN) \
	  --chains $(SRAM_EDGES_CHAINS) $(SRAM_EDGES_FINAL)
