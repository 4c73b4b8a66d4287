# ----------------------------------------------------------------------
# eco.mk
# Patched design copy of ECO 1
# ----------------------------------------------------------------------

ECO_NAME        := euanthe_xbar_eco1
ECO_CONFIG      := signoff/$(ECO_NAME).toml
ECO_DIR         ?= build/eco
ECO_PATCHES     := eco/controller_reset.patch
ECO_DESIGN      := $(ECO_DIR)/design.json
ECO_SYNTH_DIR   ?= $(ECO_DIR)/synth
ECO_RTL_FILES    = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL_FILES))

.PHONY: eco1-source

eco1-source: $(ECO_DESIGN)

# ----------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------
# The block's RTL is copied and patched. Bench, models and constraints
# are the block's own, so the copy's design description names them
# where they stand.
$(ECO_DESIGN): design.json $(RTL_FILES) $(ECO_PATCHES) scripts/eco_design.py
	rm -rf $(ECO_DIR)/rtl && mkdir -p $(ECO_DIR) && cp -r rtl $(ECO_DIR)/rtl
	set -e; for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_DIR) -p1 --forward --no-backup-if-mismatch < $$patch; \
	done
	python3 scripts/eco_design.py --rtl-dir $(ECO_DIR)/rtl design.json $@
