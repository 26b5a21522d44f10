# Environment-map sampler build

include tools/tools.mk

.PHONY: all synth-slice synth-top prove-slice early-slice early-top cases
all: synth-slice synth-top

# Design files, from each level's design description once it exists
design_files = $(if $(wildcard $(1)),$(filter rtl/%,$(shell jq -r '.files[]' $(1))),$(wildcard rtl/*.sv))
SLICE_RTL := $(call design_files,designs/ems_slice.json)
TOP_RTL := $(call design_files,design.json)

# Run folders and netlists
LIBERTY_DIR := build/synth/lib
SLICE_SYNTH ?= build/synth/ems_slice
TOP_SYNTH ?= build/synth/ems_top
SLICE_NETLIST ?= $(SLICE_SYNTH)/ems_slice.v
TOP_NETLIST ?= $(TOP_SYNTH)/ems_top.v

# Copy the slow-corner libraries out of the kit, unpacked
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
$(LIBERTY_DIR)/copied:
	@mkdir -p $(@D)
	@echo "libraries: slow corner into $(@D)"
	@for file in $(KIT_LIB_DIR)/asap7sc7p5t_*_SS_*.lib*; do \
	  case $$file in *_SRAM_*|*_FAKE*) continue;; esac; \
	  name=$$(basename $$file .gz); \
	  case $$file in *.gz) gunzip -c $$file > $(@D)/$$name;; *) cp $$file $(@D)/$$name;; esac; \
	done
	@cp $(KIT_LIB_DIR)/fakeregfile_128x64.lib $(@D)/
	@touch $@

# Synthesize the slice alone; TAPS=N overrides the size parameter for a trial
synth-slice: $(SLICE_NETLIST)
$(SLICE_NETLIST): $(SLICE_RTL) constraints/ems_slice.func.sdc constraints/ems_slice.sdc tools/synth.tcl $(LIBERTY_DIR)/copied
	$(call synthesize,ems_slice,constraints/ems_slice.func.sdc,$(SLICE_SYNTH),$(LIBERTY_DIR),\
	  -reset rst_n $(if $(TAPS),-parameter TAPS=$(TAPS)) $(SLICE_RTL))

# Synthesize the top around the slices as black boxes
synth-top: $(TOP_NETLIST)
$(TOP_NETLIST): $(TOP_RTL) constraints/ems_top.func.sdc constraints/ems_top.sdc tools/synth.tcl $(LIBERTY_DIR)/copied
	$(call synthesize,ems_top,constraints/ems_top.func.sdc,$(TOP_SYNTH),$(LIBERTY_DIR),\
	  -reset rst_n -reset cfg_rst_n -blackbox ems_slice $(TOP_RTL))

# Prove the synthesized slice equal to its RTL
prove-slice: $(SLICE_NETLIST)
	$(call prove_equal,ems_slice,$(SLICE_NETLIST),$(SLICE_SYNTH)/stages,$(SLICE_SYNTH)/equivalence,$(LIBERTY_DIR),\
	  $(if $(TAPS),-G TAPS=$(TAPS)) $(SLICE_RTL))

# Early sign-off of each level's constraints, on the netlist or a placed DEF
EARLY_SLICE ?= $(SLICE_NETLIST)
EARLY_TOP ?= $(TOP_NETLIST)
early-slice: $(EARLY_SLICE)
	signoff run signoff/ems_slice.toml --early $(EARLY_SLICE)
early-top: $(EARLY_TOP)
	signoff run signoff/ems_top.toml --early $(EARLY_TOP)

# Test cases from the reference model
-include model/cases.mk
ifeq ($(wildcard model/cases.mk),)
cases:
	@echo "cases: model/cases.mk is not there yet"
	@exit 1
endif

# Floorplan and placement
-include flow/flow.mk
