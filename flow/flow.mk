# Layout flow

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# Tools and platform
include tools/tools.mk
PICTURE ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS ?= $(TOOL_THREADS)
SRAM_LEF := $(PLATFORM_DIR)/lef/$(SRAM).lef

# Inputs and run folders
SLICE_NETLIST ?= build/synth/ems_slice/ems_slice.v
SLICE_SDC ?= constraints/ems_slice.func.sdc
SLICE_SDC_FILES ?= $(SLICE_SDC) constraints/ems_slice.sdc
TOP_NETLIST ?= build/synth/ems_top/ems_top.v
TOP_SDC ?= constraints/ems_top.func.sdc
TOP_SDC_FILES ?= $(TOP_SDC) constraints/ems_top.sdc
SLICE_RUN ?= build/flow/ems_slice
TOP_RUN ?= build/flow/ems_top

FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(FLOW_THREADS) LAYOUT_STEPS=$(abspath $(LAYOUT_STEPS)) SRAM=$(SRAM)
COMMON_TCL := $(FLOW_DIR)/common/setup.tcl $(FLOW_DIR)/common/routing.tcl $(LAYOUT_STEPS)

# Run one layout step and keep its log
# $(1) script, $(2) run folder, $(3) log name, $(4) further environment
define run_layout
	@mkdir -p $(2)
	@echo "layout: $(3) in $(2)"
	@$(FLOW_ENV) RESULTS_DIR=$(abspath $(2)) $(4) $(PNR) -exit $(1) > $(2)/$(3).log 2>&1 \
	  || { tail -n 30 $(2)/$(3).log; echo "layout: $(3) failed, see $(2)/$(3).log"; exit 1; }
endef

# Draw a picture of a placed level
# $(1) DEF, $(2) macro LEFs, $(3) image, $(4) microns per pixel
define draw_layout
	@echo "layout: picture $(3)"
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(abspath $(2))" \
	  DEF=$(abspath $(1)) RESOLUTION=$(4) IMAGE=$(abspath $(3)) \
	  $(PICTURE) -exit -no_init $(FLOW_DIR)/common/picture.tcl > $(3).log 2>&1 \
	  || { tail -n 30 $(3).log; exit 1; }
endef

