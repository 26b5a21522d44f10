# Metal-only ECO stage

# A change N of a level lies in eco/N: its RTL and bench patches, and change.txt with the
# spare reconnections and the layers it may use. make eco-N builds it to GDS from the level's
# routed final database, which it only reads.
ECO_TOP_CHANGES := rev3
ECO_SLICE_CHANGES := slice1

# Routed bases and the views that the top's changes read
ECO_TOP_BASE ?= $(TOP_FINAL)
ECO_SLICE_BASE ?= $(SLICE_FINAL)
ECO_TOP_VIEWS ?= $(TOP_VIEWS)
ECO_FLOW_FILES := $(addprefix $(FLOW_DIR)/common/,setup.tcl eco_wires.tcl) $(LAYOUT_STEPS)

# Patched copy of the sources, with each design description pointed at it
ECO_PATHS := .files |= map($$src + "/" + .) | .bench.files |= map($$src + "/" + .) \
  | .macros |= map(if .model then .model |= map($$src + "/" + .) else . end)
ECO_SOURCES := design.json designs/ems_slice.json $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv tb/cells/*.sv)

# Rules of one change
# $(1) change, $(2) level, $(3) design description, $(4) synthesis words ahead of the sources
define eco_rules
ECO_$(1)_SRC := build/eco/$(1)/src
ECO_$(1)_DESIGN := build/eco/$(1)/src/$(3)
ECO_$(1)_SYNTH := build/synth/$(2)-$(1)
ECO_$(1)_RUN := build/flow/$(2)-$(1)
ECO_$(1)_FINAL := build/$(2)-$(1)/final
ECO_$(1)_VIEWS := build/$(2)-$(1)/views
ECO_$(1)_PATCHES := $$(wildcard eco/$(1)/rtl.patch eco/$(1)/tests.patch)

.PHONY: eco-$(1) eco-$(1)-source eco-$(1)-synth eco-$(1)-layout
eco-$(1): eco-$(1)-synth eco-$(1)-layout
eco-$(1)-source: $$(ECO_$(1)_DESIGN)
eco-$(1)-synth: $$(ECO_$(1)_SYNTH)/$(2).v
eco-$(1)-layout: $$(ECO_$(1)_FINAL)/$(2).gds

# Copy the release's RTL and benches, patch the copy and point its design descriptions at it
$$(ECO_$(1)_DESIGN): $$(ECO_$(1)_PATCHES) $(ECO_SOURCES)
	@rm -rf $$(ECO_$(1)_SRC)
	@mkdir -p $$(ECO_$(1)_SRC)/designs
	@cp -r rtl tb $$(ECO_$(1)_SRC)/
	@for patch in $$(ECO_$(1)_PATCHES); do \
	  echo "eco $(1): applying $$$$patch"; \
	  patch -s -p1 -d $$(ECO_$(1)_SRC) < $$$$patch || exit 1; \
	done
	@jq --arg src $$(ECO_$(1)_SRC) '$$(ECO_PATHS)' design.json > $$(ECO_$(1)_SRC)/design.json
	@jq --arg src $$(ECO_$(1)_SRC) '$$(ECO_PATHS)' designs/ems_slice.json > $$(ECO_$(1)_SRC)/designs/ems_slice.json
	@echo "eco $(1): patched sources in $$(ECO_$(1)_SRC)"

# Synthesize the patched level, which the change's netlist is proved against
ECO_$(1)_RTL = $$(filter $$(ECO_$(1)_SRC)/rtl/%,$$(shell jq -r '.files[]' $$(ECO_$(1)_DESIGN) 2>/dev/null))
$$(ECO_$(1)_SYNTH)/$(2).v: $$(ECO_$(1)_DESIGN) constraints/$(2).func.sdc constraints/$(2).sdc tools/synth.tcl \
    $(LIBERTY_DIR)/copied
	$$(call synthesize,$(2),constraints/$(2).func.sdc,$$(ECO_$(1)_SYNTH),$(LIBERTY_DIR),$(4) $$(ECO_$(1)_RTL))

# Reconnect the spares on the base, route the changed nets alone and splice their wire back
$$(ECO_$(1)_RUN)/eco_patched.odb: $(FLOW_DIR)/common/eco_metal.tcl eco/$(1)/change.txt \
    $$(ECO_$(2)_BASE)/$(2).odb $(ECO_FLOW_FILES)
	$$(call run_layout,$$<,$$(ECO_$(1)_RUN),eco_metal,START_ODB=$$(abspath $$(ECO_$(2)_BASE)/$(2).odb) \
	  ECO_CHANGE=$$(abspath eco/$(1)/change.txt) ECO_NAME=$(1) $$(ECO_$(2)_VIEW_ENV))
	@grep -h "^ECO:" $$(ECO_$(1)_RUN)/eco_metal.log

$$(ECO_$(1)_RUN)/eco_wiring.tcl: $(FLOW_DIR)/common/eco_route.tcl $$(ECO_$(1)_RUN)/eco_patched.odb $(ECO_FLOW_FILES)
	$$(call run_layout,$$<,$$(ECO_$(1)_RUN),eco_route,$$(ECO_$(2)_VIEW_ENV))
	@grep -h "^ECO:" $$(ECO_$(1)_RUN)/eco_route.log

$$(ECO_$(1)_RUN)/7_eco.odb: $(FLOW_DIR)/common/eco_splice.tcl $$(ECO_$(1)_RUN)/eco_wiring.tcl $(ECO_FLOW_FILES)
	$$(call run_layout,$$<,$$(ECO_$(1)_RUN),eco_splice,$$(ECO_$(2)_VIEW_ENV))
	@grep -h "^ECO:\|^Routed:" $$(ECO_$(1)_RUN)/eco_splice.log
endef

# The level's own final steps on the changed database
# ECO_NAME tells the top's final step that the revision ties already have their stubs.
# $(1) change
define eco_top_final
$$(ECO_$(1)_FINAL)/ems_top.def $$(foreach corner,ss tt ff,$$(ECO_$(1)_FINAL)/ems_top_$$(corner).spef) &: \
    $(FLOW_DIR)/ems_top/final.tcl $(TOP_SESSION) $(TOP_SETTINGS) $$(ECO_$(1)_RUN)/7_eco.odb $(TOP_SDC_FILES)
	@mkdir -p $$(ECO_$(1)_FINAL)
	$$(call run_layout,$$<,$$(ECO_$(1)_RUN),8_final,SDC=$$(abspath $(TOP_SDC)) \
	  FINAL_DIR=$$(abspath $$(ECO_$(1)_FINAL)) ECO_NAME=$(1) $(ECO_ems_top_VIEW_ENV))

$$(ECO_$(1)_FINAL)/ems_top.gds: $$(ECO_$(1)_FINAL)/ems_top.def $(FLOW_DIR)/common/merge_gds.py \
    $(ECO_SLICE_BASE)/ems_slice.gds
	@echo "layout: GDS $$@"
	@$(KLAYOUT_PYTHON) $(FLOW_DIR)/common/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $$< \
	  $$(foreach lef,$(CELL_LEFS) $(SRAM_LEF) $(ECO_TOP_VIEWS)/ems_slice.lef,--lef $$(abspath $$(lef))) \
	  $$(foreach gds,$(CELL_GDS) $(ECO_SLICE_BASE)/ems_slice.gds,--gds $$(abspath $$(gds))) \
	  --allow-empty 'fake.*' --out $$@ > $$(ECO_$(1)_RUN)/gds.log 2>&1 \
	  || { tail -n 20 $$(ECO_$(1)_RUN)/gds.log; exit 1; }
	@grep "^gds: wrote" $$(ECO_$(1)_RUN)/gds.log
endef

define eco_slice_final
$$(ECO_$(1)_FINAL)/ems_slice.def $$(ECO_$(1)_FINAL)/ems_slice.v \
    $$(foreach corner,ss tt ff,$$(ECO_$(1)_VIEWS)/ems_slice_$$(corner).spef) &: \
    $(FLOW_DIR)/ems_slice/final.tcl $(FLOW_DIR)/common/scan_chains.tcl $(SLICE_SETTINGS) $$(ECO_$(1)_RUN)/7_eco.odb
	$$(call run_layout,$$<,$$(ECO_$(1)_RUN),8_final,FINAL_DIR=$$(abspath $$(ECO_$(1)_FINAL)) \
	  VIEWS_DIR=$$(abspath $$(ECO_$(1)_VIEWS)))

$$(ECO_$(1)_FINAL)/ems_slice.gds: $$(ECO_$(1)_FINAL)/ems_slice.def $(FLOW_DIR)/common/merge_gds.py
	@echo "layout: GDS $$@"
	@$(KLAYOUT_PYTHON) $(FLOW_DIR)/common/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $$< \
	  $$(foreach lef,$(CELL_LEFS) $(SRAM_LEF),--lef $$(abspath $$(lef))) $$(foreach gds,$(CELL_GDS),--gds $$(gds)) \
	  --allow-empty 'fake.*' --out $$@ > $$(ECO_$(1)_RUN)/gds.log 2>&1 \
	  || { tail -n 20 $$(ECO_$(1)_RUN)/gds.log; exit 1; }
	@grep "^gds: wrote" $$(ECO_$(1)_RUN)/gds.log
endef

# Own checks on the changed layout: flat timing over both levels, the clock arrival table and scan
# shift, with the other level as released
# $(1) change
define eco_top_checks
.PHONY: eco-$(1)-checks
eco-$(1)-checks: $$(ECO_$(1)_FINAL)/ems_top.def $$(ECO_$(1)_FINAL)/ems_top_ss.spef
	$$(MAKE) check-flat-timing check-clock-arrivals check-scan-top \
	  FINAL_TOP_NETLIST=$$(ECO_$(1)_FINAL)/ems_top.v FINAL_TOP_DEF=$$(ECO_$(1)_FINAL)/ems_top.def \
	  FINAL_TOP_SPEF='$$(ECO_$(1)_FINAL)/ems_top_{suffix}.spef' CHECKS_DIR=build/checks/ems_top-$(1) \
	  ARRIVAL_TABLE=build/checks/ems_top-$(1)/clock_arrivals/clock_arrivals.rst RUN='change $(1)'
	@echo "eco $(1): flat timing, clock arrivals and scan shift pass on the changed top"
endef

define eco_slice_checks
.PHONY: eco-$(1)-checks
eco-$(1)-checks: $$(ECO_$(1)_FINAL)/ems_slice.def $$(ECO_$(1)_VIEWS)/ems_slice_ss.spef
	$$(MAKE) check-flat-timing check-clock-arrivals check-scan-slice \
	  FINAL_SLICE_NETLIST=$$(ECO_$(1)_FINAL)/ems_slice.v FINAL_SLICE_DEF=$$(ECO_$(1)_FINAL)/ems_slice.def \
	  FINAL_SLICE_SPEF='$$(ECO_$(1)_VIEWS)/ems_slice_{suffix}.spef' CHECKS_DIR=build/checks/ems_slice-$(1) \
	  ARRIVAL_TABLE=build/checks/ems_slice-$(1)/clock_arrivals/clock_arrivals.rst RUN='change $(1)'
	@echo "eco $(1): flat timing, clock arrivals and scan shift pass on the changed slice"
endef

ECO_ems_top_BASE = $(ECO_TOP_BASE)
ECO_ems_slice_BASE = $(ECO_SLICE_BASE)
ECO_ems_top_VIEW_ENV = BLOCK_VIEWS=$(abspath $(ECO_TOP_VIEWS)/ems_slice)
ECO_ems_slice_VIEW_ENV =

$(foreach change,$(ECO_TOP_CHANGES),$(eval $(call eco_rules,$(change),ems_top,design.json,\
  -reset rst_n -reset cfg_rst_n -blackbox ems_slice)))
$(foreach change,$(ECO_TOP_CHANGES),$(eval $(call eco_top_final,$(change))))
$(foreach change,$(ECO_TOP_CHANGES),$(eval $(call eco_top_checks,$(change))))
$(foreach change,$(ECO_SLICE_CHANGES),$(eval $(call eco_rules,$(change),ems_slice,designs/ems_slice.json,-reset rst_n)))
$(foreach change,$(ECO_SLICE_CHANGES),$(eval $(call eco_slice_final,$(change))))
$(foreach change,$(ECO_SLICE_CHANGES),$(eval $(call eco_slice_checks,$(change))))

.PHONY: eco
eco: $(addprefix eco-,$(ECO_TOP_CHANGES) $(ECO_SLICE_CHANGES))
