# ----------------------------------------------------------------------
# faults.mk
# Deliberate test bugs in the router's database
# ----------------------------------------------------------------------
# Read after the Makefile, for the layout settings:
#   make -f Makefile -f tests/faults/faults.mk cut-straps

.PHONY: cut-straps

# Damages the final database in place, so run it only in a copy
cut-straps:
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath tests/faults/cut_straps.tcl) RUN_LOG_NAME_STEM=6_cut_straps