# Map routing congestion of a level at global route, and keep the maps compressed
# $(1) DEF, $(2) macro LEFs, $(3) folder, $(4) level, $(5) routing layers, $(6) layer adjustment, $(7) mapped layers
define map_congestion
	@mkdir -p $(3)
	@rm -f $(3)/*.csv $(3)/*.csv.gz
	@echo "layout: congestion maps of $(7) in $(3)"
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(abspath $(2))" DEF=$(abspath $(1)) \
	  LAYERS=$(5) ADJUSTMENT=$(6) MAP_LAYERS="$(7)" TABLE_DIR=$(abspath $(3)) THREADS=$(FLOW_THREADS) \
	  $(PICTURE) -gui -exit -no_init $(FLOW_DIR)/common/congestion.tcl > $(3)/congestion.log 2>&1 \
	  || { tail -n 30 $(3)/congestion.log; exit 1; }
	@$(PYTHON) scripts/congestion_map.py --level $(4) --def $(1) $(foreach lef,$(2),--lef $(lef)) --maps $(3) \
	  --layers $(7) --adjustment $(6) --title ems_$(4) --png $(3)/ems_$(4)_congestion.png --rst $(3)/ems_$(4)_congestion.rst
	@gzip -f $(foreach layer,$(7),$(3)/$(layer).csv)
endef
CONGESTION_SCRIPTS := $(FLOW_DIR)/common/congestion.tcl $(FLOW_DIR)/common/read_layout.tcl scripts/congestion_map.py

.PHONY: slice_floorplan slice_pdn slice_place slice_abstract slice_picture slice_congestion
.PHONY: slice_scan slice_clock slice_route_global slice_route slice_eco slice_final slice_views slice_gds slice_layout
.PHONY: slice_routed_picture
.PHONY: top_floorplan top_pdn top_place top_picture top_congestion check_floorplan_slice check_floorplan

# Slice
SLICE_SETTINGS := $(FLOW_DIR)/ems_slice/settings.tcl $(COMMON_TCL)

slice_floorplan: $(SLICE_RUN)/1_floorplan.odb
slice_pdn: $(SLICE_RUN)/2_pdn.odb
slice_place: $(SLICE_RUN)/4_place_detailed.odb
slice_abstract: $(SLICE_RUN)/ems_slice.lef $(SLICE_RUN)/ems_slice_slow.lib $(SLICE_RUN)/ems_slice_fast.lib
slice_picture: $(SLICE_RUN)/ems_slice_placed.png
slice_scan: $(SLICE_RUN)/3_scan.odb
slice_clock: $(SLICE_RUN)/5_clock.odb
slice_route_global: $(SLICE_RUN)/6_route_global.odb
slice_route: $(SLICE_RUN)/7_route.odb
slice_eco: $(SLICE_RUN)/7_eco.odb

$(SLICE_RUN)/1_floorplan.odb: $(FLOW_DIR)/ems_slice/floorplan.tcl $(FLOW_DIR)/ems_slice/pins.tcl \
    $(FLOW_DIR)/common/scan_swap.tcl $(SLICE_SETTINGS) $(SLICE_NETLIST)
	$(call run_layout,$<,$(SLICE_RUN),1_floorplan,NETLIST=$(abspath $(SLICE_NETLIST)))

$(SLICE_RUN)/2_pdn.odb: $(FLOW_DIR)/ems_slice/power.tcl $(FLOW_DIR)/common/power.tcl $(SLICE_SETTINGS) \
    $(SLICE_RUN)/1_floorplan.odb
	$(call run_layout,$<,$(SLICE_RUN),2_pdn)

$(SLICE_RUN)/3_place_global.odb: $(FLOW_DIR)/common/place_global.tcl $(SLICE_SETTINGS) \
    $(SLICE_RUN)/2_pdn.odb $(SLICE_SDC_FILES)
	$(call run_layout,$<,$(SLICE_RUN),3_place_global,LEVEL=ems_slice SDC=$(abspath $(SLICE_SDC)))

$(SLICE_RUN)/3_scan.odb: $(FLOW_DIR)/ems_slice/scan.tcl $(FLOW_DIR)/common/scan_chains.tcl $(FLOW_DIR)/common/spares.tcl \
    $(SLICE_SETTINGS) \
    $(SLICE_RUN)/3_place_global.odb
	$(call run_layout,$<,$(SLICE_RUN),3_scan)

$(SLICE_RUN)/4_place_detailed.odb: $(FLOW_DIR)/common/place_detailed.tcl $(SLICE_SETTINGS) \
    $(SLICE_RUN)/3_scan.odb $(SLICE_SDC_FILES)
	$(call run_layout,$<,$(SLICE_RUN),4_place_detailed,LEVEL=ems_slice SDC=$(abspath $(SLICE_SDC)) PLACED_STAGE=3_scan)

$(SLICE_RUN)/5_clock.odb: $(FLOW_DIR)/ems_slice/clock.tcl $(FLOW_DIR)/common/clock_tree.tcl \
    $(FLOW_DIR)/common/scan_chains.tcl $(FLOW_DIR)/common/port_buffers.tcl $(SLICE_SETTINGS) \
    $(SLICE_RUN)/4_place_detailed.odb $(SLICE_SDC_FILES)
	$(call run_layout,$<,$(SLICE_RUN),5_clock,SDC=$(abspath $(SLICE_SDC)))

$(SLICE_RUN)/6_route_global.odb: $(FLOW_DIR)/ems_slice/route_global.tcl $(FLOW_DIR)/common/clock_tree.tcl \
    $(SLICE_SETTINGS) $(SLICE_RUN)/5_clock.odb $(SLICE_SDC_FILES)
	$(call run_layout,$<,$(SLICE_RUN),6_route_global,SDC=$(abspath $(SLICE_SDC)))

$(SLICE_RUN)/7_route.odb: $(FLOW_DIR)/ems_slice/route_detailed.tcl $(FLOW_DIR)/common/clock_tree.tcl \
    $(SLICE_SETTINGS) $(SLICE_RUN)/6_route_global.odb $(SLICE_SDC_FILES)
	$(call run_layout,$<,$(SLICE_RUN),7_route,SDC=$(abspath $(SLICE_SDC)))

# Repair what the routed slice still misses, or pass it on unchanged
$(SLICE_RUN)/7_eco.odb: $(FLOW_DIR)/ems_slice/eco.tcl $(FLOW_DIR)/common/eco.tcl $(FLOW_DIR)/common/clock_tree.tcl \
    $(SLICE_SETTINGS) $(SLICE_RUN)/7_route.odb $(SLICE_SDC_FILES)
	$(call run_layout,$<,$(SLICE_RUN),7_eco,SDC=$(abspath $(SLICE_SDC)))

$(SLICE_RUN)/ems_slice.lef $(SLICE_RUN)/ems_slice_slow.lib &: $(FLOW_DIR)/ems_slice/abstract.tcl \
    $(SLICE_SETTINGS) $(SLICE_RUN)/4_place_detailed.odb $(SLICE_SDC_FILES)
	$(call run_layout,$<,$(SLICE_RUN),abstract_slow,SDC=$(abspath $(SLICE_SDC)) CORNER=slow WRITE_LEF=1)

$(SLICE_RUN)/ems_slice_fast.lib: $(FLOW_DIR)/ems_slice/abstract.tcl $(SLICE_SETTINGS) \
    $(SLICE_RUN)/4_place_detailed.odb $(SLICE_SDC_FILES)
	$(call run_layout,$<,$(SLICE_RUN),abstract_fast,SDC=$(abspath $(SLICE_SDC)) CORNER=fast WRITE_LEF=0)

$(SLICE_RUN)/ems_slice_placed.png: $(SLICE_RUN)/4_place_detailed.odb $(FLOW_DIR)/common/picture.tcl $(FLOW_DIR)/common/read_layout.tcl
	$(call draw_layout,$(SLICE_RUN)/4_place_detailed.def,$(SRAM_LEF),$@,0.08)

# Map congestion over the SRAM columns at global route
# The slice sets no layer adjustment, so it routes with the router's default of none.
slice_congestion: $(SLICE_RUN)/congestion/ems_slice_congestion.rst

$(SLICE_RUN)/congestion/ems_slice_congestion.rst $(SLICE_RUN)/congestion/ems_slice_congestion.png &: \
    $(SLICE_RUN)/6_route_global.odb $(CONGESTION_SCRIPTS)
	$(call map_congestion,$(SLICE_RUN)/6_route_global.def,$(SRAM_LEF),$(SLICE_RUN)/congestion,slice,M2-M6,0,M4 M5 M6)

# Map the same from the clocked slice, for a trial whose global route does not finish
.PHONY: slice_clock_congestion
slice_clock_congestion: $(SLICE_RUN)/congestion_clock/ems_slice_congestion.rst

$(SLICE_RUN)/congestion_clock/ems_slice_congestion.rst $(SLICE_RUN)/congestion_clock/ems_slice_congestion.png &: \
    $(SLICE_RUN)/5_clock.odb $(CONGESTION_SCRIPTS)
	$(call map_congestion,$(SLICE_RUN)/5_clock.def,$(SRAM_LEF),$(SLICE_RUN)/congestion_clock,slice,M2-M6,0,M4 M5 M6)

# Slice hand-off: final database, netlists, parasitics, GDS and views
SLICE_HANDOFF ?= build/ems_slice
SLICE_FINAL := $(SLICE_HANDOFF)/final
SLICE_VIEWS_DIR := $(SLICE_HANDOFF)/views
SLICE_HANDOFF_ENV = FINAL_DIR=$(abspath $(SLICE_FINAL)) VIEWS_DIR=$(abspath $(SLICE_VIEWS_DIR))
SLICE_SPEFS := $(foreach corner,ss tt ff,$(SLICE_VIEWS_DIR)/ems_slice_$(corner).spef)
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

slice_final: $(SLICE_FINAL)/ems_slice.odb $(SLICE_HANDOFF)/synth/ems_slice.v
slice_views: $(SLICE_VIEWS_DIR)/ems_slice.lef $(foreach corner,ss tt ff,$(SLICE_VIEWS_DIR)/ems_slice_$(corner).lib)
slice_gds: $(SLICE_FINAL)/ems_slice.gds
slice_routed_picture: $(SLICE_RUN)/ems_slice_routed.png
slice_layout: slice_final slice_views slice_gds slice_routed_picture

$(SLICE_FINAL)/ems_slice.odb $(SLICE_FINAL)/ems_slice.def $(SLICE_FINAL)/ems_slice.v $(SLICE_FINAL)/port_registers.txt \
    $(SLICE_SPEFS) &: \
    $(FLOW_DIR)/ems_slice/final.tcl $(FLOW_DIR)/common/scan_chains.tcl $(SLICE_SETTINGS) $(SLICE_RUN)/7_eco.odb
	$(call run_layout,$<,$(SLICE_RUN),8_final,$(SLICE_HANDOFF_ENV))

# Keep the synthesized netlist beside the hand-off files for sign-off
$(SLICE_HANDOFF)/synth/ems_slice.v: $(SLICE_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

# Parasitics that the timing views are written from: the layout's own, or with
# VIEW_PARASITICS=delivered those that the hand-off delivers
VIEW_PARASITICS ?= layout
ifeq ($(VIEW_PARASITICS),delivered)
HANDOFF_RUN ?= build/flow/handoff-$(HANDOFF_RELEASE)
SLICE_VIEW_SPEF := $(HANDOFF_RUN)/ems_slice/ems_slice.spef
SLICE_VIEW_ENV = VIEW_SPEF=$(abspath $(SLICE_VIEW_SPEF))
endif

# Write each corner's timing view in a session of its own, the LEF with the slow one
SLICE_VIEW_DEPS = $(FLOW_DIR)/ems_slice/views.tcl $(SLICE_SETTINGS) $(SLICE_FINAL)/ems_slice.odb $(SLICE_SDC_FILES) \
  $(SLICE_VIEW_SPEF)
$(SLICE_VIEWS_DIR)/ems_slice.lef $(SLICE_VIEWS_DIR)/ems_slice_ss.lib &: $(SLICE_VIEW_DEPS)
	$(call run_layout,$<,$(SLICE_RUN),9_views_ss,$(SLICE_HANDOFF_ENV) $(SLICE_VIEW_ENV) SDC=$(abspath $(SLICE_SDC)) CORNER=slow WRITE_LEF=1)
$(SLICE_VIEWS_DIR)/ems_slice_tt.lib: $(SLICE_VIEW_DEPS)
	$(call run_layout,$<,$(SLICE_RUN),9_views_tt,$(SLICE_HANDOFF_ENV) $(SLICE_VIEW_ENV) SDC=$(abspath $(SLICE_SDC)) CORNER=typical WRITE_LEF=0)
$(SLICE_VIEWS_DIR)/ems_slice_ff.lib: $(SLICE_VIEW_DEPS)
	$(call run_layout,$<,$(SLICE_RUN),9_views_ff,$(SLICE_HANDOFF_ENV) $(SLICE_VIEW_ENV) SDC=$(abspath $(SLICE_SDC)) CORNER=fast WRITE_LEF=0)

# Merge the cells' own layouts into the routed DEF
# The SRAM ships no layout and stays an empty cell.
$(SLICE_FINAL)/ems_slice.gds: $(SLICE_FINAL)/ems_slice.def $(FLOW_DIR)/common/merge_gds.py
	@echo "layout: GDS $@"
	@$(KLAYOUT_PYTHON) $(FLOW_DIR)/common/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $< \
	  $(foreach lef,$(CELL_LEFS) $(SRAM_LEF),--lef $(abspath $(lef))) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	  --allow-empty 'fake.*' --out $@ > $(SLICE_RUN)/gds.log 2>&1 \
	  || { tail -n 20 $(SLICE_RUN)/gds.log; exit 1; }
	@grep "^gds: wrote" $(SLICE_RUN)/gds.log

$(SLICE_RUN)/ems_slice_routed.png: $(SLICE_FINAL)/ems_slice.def $(FLOW_DIR)/common/picture.tcl $(FLOW_DIR)/common/read_layout.tcl
	$(call draw_layout,$(SLICE_FINAL)/ems_slice.def,$(SRAM_LEF),$@,0.08)

# Top
TOP_SETTINGS := $(FLOW_DIR)/ems_top/settings.tcl $(COMMON_TCL)
TOP_SESSION := $(FLOW_DIR)/ems_top/arrivals.tcl $(FLOW_DIR)/common/clock_tree.tcl
TOP_FINAL ?= build/ems_top/final

# Slice views at the top: the routed slice's, or with SLICE_ABSTRACT=placed the placed abstract
# The choice does not follow which files exist: from an empty build/ the top would otherwise be
# laid out on the placed abstract, with no slice merged into its GDS.
ROUTED_SLICE_VIEWS ?= build/ems_slice/views
ROUTED_SLICE_GDS ?= build/ems_slice/final/ems_slice.gds
ifeq ($(SLICE_ABSTRACT),placed)
SLICE_VIEW_FILES := $(addprefix $(SLICE_RUN)/ems_slice,.lef _slow.lib _fast.lib)
SLICE_GDS :=
else
SLICE_VIEW_FILES := $(addprefix $(ROUTED_SLICE_VIEWS)/ems_slice,.lef _ss.lib _ff.lib)
SLICE_GDS := $(ROUTED_SLICE_GDS)
endif
TOP_VIEWS := $(TOP_RUN)/views
SLICE_VIEWS := $(addprefix $(TOP_VIEWS)/ems_slice,.lef _slow.lib _fast.lib)
TOP_VIEW_ENV = BLOCK_VIEWS=$(abspath $(TOP_VIEWS)/ems_slice)

.PHONY: top_place_paths top_scan top_cts top_route top_balance top_eco top_final top_gds top_routed_picture top_synth_netlist

top_floorplan: $(TOP_RUN)/1_floorplan.odb
top_pdn: $(TOP_RUN)/2_pdn.odb
top_place: $(TOP_RUN)/4_place_detailed.odb
top_picture: $(TOP_RUN)/ems_top_placed.png
top_scan: $(TOP_RUN)/5_scan.odb
top_cts: $(TOP_RUN)/6_cts.odb
top_route: $(TOP_RUN)/7_route.odb
top_balance: $(TOP_RUN)/7_balance.odb
top_eco: $(TOP_RUN)/7_eco.odb
top_final: $(TOP_FINAL)/ems_top.def
top_gds: $(TOP_FINAL)/ems_top.gds
top_routed_picture: $(TOP_RUN)/ems_top_routed.png
top_synth_netlist: build/ems_top/synth/ems_top.v

# Copy the slice views under the names that the top's corners read
$(SLICE_VIEWS) &: $(SLICE_VIEW_FILES)
	@mkdir -p $(TOP_VIEWS)
	@echo "layout: slice views from $(dir $(firstword $(SLICE_VIEW_FILES)))"
	@cp $(word 1,$^) $(TOP_VIEWS)/ems_slice.lef
	@cp $(word 2,$^) $(TOP_VIEWS)/ems_slice_slow.lib
	@cp $(word 3,$^) $(TOP_VIEWS)/ems_slice_fast.lib

$(TOP_RUN)/1_floorplan.odb: $(FLOW_DIR)/ems_top/floorplan.tcl $(FLOW_DIR)/common/scan_swap.tcl \
    $(TOP_SETTINGS) $(TOP_NETLIST) $(SLICE_VIEWS)
	$(call run_layout,$<,$(TOP_RUN),1_floorplan,NETLIST=$(abspath $(TOP_NETLIST)) $(TOP_VIEW_ENV))

$(TOP_RUN)/2_pdn.odb: $(FLOW_DIR)/ems_top/power.tcl $(FLOW_DIR)/ems_top/pins.tcl $(FLOW_DIR)/ems_top/spine.tcl \
    $(FLOW_DIR)/common/power.tcl $(TOP_SETTINGS) $(TOP_RUN)/1_floorplan.odb
	$(call run_layout,$<,$(TOP_RUN),2_pdn,$(TOP_VIEW_ENV))

$(TOP_RUN)/3_place_global.odb: $(FLOW_DIR)/common/place_global.tcl $(TOP_SETTINGS) \
    $(TOP_RUN)/2_pdn.odb $(TOP_SDC_FILES)
	$(call run_layout,$<,$(TOP_RUN),3_place_global,LEVEL=ems_top SDC=$(abspath $(TOP_SDC)) $(TOP_VIEW_ENV))

$(TOP_RUN)/4_place_detailed.odb: $(FLOW_DIR)/common/place_detailed.tcl $(TOP_SETTINGS) \
    $(TOP_RUN)/3_place_global.odb $(TOP_SDC_FILES)
	$(call run_layout,$<,$(TOP_RUN),4_place_detailed,LEVEL=ems_top SDC=$(abspath $(TOP_SDC)) $(TOP_VIEW_ENV))

# Report the port and station paths of the placed top
top_place_paths: $(TOP_RUN)/4_place_paths.rpt
$(TOP_RUN)/4_place_paths.rpt: $(FLOW_DIR)/ems_top/place_paths.tcl $(TOP_SETTINGS) $(TOP_RUN)/4_place_detailed.odb \
    $(TOP_SDC_FILES)
	$(call run_layout,$<,$(TOP_RUN),4_place_paths,SDC=$(abspath $(TOP_SDC)) $(TOP_VIEW_ENV))
	@grep -v "^read \|WARNING" $(TOP_RUN)/4_place_paths.log > $@

$(TOP_RUN)/ems_top_placed.png: $(TOP_RUN)/4_place_detailed.odb $(FLOW_DIR)/common/picture.tcl $(FLOW_DIR)/common/read_layout.tcl
	$(call draw_layout,$(TOP_RUN)/4_place_detailed.def,$(SRAM_LEF) $(TOP_VIEWS)/ems_slice.lef,$@,0.2)

# Map congestion over the spine with the routing stage's layers and adjustment, from the clocked top
top_congestion: $(TOP_RUN)/congestion/ems_top_congestion.rst

$(TOP_RUN)/congestion/ems_top_congestion.rst $(TOP_RUN)/congestion/ems_top_congestion.png &: \
    $(TOP_RUN)/6_cts.odb $(TOP_VIEWS)/ems_slice.lef $(CONGESTION_SCRIPTS)
	$(call map_congestion,$(TOP_RUN)/6_cts.def,$(SRAM_LEF) $(TOP_VIEWS)/ems_slice.lef,$(TOP_RUN)/congestion,top,M2-M7,0.25,M3 M5 M7)

# Stitch the scan chains and build the scan enable tree
$(TOP_RUN)/5_scan.odb: $(FLOW_DIR)/ems_top/scan.tcl $(FLOW_DIR)/ems_top/spine.tcl $(FLOW_DIR)/common/scan_chains.tcl \
    $(FLOW_DIR)/common/spares.tcl \
    $(FLOW_DIR)/common/port_buffers.tcl $(TOP_SETTINGS) \
    $(TOP_RUN)/4_place_detailed.odb $(TOP_SDC_FILES)
	$(call run_layout,$<,$(TOP_RUN),5_scan,SDC=$(abspath $(TOP_SDC)) $(TOP_VIEW_ENV))

# Build the clock trees and repair timing at both corners
$(TOP_RUN)/6_cts.odb: $(FLOW_DIR)/ems_top/clock.tcl $(TOP_SESSION) $(TOP_SETTINGS) \
    $(TOP_RUN)/5_scan.odb $(TOP_SDC_FILES) constraints/ems_top.shift.sdc
	$(call run_layout,$<,$(TOP_RUN),6_cts,SDC=$(abspath $(TOP_SDC)) \
	  SHIFT_SDC=$(abspath constraints/ems_top.shift.sdc) $(TOP_VIEW_ENV))

# Route
$(TOP_RUN)/7_route.odb: $(FLOW_DIR)/ems_top/route.tcl $(TOP_SESSION) $(TOP_SETTINGS) \
    $(TOP_RUN)/6_cts.odb $(TOP_SDC_FILES)
	$(call run_layout,$<,$(TOP_RUN),7_route,SDC=$(abspath $(TOP_SDC)) $(TOP_VIEW_ENV))

# Parasitics that the balance times the slices with: the layout's own, or with
# BALANCE_PARASITICS=delivered those that the hand-off delivers and the clock arrival table reads,
# the routed top extracted as sign-off extracts and the slice's delivered files
BALANCE_PARASITICS ?= layout
ifeq ($(BALANCE_PARASITICS),delivered)
HANDOFF_DIR ?= build/handoff
BALANCE_TOP_SPEF = $(TOP_RUN)/7_route.delivered.spef
balance_slice_spef = $(HANDOFF_DIR)/ems_slice/ems_slice_$(1).spef
BALANCE_INPUTS = $(foreach corner,ss ff,$(HANDOFF_DIR)/ems_slice/ems_slice_$(corner).spef) $(BALANCE_TOP_SPEF)
else
BALANCE_TOP_SPEF = $(TOP_RUN)/7_route.spef
balance_slice_spef = $(SLICE_VIEWS_DIR)/ems_slice_$(1).spef
BALANCE_INPUTS = $(SLICE_SPEFS)
endif

# Time the slices' port registers against the top's flat at one corner
# $(1) top netlist, $(2) corner, $(3) SPEF suffix, $(4) result
define slice_lag
	$(call run_layout,$(FLOW_DIR)/ems_top/slice_lag.tcl,$(TOP_RUN),$(basename $(notdir $(4))),\
	  CORNER=$(2) TOP_NETLIST=$(abspath $(1)) TOP_SPEF=$(abspath $(BALANCE_TOP_SPEF)) \
	  SLICE_NETLIST=$(abspath $(SLICE_FINAL)/ems_slice.v) SLICE_SPEF=$(abspath $(call balance_slice_spef,$(3))) \
	  PORT_REGISTERS=$(abspath $(SLICE_FINAL)/port_registers.txt) SDC=$(abspath $(TOP_SDC)) RESULT=$(abspath $(4)))
endef

# Extract the routed top as sign-off does, for a balance on the delivered parasitics
$(TOP_RUN)/7_route.delivered.spef: scripts/handoff_parasitics.tcl $(TOP_RUN)/7_route.odb $(SLICE_VIEWS_DIR)/ems_slice.lef
	$(call run_signoff_timer,$<,$(TOP_RUN),7_route.delivered,LEFS="$(HANDOFF_TOP_LEFS)" DEF=$(TOP_RUN)/7_route.def SPEF=$@)

# Balance the top's clock against the slices' port registers, timed flat before and after
SLICE_LAG_INPUTS = $(FLOW_DIR)/ems_top/slice_lag.tcl scripts/flat_load.tcl $(SLICE_FINAL)/ems_slice.v \
  $(SLICE_FINAL)/port_registers.txt $(BALANCE_INPUTS)
$(TOP_RUN)/7_balance.odb: $(FLOW_DIR)/ems_top/balance.tcl $(SLICE_LAG_INPUTS) $(TOP_SESSION) $(TOP_SETTINGS) \
    $(TOP_RUN)/7_route.odb $(TOP_SDC_FILES)
	$(call slice_lag,$(TOP_RUN)/7_route.v,slow,ss,$(TOP_RUN)/7_balance.before_slow.txt)
	$(call slice_lag,$(TOP_RUN)/7_route.v,fast,ff,$(TOP_RUN)/7_balance.before_fast.txt)
	$(call run_layout,$<,$(TOP_RUN),7_balance,SDC=$(abspath $(TOP_SDC)) $(TOP_VIEW_ENV) \
	  LAG_BEFORE_SLOW=$(abspath $(TOP_RUN)/7_balance.before_slow.txt) \
	  LAG_BEFORE_FAST=$(abspath $(TOP_RUN)/7_balance.before_fast.txt))
	$(call slice_lag,$(TOP_RUN)/7_balance.v,slow,ss,$(TOP_RUN)/7_balance.after_slow.txt)
	$(call slice_lag,$(TOP_RUN)/7_balance.v,fast,ff,$(TOP_RUN)/7_balance.after_fast.txt)
	@for corner in slow fast; do echo "layout: slice lag after the balance, $$corner"; \
	  awk '$$1 == "top" {top = $$2} $$1 != "top" {printf "  %s %.1f ps\n", $$1, $$2 - top}' \
	  $(TOP_RUN)/7_balance.after_$$corner.txt; done

# Repair what the balanced top still misses, or pass it on unchanged
$(TOP_RUN)/7_eco.odb: $(FLOW_DIR)/ems_top/eco.tcl $(FLOW_DIR)/common/eco.tcl $(TOP_SESSION) $(TOP_SETTINGS) \
    $(TOP_RUN)/7_balance.odb $(TOP_SDC_FILES)
	$(call run_layout,$<,$(TOP_RUN),7_eco,SDC=$(abspath $(TOP_SDC)) $(TOP_VIEW_ENV))

# Write the final database, netlist and parasitics
TOP_SPEFS := $(foreach corner,ss tt ff,$(TOP_FINAL)/ems_top_$(corner).spef)
$(TOP_FINAL)/ems_top.def $(TOP_SPEFS) &: $(FLOW_DIR)/ems_top/final.tcl $(FLOW_DIR)/ems_top/revision.tcl \
    $(TOP_SESSION) $(TOP_SETTINGS) \
    $(TOP_RUN)/7_eco.odb $(TOP_SDC_FILES)
	@mkdir -p $(TOP_FINAL)
	$(call run_layout,$<,$(TOP_RUN),8_final,SDC=$(abspath $(TOP_SDC)) \
	  FINAL_DIR=$(abspath $(TOP_FINAL)) $(TOP_VIEW_ENV))

# Merge the cells' and the slices' layouts into the top's GDS
# The slices' own SRAMs have no layout, and until the routed slice exists
# neither has the slice.
$(TOP_FINAL)/ems_top.gds: $(TOP_FINAL)/ems_top.def $(FLOW_DIR)/common/merge_gds.py $(SLICE_GDS)
	@echo "layout: GDS $@"
	@$(KLAYOUT_PYTHON) $(FLOW_DIR)/common/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $< \
	  $(foreach lef,$(CELL_LEFS) $(SRAM_LEF) $(TOP_VIEWS)/ems_slice.lef,--lef $(abspath $(lef))) \
	  $(foreach gds,$(CELL_GDS) $(SLICE_GDS),--gds $(abspath $(gds))) \
	  --allow-empty '$(if $(SLICE_GDS),fake.*,fake.*|ems_slice)' --out $@ > $(TOP_RUN)/gds.log 2>&1 \
	  || { tail -n 20 $(TOP_RUN)/gds.log; exit 1; }
	@grep "^gds: wrote" $(TOP_RUN)/gds.log

# Draw the routed top
$(TOP_RUN)/ems_top_routed.png: $(TOP_FINAL)/ems_top.def $(FLOW_DIR)/common/picture.tcl $(FLOW_DIR)/common/read_layout.tcl
	$(call draw_layout,$<,$(SRAM_LEF) $(TOP_VIEWS)/ems_slice.lef,$@,0.2)

# Draw each edge's pins over the spine on the routed top
.PHONY: top_pin_pictures
top_pin_pictures: $(TOP_RUN)/ems_top_pins_north.png $(TOP_RUN)/ems_top_pins_south.png
$(TOP_RUN)/ems_top_pins_%.png: $(TOP_FINAL)/ems_top.def scripts/pin_plan_picture.py scripts/check_floorplan.py $(SLICE_VIEWS)
	@$(KLAYOUT_PYTHON) scripts/pin_plan_picture.py --def $< --slice-lef $(TOP_VIEWS)/ems_slice.lef --edge $* --out $@ \
	  > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	@grep "wrote" $@.log

# Draw both routed levels with their spare groups and revision ties highlighted
# $(1) DEF, $(2) macro LEFs, $(3) image, $(4) width in pixels, $(5) reconnection list of a change
define draw_spares
	@$(KLAYOUT_PYTHON) $(FLOW_DIR)/common/spares_picture.py --def $(1) --width $(4) --out $(3) \
	  $(foreach lef,$(CELL_LEFS) $(2),--lef $(lef)) $(if $(5),--used $(5)) > $(3).log 2>&1 || { tail -n 30 $(3).log; exit 1; }
	@grep "^spares picture: wrote" $(3).log
endef
.PHONY: spare_pictures
spare_pictures: $(TOP_RUN)/ems_top_spares.png $(SLICE_RUN)/ems_slice_spares.png
$(TOP_RUN)/ems_top_spares.png: $(TOP_FINAL)/ems_top.def $(FLOW_DIR)/common/spares_picture.py
	$(call draw_spares,$<,$(SRAM_LEF) $(TOP_VIEWS)/ems_slice.lef,$@,1000)
$(SLICE_RUN)/ems_slice_spares.png: $(SLICE_FINAL)/ems_slice.def $(FLOW_DIR)/common/spares_picture.py
	$(call draw_spares,$<,$(SRAM_LEF),$@,600)

# Netlist that sign-off compares with the RTL
build/ems_top/synth/ems_top.v: $(TOP_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

# Floorplan check of the placed slice, and of the top with it
# FLOORPLAN_SLICE= on the command line leaves the slice out, so that the top is checked alone.
FLOORPLAN_SLICE ?= --slice-def $(SLICE_RUN)/4_place_detailed.def --slice-settings $(FLOW_DIR)/ems_slice/settings.tcl
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --platform $(PLATFORM_DIR) $(FLOORPLAN_SLICE)

check_floorplan_slice: $(SLICE_RUN)/4_place_detailed.odb
	$(CHECK_FLOORPLAN)

check_floorplan: $(SLICE_RUN)/4_place_detailed.odb $(TOP_RUN)/4_place_detailed.odb $(SLICE_VIEWS)
	$(CHECK_FLOORPLAN) --slice-lef $(TOP_VIEWS)/ems_slice.lef \
	  --top-def $(TOP_RUN)/4_place_detailed.def --top-settings $(FLOW_DIR)/ems_top/settings.tcl

# Hand-off views of both levels
include $(FLOW_DIR)/handoff.mk
