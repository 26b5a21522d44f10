# Metal-only ECO stage

# A change N lies in eco/N: one RTL patch and one bench patch that both levels read, and a
# reconnection list for each level that it changes (ems_slice.txt, ems_top.txt), each with the
# layers that its part may use. make eco-N builds each part to GDS from that level's routed
# release database, which it only reads. Every make variable, run folder and target of a part is
# keyed by change and level, as in ECO_N_ems_slice_RUN and eco-N-ems_top. No change is open.
ECO_CHANGES :=

# Routed bases of both levels, and the slice views that a top part reads when its change has
# no slice part
ECO_BASE_ems_slice ?= $(SLICE_FINAL)
ECO_BASE_ems_top ?= $(TOP_FINAL)
ECO_BASE_SLICE_VIEWS ?= $(SLICE_VIEWS_DIR)
ECO_BASE_SLICE_GDS ?= $(SLICE_FINAL)/ems_slice.gds

# The release that the changes are made on, and the release that they make
ECO_BASE_RELEASE ?= 3.0
ECO_RELEASE ?= 3.1
ECO_FLOW_FILES := $(addprefix $(FLOW_DIR)/common/,setup.tcl eco_wires.tcl) $(LAYOUT_STEPS)
ECO_LEVELS := ems_slice ems_top
ECO_DESIGN_ems_slice := designs/ems_slice.json
ECO_DESIGN_ems_top := design.json
ECO_SYNTH_WORDS_ems_slice := -reset rst_n
ECO_SYNTH_WORDS_ems_top := -reset rst_n -reset cfg_rst_n -blackbox ems_slice

# Patched copy of the sources, with each design description pointed at it
ECO_PATHS := .files |= map($$src + "/" + .) | .bench.files |= map($$src + "/" + .) \
  | .macros |= map(if .model then .model |= map($$src + "/" + .) else . end)
