# Own checks beside sign-off

include tools/tools.mk

CHECKS_DIR := build/checks
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# The simulator's command lines come from the tool settings, each with {top} and {files}
need_simulator = $(if $($(1)),,$(error $(1) is not set: the tool settings must give the simulator's command))

.PHONY: check-four-state

# Four-state reset simulation of the top RTL
check-four-state:
	$(call need_simulator,SIM_RTL_COMMAND)
	$(PYTHON) scripts/four_state.py --design design.json --simulator '$(SIM_RTL_COMMAND)' \
	  --cell-models $(CELL_MODELS) --work $(CHECKS_DIR)/four_state
