# ----------------------------------------------------------------------
# layout.mk
# Router executable for the layout flow
# ----------------------------------------------------------------------

# laypnr takes OpenROAD's commands and the flow's scripts unchanged.
ROUTER_EXE ?= $(shell command -v laypnr)