ECO_SOURCES := design.json designs/ems_slice.json $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv tb/cells/*.sv)

# Sources of one change, read by both levels and both benches
# $(1) change
define eco_source_rules
ECO_$(1)_SRC := build/eco/$(1)/src
ECO_$(1)_PATCHES := $$(wildcard eco/$(1)/rtl.patch eco/$(1)/tests.patch)
ECO_$(1)_LEVELS := $$(foreach level,$(ECO_LEVELS),$$(if $$(wildcard eco/$(1)/$$(level).txt),$$(level)))

.PHONY: eco-$(1) eco-$(1)-source
eco-$(1): $$(addprefix eco-$(1)-,$$(ECO_$(1)_LEVELS))
eco-$(1)-source: $$(ECO_$(1)_SRC)/design.json

# Copy the release's RTL and benches, patch the copy and point its design descriptions at it
$$(ECO_$(1)_SRC)/design.json $$(ECO_$(1)_SRC)/designs/ems_slice.json &: $$(ECO_$(1)_PATCHES) $(ECO_SOURCES)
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
endef

# Rules of one part up to the spliced database
# $(1) change, $(2) level, $(3) part (folder name), $(4) views environment, $(5) view files
define eco_part_rules
ECO_$(3)_RUN := build/flow/$(3)
ECO_$(3)_CHANGE := eco/$(1)/$(2).txt

# Reconnect the spares on the base, route the changed nets alone and splice their wire back
$$(ECO_$(3)_RUN)/eco_patched.odb: $(FLOW_DIR)/common/eco_metal.tcl $$(ECO_$(3)_CHANGE) \
    $(ECO_BASE_$(2))/$(2).odb $(ECO_FLOW_FILES) $(5)
	$$(call run_layout,$$<,$$(ECO_$(3)_RUN),eco_metal,START_ODB=$$(abspath $(ECO_BASE_$(2))/$(2).odb) \
	  ECO_CHANGE=$$(abspath $$(ECO_$(3)_CHANGE)) ECO_NAME=$(1) $(4))
	@grep -h "^ECO:" $$(ECO_$(3)_RUN)/eco_metal.log

$$(ECO_$(3)_RUN)/eco_wiring.tcl: $(FLOW_DIR)/common/eco_route.tcl $$(ECO_$(3)_RUN)/eco_patched.odb $(ECO_FLOW_FILES)
	$$(call run_layout,$$<,$$(ECO_$(3)_RUN),eco_route,$(4))
	@grep -h "^ECO:" $$(ECO_$(3)_RUN)/eco_route.log

$$(ECO_$(3)_RUN)/7_eco.odb: $(FLOW_DIR)/common/eco_splice.tcl $$(ECO_$(3)_RUN)/eco_wiring.tcl $(ECO_FLOW_FILES)
	$$(call run_layout,$$<,$$(ECO_$(3)_RUN),eco_splice,$(4))
	@grep -h "^ECO:\|^Routed:" $$(ECO_$(3)_RUN)/eco_splice.log
endef

# Synthesis of one level's patched RTL, which the part's netlist is proved against
# $(1) change, $(2) level
define eco_synth_rules
ECO_$(1)_$(2)_SYNTH := build/synth/$(2)-$(1)
ECO_$(1)_$(2)_RTL = $$(filter $$(ECO_$(1)_SRC)/rtl/%,$$(shell jq -r '.files[]' $$(ECO_$(1)_SRC)/$(ECO_DESIGN_$(2)) 2>/dev/null))

.PHONY: eco-$(1)-$(2)-synth
eco-$(1)-$(2)-synth: $$(ECO_$(1)_$(2)_SYNTH)/$(2).v
$$(ECO_$(1)_$(2)_SYNTH)/$(2).v: $$(ECO_$(1)_SRC)/design.json constraints/$(2).func.sdc constraints/$(2).sdc \
    tools/synth.tcl $(LIBERTY_DIR)/copied
	$$(call synthesize,$(2),constraints/$(2).func.sdc,$$(ECO_$(1)_$(2)_SYNTH),$(LIBERTY_DIR),\
	  $(ECO_SYNTH_WORDS_$(2)) $$(ECO_$(1)_$(2)_RTL))
endef

# The slice part: final database, netlists, parasitics, timing views, LEF and GDS
# $(1) change
define eco_slice_rules
ECO_$(1)_ems_slice_FINAL := build/ems_slice-$(1)/final
ECO_$(1)_ems_slice_VIEWS := build/ems_slice-$(1)/views
ECO_$(1)_ems_slice_ENV = FINAL_DIR=$$(abspath $$(ECO_$(1)_ems_slice_FINAL)) VIEWS_DIR=$$(abspath $$(ECO_$(1)_ems_slice_VIEWS))
ECO_$(1)_ems_slice_VIEW_FILES := $$(addprefix $$(ECO_$(1)_ems_slice_VIEWS)/ems_slice,.lef _ss.lib _tt.lib _ff.lib)

$$(eval $$(call eco_part_rules,$(1),ems_slice,ems_slice-$(1),,))
$$(eval $$(call eco_synth_rules,$(1),ems_slice))

.PHONY: eco-$(1)-ems_slice
eco-$(1)-ems_slice: eco-$(1)-ems_slice-synth $$(ECO_$(1)_ems_slice_FINAL)/ems_slice.gds $$(ECO_$(1)_ems_slice_VIEW_FILES) \
  $$(ECO_$(1)_ems_slice_VIEWS)/lef.checked $$(ECO_ems_slice-$(1)_RUN)/ems_slice_used_spares.png

# Draw the changed slice with the spares that the change uses and the cells it reconnects apart
# from the others, whole and around them
$$(ECO_ems_slice-$(1)_RUN)/ems_slice_used_spares.png: $$(ECO_$(1)_ems_slice_FINAL)/ems_slice.def \
    $(FLOW_DIR)/common/spares_picture.py $$(ECO_ems_slice-$(1)_CHANGE)
	$$(call draw_spares,$$<,$(SRAM_LEF),$$@,900,$$(ECO_ems_slice-$(1)_CHANGE))
	$$(call draw_spares,$$<,$(SRAM_LEF),$$(@:.png=_near.png),900,$$(ECO_ems_slice-$(1)_CHANGE) --around-used 4)

$$(addprefix $$(ECO_$(1)_ems_slice_FINAL)/ems_slice,.odb .def .v .lvs.v) $$(ECO_$(1)_ems_slice_FINAL)/port_registers.txt \
    $$(foreach corner,ss tt ff,$$(ECO_$(1)_ems_slice_VIEWS)/ems_slice_$$(corner).spef) &: \
    $(FLOW_DIR)/ems_slice/final.tcl $(FLOW_DIR)/common/scan_chains.tcl $(SLICE_SETTINGS) $$(ECO_ems_slice-$(1)_RUN)/7_eco.odb
	$$(call run_layout,$$<,$$(ECO_ems_slice-$(1)_RUN),8_final,$$(ECO_$(1)_ems_slice_ENV))

# Each corner's timing view in a session of its own, the LEF with the slow one
ECO_$(1)_ems_slice_VIEW_DEPS = $(FLOW_DIR)/ems_slice/views.tcl $(SLICE_SETTINGS) $$(ECO_$(1)_ems_slice_FINAL)/ems_slice.odb \
  $(SLICE_SDC_FILES)
$$(ECO_$(1)_ems_slice_VIEWS)/ems_slice.lef $$(ECO_$(1)_ems_slice_VIEWS)/ems_slice_ss.lib &: $$(ECO_$(1)_ems_slice_VIEW_DEPS)
	$$(call run_layout,$$<,$$(ECO_ems_slice-$(1)_RUN),9_views_ss,$$(ECO_$(1)_ems_slice_ENV) SDC=$$(abspath $(SLICE_SDC)) \
	  CORNER=slow WRITE_LEF=1)
$$(ECO_$(1)_ems_slice_VIEWS)/ems_slice_tt.lib: $$(ECO_$(1)_ems_slice_VIEW_DEPS)
	$$(call run_layout,$$<,$$(ECO_ems_slice-$(1)_RUN),9_views_tt,$$(ECO_$(1)_ems_slice_ENV) SDC=$$(abspath $(SLICE_SDC)) \
	  CORNER=typical WRITE_LEF=0)
$$(ECO_$(1)_ems_slice_VIEWS)/ems_slice_ff.lib: $$(ECO_$(1)_ems_slice_VIEW_DEPS)
	$$(call run_layout,$$<,$$(ECO_ems_slice-$(1)_RUN),9_views_ff,$$(ECO_$(1)_ems_slice_ENV) SDC=$$(abspath $(SLICE_SDC)) \
	  CORNER=fast WRITE_LEF=0)

$$(ECO_$(1)_ems_slice_FINAL)/ems_slice.gds: $$(ECO_$(1)_ems_slice_FINAL)/ems_slice.def $(FLOW_DIR)/common/merge_gds.py
	@echo "layout: GDS $$@"
	@$(KLAYOUT_PYTHON) $(FLOW_DIR)/common/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $$< \
	  $$(foreach lef,$(CELL_LEFS) $(SRAM_LEF),--lef $$(abspath $$(lef))) $$(foreach gds,$(CELL_GDS),--gds $$(gds)) \
	  --allow-empty 'fake.*' --out $$@ > $$(ECO_ems_slice-$(1)_RUN)/gds.log 2>&1 \
	  || { tail -n 20 $$(ECO_ems_slice-$(1)_RUN)/gds.log; exit 1; }
	@grep "^gds: wrote" $$(ECO_ems_slice-$(1)_RUN)/gds.log

# The changed slice must keep release's LEF
$$(ECO_$(1)_ems_slice_VIEWS)/lef.checked: $$(ECO_$(1)_ems_slice_VIEWS)/ems_slice.lef $(ECO_BASE_SLICE_VIEWS)/ems_slice.lef
	@cmp $$^ || { echo "eco $(1): the changed slice's LEF differs from the release's"; exit 1; }
	@echo "eco $(1): the changed slice's LEF equals the release's" | tee $$@
endef

# The top part: final database, netlist, parasitics and GDS, on the slice that the change makes
# The top reads the changed slice's views and merges its GDS, while its own base stays the
# release's routed top. The part is also tried alone, on the release's slice (part ems_top-N-alone).
# ECO_NAME tells the top's final step that the revision ties already have their stubs.
# $(1) change
define eco_top_rules
ECO_$(1)_ems_top_FINAL := build/ems_top-$(1)/final
ECO_$(1)_SLICE_VIEWS := $$(if $$(filter ems_slice,$$(ECO_$(1)_LEVELS)),$$(ECO_$(1)_ems_slice_VIEWS),$(ECO_BASE_SLICE_VIEWS))
ECO_$(1)_SLICE_FINAL := $$(if $$(filter ems_slice,$$(ECO_$(1)_LEVELS)),$$(ECO_$(1)_ems_slice_FINAL),$(SLICE_FINAL))
ECO_$(1)_SLICE_GDS := $$(ECO_$(1)_SLICE_FINAL)/ems_slice.gds
ECO_$(1)_TOP_VIEWS := build/flow/ems_top-$(1)/views
ECO_$(1)_TOP_VIEW_FILES := $$(addprefix $$(ECO_$(1)_TOP_VIEWS)/ems_slice,.lef _slow.lib _typical.lib _fast.lib)
ECO_$(1)_ems_top_VIEW_ENV = BLOCK_VIEWS=$$(abspath $$(ECO_$(1)_TOP_VIEWS)/ems_slice)

$$(eval $$(call eco_part_rules,$(1),ems_top,ems_top-$(1),$$$$(ECO_$(1)_ems_top_VIEW_ENV),$$$$(ECO_$(1)_TOP_VIEW_FILES)))
$$(eval $$(call eco_part_rules,$(1),ems_top,ems_top-$(1)-alone,$(TOP_VIEW_ENV),$(SLICE_VIEWS)))
$$(eval $$(call eco_synth_rules,$(1),ems_top))

.PHONY: eco-$(1)-ems_top eco-$(1)-ems_top-alone
eco-$(1)-ems_top: eco-$(1)-ems_top-synth $$(ECO_$(1)_ems_top_FINAL)/ems_top.gds
eco-$(1)-ems_top-alone: $$(ECO_ems_top-$(1)-alone_RUN)/7_eco.odb
	@cat $$(ECO_ems_top-$(1)-alone_RUN)/eco_layers.rpt

# Copy the changed slice's views under the names that the top's corners read
$$(ECO_$(1)_TOP_VIEW_FILES) &: $$(addprefix $$(ECO_$(1)_SLICE_VIEWS)/ems_slice,.lef _ss.lib _tt.lib _ff.lib)
	@mkdir -p $$(ECO_$(1)_TOP_VIEWS)
	@echo "eco $(1): slice views for the top from $$(ECO_$(1)_SLICE_VIEWS)"
	@cp $$(word 1,$$^) $$(ECO_$(1)_TOP_VIEWS)/ems_slice.lef
	@cp $$(word 2,$$^) $$(ECO_$(1)_TOP_VIEWS)/ems_slice_slow.lib
	@cp $$(word 3,$$^) $$(ECO_$(1)_TOP_VIEWS)/ems_slice_typical.lib
	@cp $$(word 4,$$^) $$(ECO_$(1)_TOP_VIEWS)/ems_slice_fast.lib

$$(ECO_$(1)_ems_top_FINAL)/ems_top.def $$(ECO_$(1)_ems_top_FINAL)/ems_top.v \
    $$(foreach corner,ss tt ff,$$(ECO_$(1)_ems_top_FINAL)/ems_top_$$(corner).spef) &: \
    $(FLOW_DIR)/ems_top/final.tcl $(TOP_SESSION) $(TOP_SETTINGS) $$(ECO_ems_top-$(1)_RUN)/7_eco.odb $(TOP_SDC_FILES) \
    $$(ECO_$(1)_TOP_VIEW_FILES)
	@mkdir -p $$(ECO_$(1)_ems_top_FINAL)
	$$(call run_layout,$$<,$$(ECO_ems_top-$(1)_RUN),8_final,SDC=$$(abspath $(TOP_SDC)) \
	  FINAL_DIR=$$(abspath $$(ECO_$(1)_ems_top_FINAL)) ECO_NAME=$(1) $$(ECO_$(1)_ems_top_VIEW_ENV))

$$(ECO_$(1)_ems_top_FINAL)/ems_top.gds: $$(ECO_$(1)_ems_top_FINAL)/ems_top.def $(FLOW_DIR)/common/merge_gds.py \
    $$(ECO_$(1)_SLICE_GDS) $$(ECO_$(1)_TOP_VIEW_FILES)
	@echo "layout: GDS $$@ with the slice $$(ECO_$(1)_SLICE_GDS)"
	@$(KLAYOUT_PYTHON) $(FLOW_DIR)/common/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $$< \
	  $$(foreach lef,$(CELL_LEFS) $(SRAM_LEF) $$(ECO_$(1)_TOP_VIEWS)/ems_slice.lef,--lef $$(abspath $$(lef))) \
	  $$(foreach gds,$(CELL_GDS) $$(ECO_$(1)_SLICE_GDS),--gds $$(abspath $$(gds))) \
	  --allow-empty 'fake.*' --out $$@ > $$(ECO_ems_top-$(1)_RUN)/gds.log 2>&1 \
	  || { tail -n 20 $$(ECO_ems_top-$(1)_RUN)/gds.log; exit 1; }
	@grep "^gds: wrote" $$(ECO_ems_top-$(1)_RUN)/gds.log
endef

$(foreach change,$(ECO_CHANGES),$(eval $(call eco_source_rules,$(change))))
$(foreach change,$(ECO_CHANGES),$(if $(filter ems_slice,$(ECO_$(change)_LEVELS)),$(eval $(call eco_slice_rules,$(change)))))
$(foreach change,$(ECO_CHANGES),$(if $(filter ems_top,$(ECO_$(change)_LEVELS)),$(eval $(call eco_top_rules,$(change)))))

.PHONY: eco
eco: $(addprefix eco-,$(ECO_CHANGES))

# Patched benches
# Sign-off's bench runs every case of the patched benches on the patched RTL, and again on the
# release's RTL with only the bench patch applied, where each must fail on the changed function
# alone. A change sets the cases that must fail at each level (ECO_BENCH_FAILS_ems_slice and
# ems_top), the count of pixels that its bench patch rewrites (ECO_BENCH_MISSES_ems_slice and
# ems_top), and a pattern of the expected values that only the change gives (ECO_BENCH_CHANGED).
ECO_BENCH_OUT := build/ci

# Count the marked pixels that one level's bench compared
# $(1) level, $(2) sign-off folder
define eco_bench_misses
	@misses=$$(sed -n 's/^\[.*\] \([0-9]*\) ring miss pixels compared.*/\1/p' $(2)/bench/run.*.log \
	  | awk '{sum += $$1} END {print sum + 0}'); \
	echo "bench: $(1) compared $$misses marked pixels"; \
	[ "$$misses" = $(ECO_BENCH_MISSES_$(1)) ] || { echo "bench: $(1) expected $(ECO_BENCH_MISSES_$(1))"; exit 1; }
