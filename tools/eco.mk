# ----------------------------------------------------------------------
# eco.mk
# Synthesis and equivalence of the ECO 1 copy
# ----------------------------------------------------------------------

.PHONY: eco1-synth eco1-equiv-final

eco1-synth: $(ECO_SYNTH_DIR)/$(TOP).v

# Same script and constraints as the block, on the patched RTL
$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_DESIGN) $(wildcard constraints/*.sdc) tools/synth.tcl
	mkdir -p $(ECO_SYNTH_DIR)
	gatesyn --run-record $(ECO_SYNTH_DIR)/synth.run.json \
	  tools/synth.tcl $(ECO_SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_THREADS) 0 $(ECO_RTL_FILES) \
	  2> $(ECO_SYNTH_DIR)/synth.log

# The ECO's final netlist against the patched RTL, as for the block
eco1-equiv-final: $(ECO_FINAL)/$(TOP).v $(ECO_SYNTH_DIR)/$(TOP).v
	$(MAKE) --no-print-directory equiv-final FINAL_NETLIST=$(ECO_FINAL)/$(TOP).v \
	  RTL_FILES='$(ECO_RTL_FILES)' SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  EQUIV_FINAL_DIR=$(realpath $(ECO_DIR))/equiv_final
