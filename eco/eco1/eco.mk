# ECO 1 on release 1.0: saturating miss counters and block revision 2

ECO1_DIR := eco/eco1
ECO1_PATCHES := $(ECO1_DIR)/rtl.patch $(wildcard $(ECO1_DIR)/tests.patch)
ECO1_SRC := build/eco1/src
ECO1_DESIGN := $(ECO1_SRC)/design.json
ECO1_SYNTH := build/synth/ems_top-eco1
ECO1_NETLIST := $(ECO1_SYNTH)/ems_top.v

.PHONY: eco1-source eco1-synth
eco1-source: $(ECO1_DESIGN)
eco1-synth: $(ECO1_NETLIST)

ECO1_PATHS := .files |= map($$src + "/" + .) | .bench.files |= map($$src + "/" + .) \
  | .macros |= map(if .model then .model |= map($$src + "/" + .) else . end)

# Copy the release's RTL and benches, patch the copy and point its design description at it
$(ECO1_DESIGN): $(ECO1_PATCHES) design.json $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv tb/proofs/*)
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r rtl tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	@jq --arg src $(ECO1_SRC) '$(ECO1_PATHS)' design.json > $@
	@echo "eco1: patched sources in $(ECO1_SRC)"

# Synthesize the patched top, which the ECO's netlist is compared against
ECO1_RTL = $(filter $(ECO1_SRC)/rtl/%,$(shell jq -r '.files[]' $(ECO1_DESIGN) 2>/dev/null))
$(ECO1_NETLIST): $(ECO1_DESIGN) constraints/ems_top.func.sdc constraints/ems_top.sdc tools/synth.tcl \
    $(LIBERTY_DIR)/copied
	$(call synthesize,ems_top,constraints/ems_top.func.sdc,$(ECO1_SYNTH),$(LIBERTY_DIR),\
	  -reset rst_n -reset cfg_rst_n -blackbox ems_slice $(ECO1_RTL))

# Counter proofs, with the checks that must fail on release 1.0
include $(ECO1_DIR)/proofs.mk