endef

# Run one level's patched bench on the release's RTL and require it to fail on the change alone
# $(1) level, $(2) change
define eco_bench_release
	@mkdir -p $(ECO_BENCH_OUT)
	@if signoff run signoff/$(1)-$(2).toml --only bench -j 4 -D source=build/eco/$(2)/on_release \
	    --out $(ECO_BENCH_OUT)/$(1)-$(2)_release > $(ECO_BENCH_OUT)/$(1)-$(2)_release.log 2>&1; then \
	  echo "bench: $(1) passes on the release's RTL"; exit 1; fi
	@failed=$$(jq -r '.checks.bench.items[] | select(.status != "pass") | .name' \
	  $(ECO_BENCH_OUT)/$(1)-$(2)_release/report.json | sort | xargs); \
	wanted=$$(printf 'run/test=%s\n' $(ECO_BENCH_FAILS_$(1)) | sort | xargs); \
	[ "$$failed" = "$$wanted" ] || { echo "bench: $(1) failed [$$failed], expected [$$wanted]"; exit 1; }
	@if jq -r '.checks.bench.items[] | select(.status != "pass") | .text' $(ECO_BENCH_OUT)/$(1)-$(2)_release/report.json \
	    | grep -v 'expected .*\($(ECO_BENCH_CHANGED)\)'; then \
	  echo "bench: $(1) fails on the release's RTL for another cause"; exit 1; fi
	@echo "bench: $(1) fails on the release's RTL in $(ECO_BENCH_FAILS_$(1)), on the changed function alone"
