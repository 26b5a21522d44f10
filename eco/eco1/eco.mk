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

# Apply the ECO to release 1.0's routed top, then write its final database and views
# The final step is the release's own, run on the ECO's database.
ECO1_RUN := build/flow/ems_top-eco1
ECO1_FINAL := build/ems_top-eco1/final
ECO1_SPEFS := $(foreach corner,ss tt ff,$(ECO1_FINAL)/ems_top_$(corner).spef)
.PHONY: eco1-layout eco1-gds eco1-picture
eco1-layout: $(ECO1_FINAL)/ems_top.def eco1-gds eco1-picture
eco1-gds: $(ECO1_FINAL)/ems_top.gds
eco1-picture: $(ECO1_RUN)/ems_top_routed.png $(ECO1_RUN)/ems_top_eco1_gates.png

$(ECO1_RUN)/7_eco.odb: $(ECO1_DIR)/layout.tcl $(ECO1_DIR)/gates.tcl $(TOP_FINAL)/ems_top.def \
    $(FLOW_DIR)/common/eco.tcl $(TOP_SESSION) $(TOP_SETTINGS) $(TOP_SDC_FILES) $(SLICE_VIEWS)
	$(call run_layout,$<,$(ECO1_RUN),7_eco,SDC=$(abspath $(TOP_SDC)) \
	  START_ODB=$(abspath $(TOP_FINAL)/ems_top.odb) $(TOP_VIEW_ENV))
	@grep -h "^ECO:\|^Routed:\|^Worst" $(ECO1_RUN)/7_eco.log

$(ECO1_FINAL)/ems_top.def $(ECO1_SPEFS) &: $(FLOW_DIR)/ems_top/final.tcl $(TOP_SESSION) $(TOP_SETTINGS) \
    $(ECO1_RUN)/7_eco.odb $(TOP_SDC_FILES)
	@mkdir -p $(ECO1_FINAL)
	$(call run_layout,$<,$(ECO1_RUN),8_final,SDC=$(abspath $(TOP_SDC)) \
	  FINAL_DIR=$(abspath $(ECO1_FINAL)) $(TOP_VIEW_ENV))

$(ECO1_FINAL)/ems_top.gds: $(ECO1_FINAL)/ems_top.def $(FLOW_DIR)/common/merge_gds.py $(SLICE_GDS)
	@echo "layout: GDS $@"
	@$(KLAYOUT_PYTHON) $(FLOW_DIR)/common/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $< \
	  $(foreach lef,$(CELL_LEFS) $(SRAM_LEF) $(TOP_VIEWS)/ems_slice.lef,--lef $(abspath $(lef))) \
	  $(foreach gds,$(CELL_GDS) $(SLICE_GDS),--gds $(abspath $(gds))) \
	  --allow-empty 'fake.*' --out $@ > $(ECO1_RUN)/gds.log 2>&1 \
	  || { tail -n 20 $(ECO1_RUN)/gds.log; exit 1; }
	@grep "^gds: wrote" $(ECO1_RUN)/gds.log

$(ECO1_RUN)/ems_top_routed.png: $(ECO1_FINAL)/ems_top.def $(FLOW_DIR)/common/picture.tcl
	$(call draw_layout,$<,$(SRAM_LEF) $(TOP_VIEWS)/ems_slice.lef,$@,0.2)

# Draw the new gates, highlighted, in the north end of the spine that holds the counters and registers
ECO1_PICTURE_AREA := 102 270 138 312
$(ECO1_RUN)/ems_top_eco1_gates.png: $(ECO1_FINAL)/ems_top.def $(ECO1_DIR)/picture.tcl
	@echo "layout: picture $@"
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(abspath $(SRAM_LEF) $(TOP_VIEWS)/ems_slice.lef)" \
	  DEF=$(abspath $<) RESOLUTION=0.04 AREA="$(ECO1_PICTURE_AREA)" IMAGE=$(abspath $@) \
	  $(PICTURE) -gui -exit -no_init $(ECO1_DIR)/picture.tcl > $@.log 2>&1 || { tail -n 30 $@.log; exit 1; }

# Project checks on the ECO'd top: flat timing, clock arrivals, layout shares, scan shift and the four-state run
ECO1_CHECKS_DIR := build/checks/ems_top-eco1
ECO1_ARRIVAL_TABLE := $(ECO1_CHECKS_DIR)/clock_arrivals/clock_arrivals.rst
.PHONY: eco1-checks
eco1-checks: $(ECO1_FINAL)/ems_top.def $(ECO1_DESIGN)
	$(MAKE) check-flat-timing check-clock-arrivals check-layout-shares check-scan-top check-four-state \
	  FINAL_TOP_NETLIST=$(ECO1_FINAL)/ems_top.v FINAL_TOP_DEF=$(ECO1_FINAL)/ems_top.def \
	  FINAL_TOP_SPEF='$(ECO1_FINAL)/ems_top_{suffix}.spef' CHECKS_DIR=$(ECO1_CHECKS_DIR) ARRIVAL_TABLE=$(ECO1_ARRIVAL_TABLE) \
	  FOUR_STATE_DESIGN=$(ECO1_DESIGN)
	@echo "eco1-checks: every check passed on the ECO'd top"

# Counter proofs, with the checks that must fail on release 1.0
include $(ECO1_DIR)/proofs.mk
