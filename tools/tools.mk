# ----------------------------------------------------------------------
# tools.mk
# Tool commands for synthesis and equivalence
# ----------------------------------------------------------------------

TOP           ?= euanthe_xbar
RTL_FILES     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_DIR     ?= build/synth
SYNTH_SDC     ?= constraints/grade$(SPEED_GRADE)/func.sdc
SYNTH_THREADS ?= 4
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
SYNTH_INPUTS = $(RTL_FILES) $(wildcard constraints/*.sdc constraints/grade*/*.sdc) tools/synth.tcl

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_INPUTS)
	mkdir -p $(SYNTH_DIR)
	gatesyn --run-record $(SYNTH_DIR)/synth.run.json \
	  tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_THREADS) 0 $(RTL_FILES) \
	  2> $(SYNTH_DIR)/synth.log

# Units kept apart, for the cell count by unit only
$(SYNTH_DIR)/units/cells_by_module.txt: $(SYNTH_INPUTS)
	mkdir -p $(SYNTH_DIR)/units
	gatesyn tools/synth.tcl $(SYNTH_DIR)/units $(SYNTH_SDC) $(SYNTH_THREADS) 1 $(RTL_FILES) \
	  2> $(SYNTH_DIR)/units/synth.log

.PHONY: synth synth-units vt-share
synth: $(SYNTH_DIR)/$(TOP).v
synth-units: $(SYNTH_DIR)/units/cells_by_module.txt

vt-share: $(SYNTH_DIR)/$(TOP).v
	python3 scripts/vt_share.py $<

# ----------------------------------------------------------------------
# Equivalence of the synthesized netlist with the RTL
# ----------------------------------------------------------------------
# The checker refuses linked paths and inputs in its own folder, so it
# runs in the real build folder with its inputs one level below. The
# reference holds x where the RTL reads past the end of a table, so an x
# there may match any value (golden_x: dont_care)
EQUIV_DIR  = $(realpath $(SYNTH_DIR))/equiv
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,\
               $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
               $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
               $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
               $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
             $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib
COMMA := ,
EMPTY :=
SPACE := $(EMPTY) $(EMPTY)

.PHONY: equiv
equiv: $(SYNTH_DIR)/$(TOP).v
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES)
	cp $(SYNTH_DIR)/$(TOP).v $(EQUIV_DIR)/in/$(TOP).v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/$(TOP).v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: $(TOP)" \
	  "verilog_design2_top: $(TOP)" \
	  "liberty_files: ['$(subst $(SPACE),'$(COMMA)$(SPACE)',$(strip $(EQUIV_LIBS)))']" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: [in_clk, out_clk, ring_clk, scan_clk]" \
	  "control_rule: off" \
	  "hints: ['in/stages']" \
	  "threads: $(SYNTH_THREADS)" \
	  "budget_wall_s: 3600" \
	  "report_json: report.json" \
	  "log_file: equiv.log" \
	  > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml

# ----------------------------------------------------------------------
# Equivalence of the final routed netlist with the RTL
# ----------------------------------------------------------------------
# Scan is held off and the chain outputs, which the RTL ties low, are
# taken off both sides. The synthesis stages still name the registers,
# since layout keeps instance names through the scan swap.
FINAL_NETLIST   ?= build/layout/final/euanthe_xbar.v
EQUIV_FINAL_DIR  = $(realpath build)/equiv_final

.PHONY: equiv-final
equiv-final: $(FINAL_NETLIST)
	rm -rf $(EQUIV_FINAL_DIR) && mkdir -p $(EQUIV_FINAL_DIR)/in
	gatesyn ref --top $(TOP) --remove-port scan_out $(addprefix --lib ,$(EQUIV_LIBS)) \
	  -o $(EQUIV_FINAL_DIR)/in/reference.v $(RTL_FILES)
	python3 scripts/drop_port.py scan_out $(FINAL_NETLIST) $(EQUIV_FINAL_DIR)/in/$(TOP).v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_FINAL_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/$(TOP).v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: $(TOP)" \
	  "verilog_design2_top: $(TOP)" \
	  "liberty_files: ['$(subst $(SPACE),'$(COMMA)$(SPACE)',$(strip $(EQUIV_LIBS)))']" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: [in_clk, out_clk, ring_clk, scan_clk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(SYNTH_THREADS)" \
	  "budget_wall_s: 3600" \
	  "report_json: report.json" \
	  "log_file: equiv.log" \
	  > $(EQUIV_FINAL_DIR)/job.yaml
	cd $(EQUIV_FINAL_DIR) && eqcheck --config job.yaml