endef

ECO_BENCH_TARGETS := $(addprefix eco-,$(addsuffix -bench,$(ECO_CHANGES)))
ECO_BENCH_RELEASE_TARGETS := $(addprefix eco-,$(addsuffix -bench-release,$(ECO_CHANGES)))
.PHONY: $(ECO_BENCH_TARGETS) $(ECO_BENCH_RELEASE_TARGETS)
$(ECO_BENCH_TARGETS): eco-%-bench: build/eco/%/src/design.json
	signoff run signoff/ems_slice-$*.toml --only design,bench -j 4 --out $(ECO_BENCH_OUT)/ems_slice-$*_bench
	signoff run signoff/ems_top-$*.toml --only design,bench -j 4 --out $(ECO_BENCH_OUT)/ems_top-$*_bench
	$(call eco_bench_misses,ems_slice,$(ECO_BENCH_OUT)/ems_slice-$*_bench)
	$(call eco_bench_misses,ems_top,$(ECO_BENCH_OUT)/ems_top-$*_bench)

# The release's RTL with the change's bench patch alone
$(foreach change,$(ECO_CHANGES),build/eco/$(change)/on_release/design.json): \
    build/eco/%/on_release/design.json: eco/%/tests.patch $(ECO_SOURCES)
	@rm -rf $(@D)
	@mkdir -p $(@D)/designs
	@cp -r rtl tb $(@D)/
	@patch -s -p1 -d $(@D) < $<
	@jq --arg src $(@D) '$(ECO_PATHS)' design.json > $@
	@jq --arg src $(@D) '$(ECO_PATHS)' designs/ems_slice.json > $(@D)/designs/ems_slice.json

$(ECO_BENCH_RELEASE_TARGETS): eco-%-bench-release: build/eco/%/on_release/design.json
	$(call eco_bench_release,ems_slice,$*)
	$(call eco_bench_release,ems_top,$*)

# Hand-off views of a change that makes both levels, written by the release's own rules from the
# changed layouts
# The sub-make defines no change's rules, and takes every changed layout as made, so that it
# never reaches back into a release run folder.
# $(1) change, $(2) release
define eco_handoff_rules
ECO_$(1)_HANDOFF := build/handoff-$(2)
ECO_$(1)_MADE := $$(addprefix $$(ECO_$(1)_ems_slice_FINAL)/,ems_slice.odb ems_slice.def ems_slice.v ems_slice.lvs.v \
  port_registers.txt ems_slice.gds) $$(ECO_$(1)_ems_slice_VIEW_FILES) \
  $$(foreach corner,ss tt ff,$$(ECO_$(1)_ems_slice_VIEWS)/ems_slice_$$(corner).spef) \
  $$(addprefix $$(ECO_$(1)_ems_top_FINAL)/,ems_top.def ems_top.v ems_top.gds) \
  $$(foreach corner,ss tt ff,$$(ECO_$(1)_ems_top_FINAL)/ems_top_$$(corner).spef)
ECO_$(1)_HANDOFF_MAKE = $$(MAKE) ECO_CHANGES= HANDOFF_RELEASE=$(2) HANDOFF_DIR=$$(ECO_$(1)_HANDOFF) \
  HANDOFF_TOP_FINAL=$$(ECO_$(1)_ems_top_FINAL) SLICE_HANDOFF=build/ems_slice-$(1) TOP_RUN=build/flow/ems_top-$(1) \
  ROUTED_SLICE_VIEWS=$$(ECO_$(1)_ems_slice_VIEWS) ROUTED_SLICE_GDS=$$(ECO_$(1)_ems_slice_FINAL)/ems_slice.gds \
  $$(addprefix -o ,$$(ECO_$(1)_MADE))

.PHONY: eco-$(1)-handoff
eco-$(1)-handoff: eco-$(1)
	$$(ECO_$(1)_HANDOFF_MAKE) handoff
	@cd $$(ECO_$(1)_HANDOFF) && sha256sum ems_slice/ems_slice.gds ems_top/ems_top.gds | tee gds.sha256
endef

# Every project check on the changed layouts of a change that makes both levels
# Flat timing, the clock arrival table and scan shift run on the changed top with the changed
# slices, the four-state run on the patched RTL, the layout shares with both reconnection lists
# and the patched register file, and the views are held to the base release's outlines, pins and
# declared latency. The slice cell inside the top's GDS must equal the changed slice's GDS, and
# a top merged with the base release's slice must fail that comparison.
# $(1) change
define eco_check_rules
ECO_$(1)_CHECKS := build/checks/$(1)
ECO_$(1)_LAYOUT = FINAL_SLICE_NETLIST=$$(ECO_$(1)_ems_slice_FINAL)/ems_slice.v \
  FINAL_SLICE_DEF=$$(ECO_$(1)_ems_slice_FINAL)/ems_slice.def \
  FINAL_SLICE_SPEF='$$(ECO_$(1)_ems_slice_VIEWS)/ems_slice_{suffix}.spef' \
  FINAL_SLICE_LEF=$$(ECO_$(1)_ems_slice_VIEWS)/ems_slice.lef \
  FINAL_TOP_NETLIST=$$(ECO_$(1)_ems_top_FINAL)/ems_top.v FINAL_TOP_DEF=$$(ECO_$(1)_ems_top_FINAL)/ems_top.def \
  FINAL_TOP_SPEF='$$(ECO_$(1)_ems_top_FINAL)/ems_top_{suffix}.spef' CHECKS_DIR=$$(ECO_$(1)_CHECKS)

.PHONY: eco-$(1)-checks
eco-$(1)-checks: eco-$(1) eco-$(1)-handoff
	$$(MAKE) check-flat-timing check-clock-arrivals check-scan-slice check-scan-top $$(ECO_$(1)_LAYOUT) \
	  ARRIVAL_TABLE=$$(ECO_$(1)_CHECKS)/clock_arrivals/clock_arrivals.rst RUN='$$(RUN)'
	$$(MAKE) check-four-state FOUR_STATE_DESIGN=$$(ECO_$(1)_SRC)/design.json CHECKS_DIR=$$(ECO_$(1)_CHECKS)
	$$(MAKE) check-layout-shares $$(ECO_$(1)_LAYOUT) SLICE_CHANGE_LIST=eco/$(1)/ems_slice.txt \
	  TOP_CHANGE_LIST=eco/$(1)/ems_top.txt REVISION_RTL=$$(ECO_$(1)_SRC)/rtl/ems_reg_file.sv
	$$(MAKE) check-release-views HANDOFF_DIR=$$(ECO_$(1)_HANDOFF) RELEASE_REFERENCE=$(HANDOFF_DIR) \
	  RELEASE_VIEWS_DIR=$$(ECO_$(1)_CHECKS)/release_views REFERENCE_RELEASE=$(ECO_BASE_RELEASE)
	$$(MAKE) eco-$(1)-paths
	$$(ECO_$(1)_HANDOFF_MAKE) check-handoff
	@echo "eco $(1): every project check passes on the changed layouts"

# The slice cell inside each release's top GDS against that release's slice GDS, each with a copy
# merged with the other release's slice that must fail, and the masks that change
.PHONY: eco-$(1)-gds
eco-$(1)-gds: eco-$(1)
	$$(MAKE) check-slice-in-top DELIVERED_TOP_GDS=$$(ECO_$(1)_ems_top_FINAL)/ems_top.gds \
	  DELIVERED_SLICE_GDS=$$(ECO_$(1)_ems_slice_FINAL)/ems_slice.gds COPY_SLICE_GDS=$(SLICE_FINAL)/ems_slice.gds \
	  COPY_SLICE_LEF=$$(ECO_$(1)_TOP_VIEWS)/ems_slice.lef SLICE_IN_TOP_DIR=$$(ECO_$(1)_CHECKS)/slice_in_top
	$$(MAKE) check-slice-in-top COPY_SLICE_GDS=$$(ECO_$(1)_ems_slice_FINAL)/ems_slice.gds \
	  SLICE_IN_TOP_DIR=$(CHECKS_DIR)/slice_in_top
	$$(MAKE) mask-changes MASK_CHANGE=$(1) MASKS_DIR=$$(ECO_$(1)_CHECKS)/masks

# Setup at SS and hold at FF of every path into a pin that the slice part reconnects from a
# register's input, timed flat in all four slices
ECO_$(1)_ENDPOINTS := $$(shell awk '!/^ *(\#|layers|loads|$$$$)/ && $$$$1 !~ /^spare_/ && $$$$1 ~ /\/D$$$$/ {print $$$$1}' \
  eco/$(1)/ems_slice.txt 2>/dev/null)
.PHONY: eco-$(1)-paths
eco-$(1)-paths:
	@test -n '$$(ECO_$(1)_ENDPOINTS)' || { echo "eco paths: no reconnected register input in eco/$(1)/ems_slice.txt"; exit 1; }
	@mkdir -p $$(ECO_$(1)_CHECKS)/paths
	@for run in setup:slow:ss hold:fast:ff; do \
	  check=$$$${run%%:*}; corner=$$$$(echo $$$$run | cut -d: -f2); suffix=$$$${run##*:}; \
	  result=$$(ECO_$(1)_CHECKS)/paths/$$$$check.txt; rm -f $$$$result $$$$result.rpt; \
	  FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$$$corner CHECK=$$$$check SDC=constraints/ems_top.func.sdc \
	    TOP_NETLIST=$$(ECO_$(1)_ems_top_FINAL)/ems_top.v SLICE_NETLIST=$$(ECO_$(1)_ems_slice_FINAL)/ems_slice.v \
	    TOP_SPEF=$$(ECO_$(1)_ems_top_FINAL)/ems_top_$$$$suffix.spef SLICE_SPEF=$$(ECO_$(1)_ems_slice_VIEWS)/ems_slice_$$$$suffix.spef \
	    LAYOUT_STEPS=$$(abspath $(LAYOUT_STEPS)) ENDPOINTS='$$(ECO_$(1)_ENDPOINTS)' RESULT=$$$$result \
	    $(PNR) -exit scripts/eco_paths.tcl > $$(ECO_$(1)_CHECKS)/paths/$$$$check.log 2>&1 \
	    || { tail -n 20 $$(ECO_$(1)_CHECKS)/paths/$$$$check.log; exit 1; }; \
	  grep "^eco paths:" $$(ECO_$(1)_CHECKS)/paths/$$$$check.log; \
	  worst=$$$$(awk 'NR == 1 || $$$$2 < worst {worst = $$$$2} END {print worst}' $$$$result); \
	  if awk -v worst=$$$$worst 'BEGIN {exit !(worst >= 0)}'; then echo "eco paths: $$$$check at $$$$corner, worst $$$$worst ps, PASS"; \
	  else echo "eco paths: $$$$check at $$$$corner, worst $$$$worst ps, FAIL"; exit 1; fi; \
	done
endef

$(foreach change,$(ECO_CHANGES),$(if $(filter ems_slice ems_top,$(ECO_$(change)_LEVELS)),\
  $(eval $(call eco_handoff_rules,$(change),$(ECO_RELEASE))) $(eval $(call eco_check_rules,$(change)))))
