# Own checks beside sign-off

include tools/tools.mk

.PHONY: checks check-four-state check-scan-slice check-scan-top check-flat-timing check-clock-arrivals
.PHONY: check-layout-shares record-clock-arrivals check-handoff check-handoff-user check-handoff-constraints

CHECKS_DIR := build/checks
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Final databases, views and chain orders of both levels
SLICE_FINAL ?= build/ems_slice/final
TOP_FINAL ?= build/ems_top/final
FINAL_SLICE_NETLIST ?= $(SLICE_FINAL)/ems_slice.v
FINAL_TOP_NETLIST ?= $(TOP_FINAL)/ems_top.v
FINAL_SLICE_SPEF ?= build/handoff/ems_slice/ems_slice_{suffix}.spef
FINAL_TOP_SPEF ?= build/handoff/ems_top/ems_top_{suffix}.spef
FINAL_SLICE_DEF ?= $(SLICE_FINAL)/ems_slice.def
FINAL_TOP_DEF ?= $(TOP_FINAL)/ems_top.def
FINAL_SLICE_LEF ?= build/ems_slice/views/ems_slice.lef
SLICE_CHAIN_DIR ?= build/flow/ems_slice/scan
TOP_CHAIN_DIR ?= build/flow/ems_top/scan

# The simulator's command lines come from the tool settings, each with {top} and {files}
need_simulator = $(if $($(1)),,$(error $(1) is not set: the tool settings must give the simulator's command))

checks: check-four-state check-scan-slice check-scan-top check-flat-timing check-clock-arrivals check-layout-shares \
  check-handoff

# Four-state reset simulation of the top RTL
FOUR_STATE_DESIGN ?= design.json
check-four-state:
	$(call need_simulator,SIM_RTL_COMMAND)
	$(PYTHON) scripts/four_state.py --design $(FOUR_STATE_DESIGN) --simulator '$(SIM_RTL_COMMAND)' \
	  --cell-models $(CELL_MODELS) --work $(CHECKS_DIR)/four_state

# Scan shift through every chain of the slice alone
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --simulator '$(SIM_GATE_COMMAND)' --cell-models $(CELL_MODELS)
check-scan-slice:
	$(call need_simulator,SIM_GATE_COMMAND)
	$(SCAN_SHIFT) --level ems_slice --netlist $(FINAL_SLICE_NETLIST) --chains $(SLICE_CHAIN_DIR) \
	  --work $(CHECKS_DIR)/scan_shift_slice

# Scan shift through the top's own chains and the slices' chains
check-scan-top:
	$(call need_simulator,SIM_GATE_COMMAND)
	$(SCAN_SHIFT) --level ems_top --netlist $(FINAL_TOP_NETLIST) --chains $(TOP_CHAIN_DIR) \
	  --slice-netlist $(FINAL_SLICE_NETLIST) --slice-chains $(SLICE_CHAIN_DIR) --work $(CHECKS_DIR)/scan_shift_top

# Flat timing of both levels in both modes at both corners
FLAT_INPUTS = --tool '$(PNR)' --platform $(PLATFORM_DIR) --flow-dir flow \
  --top-netlist $(FINAL_TOP_NETLIST) --slice-netlist $(FINAL_SLICE_NETLIST) \
  --top-spef $(FINAL_TOP_SPEF) --slice-spef $(FINAL_SLICE_SPEF)
check-flat-timing:
	$(PYTHON) scripts/flat_timing.py $(FLAT_INPUTS) --layout-steps $(LAYOUT_STEPS) --work $(CHECKS_DIR)/flat_timing

# Clock arrival table of both levels at every corner, judged at the slow one, with the lead
# of each slice's port registers on the top's registers judged at SS and FF
# RUN names the run in the table's header.
RUN ?=
ARRIVAL_TABLE ?= $(CHECKS_DIR)/clock_arrivals/clock_arrivals.rst
CLOCK_ARRIVALS = $(PYTHON) scripts/clock_arrivals.py $(FLAT_INPUTS) --slice-def $(FINAL_SLICE_DEF) \
  --top-def $(FINAL_TOP_DEF) --slice-lef $(FINAL_SLICE_LEF) --run '$(RUN)'
check-clock-arrivals:
	@mkdir -p $(dir $(ARRIVAL_TABLE))
	$(CLOCK_ARRIVALS) --work $(CHECKS_DIR)/clock_arrivals --table $(ARRIVAL_TABLE)
	$(late_slice_arrivals)

# Judge a copy of the arrival data with every arrival of one slice 25 ps later, which must
# fail the lead window at SS and FF, since the window is 18 ps wide
.PHONY: check-clock-arrivals-late-slice
LATE_SLICE := u_slice2
LATE_ARRIVALS_DIR = $(CHECKS_DIR)/clock_arrivals_late
DELAY_SLICE_ARRIVALS := awk '$$3 == "$(LATE_SLICE)" && $$2 ~ /^(port|sram|register|sliceport)$$/ \
  { $$5 += 25; $$6 += 25 } { print }'
define late_slice_arrivals
	@rm -rf $(LATE_ARRIVALS_DIR)
	@mkdir -p $(LATE_ARRIVALS_DIR)
	@for arrivals in $(CHECKS_DIR)/clock_arrivals/arrivals_*.txt; do \
	  copy=$(LATE_ARRIVALS_DIR)/$$(basename $$arrivals); \
	  $(DELAY_SLICE_ARRIVALS) $$arrivals > $$copy && cp $${arrivals%.txt}.log $(LATE_ARRIVALS_DIR)/ || exit 1; \
	  if cmp -s $$arrivals $$copy; then echo "clock arrivals: no arrival of $(LATE_SLICE) in $$arrivals"; exit 1; fi; \
	done
	@if $(CLOCK_ARRIVALS) --arrivals $(LATE_ARRIVALS_DIR) --work $(LATE_ARRIVALS_DIR) \
	  --table $(LATE_ARRIVALS_DIR)/clock_arrivals.rst > $(LATE_ARRIVALS_DIR)/check.log 2>&1; then \
	  echo "clock arrivals: the copy with $(LATE_SLICE) 25 ps later passed"; exit 1; fi
	@grep "FAIL  $(LATE_SLICE) at \(SS\|FF\): " $(LATE_ARRIVALS_DIR)/check.log
	@test $$(grep -c "FAIL  $(LATE_SLICE) at \(SS\|FF\): " $(LATE_ARRIVALS_DIR)/check.log) -eq 2 || { \
	  grep FAIL $(LATE_ARRIVALS_DIR)/check.log; \
	  echo "clock arrivals: the copy with $(LATE_SLICE) 25 ps later failed, but not on its lead at SS and FF"; exit 1; }
	@echo "clock arrivals: the copy with $(LATE_SLICE) 25 ps later fails the window, as it must"
endef
check-clock-arrivals-late-slice:
	$(late_slice_arrivals)

# Copy the arrival table into runs/, saying whether its figures changed
ARRIVAL_RECORD := runs/clock_arrivals.rst
ARRIVAL_HEADER := ^\.\. Generated\|^Generated
record-clock-arrivals:
	@test -f $(ARRIVAL_TABLE) || { echo "record: no arrival table at $(ARRIVAL_TABLE)"; exit 1; }
	@touch $(ARRIVAL_RECORD)
	@grep -v '$(ARRIVAL_HEADER)' $(ARRIVAL_RECORD) > $(ARRIVAL_TABLE).last || true
	@grep -v '$(ARRIVAL_HEADER)' $(ARRIVAL_TABLE) > $(ARRIVAL_TABLE).new || true
	@if cmp -s $(ARRIVAL_TABLE).last $(ARRIVAL_TABLE).new; then \
	  echo "record: arrival figures unchanged since the last record"; \
	else diff $(ARRIVAL_TABLE).last $(ARRIVAL_TABLE).new | grep '^[<>]' | head -40; \
	  echo "record: arrival figures changed, see above"; fi
	cp $(ARRIVAL_TABLE) $(ARRIVAL_RECORD)

# Hold buffer, SLVT and spare shares of both routed levels, the slice's utilization and aspect,
# the spare groups against the flow's plans, and the revision tie pairs of the top
SLICE_SPARES ?= build/flow/ems_slice/spares.tsv
TOP_SPARES ?= build/flow/ems_top/spares.tsv
REVISION_RTL ?= rtl/ems_reg_file.sv

# Reconnection lists of a metal-only change, each resolved on the routed layout that it was made from
SLICE_CHANGE_LIST ?=
TOP_CHANGE_LIST ?=
SLICE_CHANGE_BASE_DEF ?= $(SLICE_FINAL)/ems_slice.def
TOP_CHANGE_BASE_DEF ?= $(TOP_FINAL)/ems_top.def
LAYOUT_CHANGE_LISTS = $(if $(SLICE_CHANGE_LIST),--slice-change $(SLICE_CHANGE_LIST) --slice-base-def $(SLICE_CHANGE_BASE_DEF)) \
  $(if $(TOP_CHANGE_LIST),--top-change $(TOP_CHANGE_LIST) --top-base-def $(TOP_CHANGE_BASE_DEF))

LAYOUT_SHARES = $(PYTHON) scripts/layout_shares.py --platform $(PLATFORM_DIR) --slice-lef $(FINAL_SLICE_LEF) \
  --slice-spares $(SLICE_SPARES) --top-spares $(TOP_SPARES) --revision-rtl $(REVISION_RTL) $(LAYOUT_CHANGE_LISTS)
check-layout-shares: check-layout-shares-removed-group check-layout-shares-folded-pair \
  $(if $(SLICE_CHANGE_LIST),check-layout-shares-wired-spare)
	$(LAYOUT_SHARES) --slice-def $(FINAL_SLICE_DEF) --top-def $(FINAL_TOP_DEF)

# Copy one level's DEF with a fault and require the check to fail on it
# $(1) copy, $(2) level (SLICE or TOP), $(3) script that writes the copy, with its options,
# $(4) start of the failure it must give
.PHONY: check-layout-shares-removed-group check-layout-shares-folded-pair check-layout-shares-wired-spare
LAYOUT_CHANGES_DIR = $(CHECKS_DIR)/layout_shares
define changed_layout
	@mkdir -p $(LAYOUT_CHANGES_DIR)
	@$(PYTHON) $(3) --def $(FINAL_$(2)_DEF) --out $(LAYOUT_CHANGES_DIR)/$(1).def
	@if $(LAYOUT_SHARES) $(if $(filter SLICE,$(2)),--slice-def $(LAYOUT_CHANGES_DIR)/$(1).def --top-def $(FINAL_TOP_DEF),\
	  --slice-def $(FINAL_SLICE_DEF) --top-def $(LAYOUT_CHANGES_DIR)/$(1).def) > $(LAYOUT_CHANGES_DIR)/$(1).log 2>&1; then \
	  echo "layout shares: the copy with the change '$(1)' passed"; exit 1; fi
	@grep "FAIL  $(4)" $(LAYOUT_CHANGES_DIR)/$(1).log || { grep FAIL $(LAYOUT_CHANGES_DIR)/$(1).log; \
	  echo "layout shares: the copy with the change '$(1)' failed, but not on it"; exit 1; }
	@echo "layout shares: the copy with the change '$(1)' fails, as it must"
endef

# Take one spare group out of the slice, its components and their pins on the nets
REMOVED_SPARE_GROUP ?= spare_g03
check-layout-shares-removed-group:
	$(call changed_layout,removed-group,SLICE,scripts/def_without_cells.py --cells '$(REMOVED_SPARE_GROUP)_.*',ems_slice: every planned group in the DEF.*$(REMOVED_SPARE_GROUP))

# Fold the top's revision pair of bit 0 by taking out the tie that the revision leaves unused
REVISION_LAST_DIGIT = $(shell sed -n "s/.*REVISION *= *8'h[0-9A-Fa-f_]*\([0-9A-Fa-f]\) *;.*/\1/p" $(REVISION_RTL))
FOLDED_TIE ?= $(if $(filter 1 3 5 7 9 b d f B D F,$(REVISION_LAST_DIGIT)),low,high)
FOLDED_TIE_CELL = u_registers\.g_revision\[0\]\.u_tie\.u_tie_$(FOLDED_TIE)
check-layout-shares-folded-pair:
	$(call changed_layout,folded-pair,TOP,scripts/def_without_cells.py --cells '$(FOLDED_TIE_CELL)',ems_top: revision bit 0: tie-$(FOLDED_TIE) missing)

# Wire one spare input that no change lists onto a signal net of the slice
# The input sits in a group that release 2.2 takes other gates of, so that a check that passed
# whole groups would miss it.
WIRED_SPARE_PIN ?= spare_g23_nor2_0/A
WIRED_SPARE_NET ?= cfg_load
check-layout-shares-wired-spare:
	$(call changed_layout,wired-spare,SLICE,scripts/def_with_moved_pin.py --pin $(WIRED_SPARE_PIN) --onto $(WIRED_SPARE_NET),ems_slice: every spare gate input on a tie.* not $(WIRED_SPARE_PIN))

# Hand-off views of the release
HANDOFF_DIR ?= build/handoff
HANDOFF_CHECKS_DIR := $(CHECKS_DIR)/handoff-$(HANDOFF_RELEASE)
check-handoff: check-handoff-user check-handoff-constraints

# Place the top's hand-off views in a chip of their own and time its ports against their budgets
HANDOFF_USER_LEF ?= $(HANDOFF_DIR)/ems_top/ems_top.lef
HANDOFF_USER_DIR ?= $(HANDOFF_CHECKS_DIR)/user
check-handoff-user:
	@mkdir -p $(HANDOFF_USER_DIR)
	@PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(abspath $(HANDOFF_DIR)/ems_top) BLOCK_LEF=$(abspath $(HANDOFF_USER_LEF)) \
	  WORK_DIR=$(abspath $(HANDOFF_USER_DIR)) $(PNR) -exit scripts/handoff_user.tcl > $(HANDOFF_USER_DIR)/check.log 2>&1; \
	  status=$$?; grep -v "^read \|^\[INFO\|^generated-by\|^wrote " $(HANDOFF_USER_DIR)/check.log; exit $$status

# Time each level from its hand-off netlist, plain constraints and parasitics alone
# Each reference must be the register nearest the mean arrival, give or take
# the tolerance in ps. HANDOFF_CHECK_SDC reads another file in place of the
# views' own, for one level, mode and corner.
HANDOFF_TIMER ?= $(PNR)
ifeq ($(HANDOFF_TIMER),$(PNR))
HANDOFF_TIMER_STEPS := $(abspath $(LAYOUT_STEPS))
endif
HANDOFF_CHECK_LEVELS ?= ems_top ems_slice
HANDOFF_CHECK_MODES ?= $(HANDOFF_MODES)
HANDOFF_CHECK_CORNERS ?= $(HANDOFF_CORNERS)
HANDOFF_CHECK_SDC ?=
HANDOFF_REFERENCE_TOLERANCE ?= 0.1
handoff_macro_liberty = $(if $(filter ems_top,$(1)),$(HANDOFF_DIR)/ems_slice/ems_slice_$(2).lib) \
  $(HANDOFF_KIT_LIBS)/$(SRAM).lib

# Time one level, mode and corner and count the result
# $(1) level, $(2) mode, $(3) corner
define time_handoff_constraints
	log=$(HANDOFF_CHECKS_DIR)/constraints/$(1)_$(3).$(2).log; \
	if LEVEL=$(1) MODE=$(2) CORNER=$(3) VIEWS_DIR=$(HANDOFF_DIR)/$(1) SDC=$(HANDOFF_CHECK_SDC) \
	  CELL_LIBERTY="$(call handoff_cell_liberty,$(call upper,$(3)))" \
	  MACRO_LIBERTY="$(call handoff_macro_liberty,$(1),$(3))" TOLERANCE=$(HANDOFF_REFERENCE_TOLERANCE) \
	  SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef WORK_DIR=$(HANDOFF_CHECKS_DIR)/constraints PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(if $(HANDOFF_TIMER_STEPS),LAYOUT_STEPS=$(HANDOFF_TIMER_STEPS)) \
	  $(HANDOFF_TIMER) -exit scripts/handoff_timing.tcl > $$log 2>&1 \
	  && grep -q "^handoff timing: .* PASS$$" $$log; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	grep -h "^handoff timing" $$log || tail -n 5 $$log;
endef

check-handoff-constraints: $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_cell_liberty,$(call upper,$(corner)))) \
    $(foreach level,$(HANDOFF_CHECK_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)/$(level)_$(corner).spef))
	@mkdir -p $(HANDOFF_CHECKS_DIR)/constraints
	@echo "handoff timing: release $(HANDOFF_RELEASE) in $(HANDOFF_DIR)"
	@passed=0; failed=0; \
	$(foreach level,$(HANDOFF_CHECK_LEVELS),$(foreach mode,$(HANDOFF_CHECK_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),\
	$(call time_handoff_constraints,$(level),$(mode),$(corner))))) \
	echo "handoff timing: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# Clone the repository at a release's commit into $(2)/src, beside an empty build folder
# $(1) release, $(2) folder, $(3) commit
define clone_release
	@rm -rf $(2)
	@mkdir -p $(2)/build
	@echo "release $(1): clone at $(3) in $(2)/src"
	@git clone --quiet --no-checkout . $(2)/src
	@git -C $(2)/src checkout --quiet $(3)
	@ln -sfn ../build $(2)/src/build
endef

# Release 1.1 rebuilt from its own commit, layout and views only, with the SHA-256 of its GDS
# The clone runs at the commit's own thread count, so that its layouts repeat, and one step at a
# time, because that commit's hand-off targets need the ECO's database built first.
RELEASE_1_1_COMMIT := 432f727
RELEASE_1_1_DIR := build/release-1.1
RELEASE_1_1_GDS := ems_slice/final/ems_slice.gds ems_top/final/ems_top.gds ems_top-eco1/final/ems_top.gds
.PHONY: release-1.1-views release-1.2-views release-2.0-views check-release-views
release-1.1-views:
	$(call clone_release,1.1,$(RELEASE_1_1_DIR),$(RELEASE_1_1_COMMIT))
	$(MAKE) -j 1 -C $(RELEASE_1_1_DIR)/src synth-slice slice_layout synth-top top_layout eco1-synth eco1-layout \
	  > $(RELEASE_1_1_DIR)/build.log 2>&1 || { tail -n 30 $(RELEASE_1_1_DIR)/build.log; exit 1; }
	$(MAKE) -j 1 -C $(RELEASE_1_1_DIR)/src handoff \
	  >> $(RELEASE_1_1_DIR)/build.log 2>&1 || { tail -n 30 $(RELEASE_1_1_DIR)/build.log; exit 1; }
	@cd $(RELEASE_1_1_DIR)/build && sha256sum $(RELEASE_1_1_GDS) | tee ../gds.sha256

# Release 1.2 rebuilt from its own commit, both levels from the RTL to GDS and views, with the SHA-256 of its GDS
# The clone's make gets none of this make's command-line variables, so that the commit's own
# settings hold, the thread count among them, on which its layouts depend.
RELEASE_1_2_COMMIT := 1dec5ff
RELEASE_1_2_DIR := build/release-1.2
RELEASE_1_2_GDS := ems_slice/final/ems_slice.gds ems_top/final/ems_top.gds
release-1.2-views: MAKEOVERRIDES :=
release-1.2-views:
	$(call clone_release,1.2,$(RELEASE_1_2_DIR),$(RELEASE_1_2_COMMIT))
	@echo "release 1.2: layouts of both levels, log in $(RELEASE_1_2_DIR)/build.log"
	$(MAKE) -j 1 -C $(RELEASE_1_2_DIR)/src synth-slice slice_layout synth-top top_layout \
	  > $(RELEASE_1_2_DIR)/build.log 2>&1 || { tail -n 30 $(RELEASE_1_2_DIR)/build.log; exit 1; }
	@echo "release 1.2: hand-off views"
	$(MAKE) -j 1 -C $(RELEASE_1_2_DIR)/src handoff \
	  >> $(RELEASE_1_2_DIR)/build.log 2>&1 || { tail -n 30 $(RELEASE_1_2_DIR)/build.log; exit 1; }
	@cd $(RELEASE_1_2_DIR)/build && sha256sum $(RELEASE_1_2_GDS) | tee ../gds.sha256

# Release 2.0 rebuilt from its own commit, both levels from the RTL to GDS and views, with the SHA-256 of its GDS
# Run M6 recorded no hashes of its own, so the rebuilt views are also held to that commit's declaration
# and sign-off configurations, whose latency and budgets are M6's figures. RELEASE_2_0_THREADS, where
# set, gives the clone's tools that thread count in place of the commit's own.
RELEASE_2_0_COMMIT := d559dc3
RELEASE_2_0_DIR := build/release-2.0
RELEASE_2_0_GDS := ems_slice/final/ems_slice.gds ems_top/final/ems_top.gds
RELEASE_2_0_THREADS ?=
RELEASE_2_0_MAKE = $(MAKE) -j 1 -C $(RELEASE_2_0_DIR)/src $(if $(RELEASE_2_0_THREADS),TOOL_THREADS=$(RELEASE_2_0_THREADS))
release-2.0-views: MAKEOVERRIDES :=
release-2.0-views:
	$(call clone_release,2.0,$(RELEASE_2_0_DIR),$(RELEASE_2_0_COMMIT))
	@echo "release 2.0: layouts of both levels$(if $(RELEASE_2_0_THREADS), at $(RELEASE_2_0_THREADS) threads), log in $(RELEASE_2_0_DIR)/build.log"
	$(RELEASE_2_0_MAKE) synth-slice slice_layout synth-top top_layout \
	  > $(RELEASE_2_0_DIR)/build.log 2>&1 || { tail -n 30 $(RELEASE_2_0_DIR)/build.log; exit 1; }
	@echo "release 2.0: hand-off views"
	$(RELEASE_2_0_MAKE) handoff \
	  >> $(RELEASE_2_0_DIR)/build.log 2>&1 || { tail -n 30 $(RELEASE_2_0_DIR)/build.log; exit 1; }
	@cd $(RELEASE_2_0_DIR)/build && sha256sum $(RELEASE_2_0_GDS) | tee ../gds.sha256
	@echo "release 2.0: rebuilt views against the declaration and sign-off configurations of $(RELEASE_2_0_COMMIT)"
	$(PYTHON) scripts/compare_release.py --views $(RELEASE_2_0_DIR)/build/handoff \
	  --reference $(RELEASE_2_0_DIR)/build/handoff --declaration $(RELEASE_2_0_DIR)/src/flow/handoff_declaration.toml \
	  --signoff $(RELEASE_2_0_DIR)/src/signoff > $(RELEASE_2_0_DIR)/figures.log 2>&1; \
	  status=$$?; grep "latency\|FAIL" $(RELEASE_2_0_DIR)/figures.log; exit $$status

# Release 2.2 rebuilt from its own commit: release 2.1 from the RTL to GDS and views, its GDS checked
# against run M7's, then the change grey on its routed databases and release 2.2's hand-off views,
# whose GDS must be run M8's byte for byte. The clone keeps its commit's own settings, the thread
# count among them, on which its layouts depend.
RELEASE_2_2_COMMIT := 896fb2b
RELEASE_2_2_DIR := build/release-2.2
RELEASE_2_2_SHA256 := df15ea75bea98401371cc0c28394bf4783f62a530af222dcd623b0c2aa4a09f1  handoff-2.2/ems_slice/ems_slice.gds \
  cedf9b3ede6741d5d09221965f85758beb627463b447dc1dae743b35ba7ffabd  handoff-2.2/ems_top/ems_top.gds
.PHONY: release-2.2-views
release-2.2-views: MAKEOVERRIDES :=
release-2.2-views:
	$(call clone_release,2.2,$(RELEASE_2_2_DIR),$(RELEASE_2_2_COMMIT))
	@echo "release 2.2: release 2.1's layouts and views, log in $(RELEASE_2_2_DIR)/build.log"
	$(MAKE) -j 1 -C $(RELEASE_2_2_DIR)/src synth-slice slice_layout synth-top top_layout handoff check-release-2.1-gds \
	  > $(RELEASE_2_2_DIR)/build.log 2>&1 || { tail -n 30 $(RELEASE_2_2_DIR)/build.log; exit 1; }
	@grep ": OK$$" $(RELEASE_2_2_DIR)/build.log
	@echo "release 2.2: the change grey and the hand-off views"
	$(MAKE) -j 1 -C $(RELEASE_2_2_DIR)/src eco-grey-handoff \
	  >> $(RELEASE_2_2_DIR)/build.log 2>&1 || { tail -n 30 $(RELEASE_2_2_DIR)/build.log; exit 1; }
	@cd $(RELEASE_2_2_DIR)/build && sha256sum handoff-2.2/ems_slice/ems_slice.gds handoff-2.2/ems_top/ems_top.gds \
	  | tee ../gds.sha256
	@cd $(RELEASE_2_2_DIR)/build && printf '%s  %s\n' $(RELEASE_2_2_SHA256) | sha256sum --check \
	  || { echo "release 2.2: the rebuilt GDS differs from run M8's"; exit 1; }

# Release 3.0 rebuilt from its own commit, both levels from the RTL to GDS and views, with its GDS
# held to run M10's. The clone keeps its commit's own settings, the thread count among them, on
# which its layouts depend.
RELEASE_3_0_COMMIT := f582c30
RELEASE_3_0_DIR := build/release-3.0
RELEASE_3_0_SLICE_SHA256 := 3fe0782adbf3b9bb5dccae04cf32d40bfeb3802829b58878757ee513c76c25b8
RELEASE_3_0_TOP_SHA256 := b6edc47f7ee122d391cc29847adda139547a82d90842aa921233c6cfe72496de
.PHONY: release-3.0-views check-slice-gds
release-3.0-views: MAKEOVERRIDES :=
release-3.0-views:
	$(call clone_release,3.0,$(RELEASE_3_0_DIR),$(RELEASE_3_0_COMMIT))
	@echo "release 3.0: layouts and views of both levels, log in $(RELEASE_3_0_DIR)/build.log"
	$(MAKE) -j 1 -C $(RELEASE_3_0_DIR)/src synth-slice slice_layout synth-top top_layout handoff \
	  > $(RELEASE_3_0_DIR)/build.log 2>&1 || { tail -n 30 $(RELEASE_3_0_DIR)/build.log; exit 1; }
	@cd $(RELEASE_3_0_DIR)/build && sha256sum handoff/ems_slice/ems_slice.gds handoff/ems_top/ems_top.gds \
	  | tee ../gds.sha256
	@cd $(RELEASE_3_0_DIR)/build && printf '%s  %s\n' $(RELEASE_3_0_SLICE_SHA256) handoff/ems_slice/ems_slice.gds \
	  $(RELEASE_3_0_TOP_SHA256) handoff/ems_top/ems_top.gds | sha256sum --check \
	  || { echo "release 3.0: the rebuilt GDS differs from run M10's"; exit 1; }

# The base's GDS of both levels, which must be release 3.1's byte for byte
RELEASE_3_1_SLICE_SHA256 := $(RELEASE_3_0_SLICE_SHA256)
RELEASE_3_1_TOP_SHA256 := 73b50b966e59b0a9431a0f6c1827df72b291e10355d56c2ddc3330c3472e617b
.PHONY: check-base-gds
check-base-gds:
	@printf '%s  %s\n' $(RELEASE_3_1_SLICE_SHA256) $(HANDOFF_DIR)/ems_slice/ems_slice.gds \
	  $(RELEASE_3_1_TOP_SHA256) $(HANDOFF_DIR)/ems_top/ems_top.gds | sha256sum --check \
	  || { echo "base GDS: the hand-off GDS is not release 3.1's"; exit 1; }

# This release's slice GDS, which must be release 3.0's byte for byte
check-slice-gds:
	@printf '%s  %s\n' $(RELEASE_3_0_SLICE_SHA256) $(HANDOFF_DIR)/ems_slice/ems_slice.gds | sha256sum --check \
	  || { echo "slice GDS: $(HANDOFF_DIR)/ems_slice/ems_slice.gds is not release 3.0's"; exit 1; }

# This release's views against its declaration and its declared interface
# The clocks, bounds and port budgets come from the sign-off limits and configurations, the latency
# and the ports on another group's budget from the declaration. Every pin keeps the name, order,
# edge, layer and shapes of the interface in flow/interface, both outlines keep its size, and
# every other line of the constraints is as there. RELEASE_REFERENCE may name the views of
# another release.
RELEASE_VIEWS_DIR := $(CHECKS_DIR)/release_views
RELEASE_DECLARATION := flow/handoff_declaration.toml
RELEASE_REFERENCE ?= flow/interface
REFERENCE_RELEASE ?= 3.1
RELEASE_VIEW_FILES := */*.lef */*.sdc */*_latency.txt
COMPARE_RELEASE = $(PYTHON) scripts/compare_release.py --declaration $(RELEASE_DECLARATION) --signoff signoff \
  --reference $(RELEASE_REFERENCE) --reference-release $(REFERENCE_RELEASE)

# Declare this release's interface: the outlines, pins and constraints of its hand-off views
# INTERFACE_RUN names the run that made them in the folder's README. Only the levels in
# INTERFACE_LEVELS are declared again: release 3.1 changes the top and keeps release 3.0's slice.
INTERFACE_DIR := flow/interface
INTERFACE_LEVELS ?= ems_top
INTERFACE_KEPT := $(filter-out $(INTERFACE_LEVELS),ems_slice ems_top)
INTERFACE_FILES = $(foreach level,$(INTERFACE_LEVELS),$(level)/*.lef $(level)/*.sdc)
.PHONY: declare-interface
declare-interface:
	@rm -rf $(addprefix $(INTERFACE_DIR)/,$(INTERFACE_LEVELS))
	@mkdir -p $(INTERFACE_DIR)
	@cd $(HANDOFF_DIR) && cp --parents $(INTERFACE_FILES) $(abspath $(INTERFACE_DIR))
	@printf '%s\n' "Interface of release $(HANDOFF_RELEASE)" "========================" "" \
	  "Generated by make declare-interface from the hand-off views of run $(INTERFACE_RUN) at commit" \
	  "$$(git rev-parse --short HEAD), for $(INTERFACE_LEVELS).$(foreach level,$(INTERFACE_KEPT), The files of $(level) stay as an)" \
	  "$(if $(INTERFACE_KEPT),earlier release declared them. )The check of the release views holds every later build of" \
	  "the release to these outlines, pins and constraints. Do not edit." > $(INTERFACE_DIR)/README.rst
	@echo "interface: $$(cd $(INTERFACE_DIR) && ls $(INTERFACE_FILES) | wc -l) files from $(HANDOFF_DIR) into $(INTERFACE_DIR)"

# Copy the views that the check reads, change one file and require the check to fail on that change
# $(1) change, $(2) file, $(3) filter that changes it, $(4) start of the failure it must give
define changed_release_views
	@rm -rf $(RELEASE_VIEWS_DIR)/$(1)
	@mkdir -p $(RELEASE_VIEWS_DIR)/$(1)
	@cd $(HANDOFF_DIR) && cp --parents $(RELEASE_VIEW_FILES) $(abspath $(RELEASE_VIEWS_DIR)/$(1))
	@cd $(RELEASE_VIEWS_DIR)/$(1) && $(3) < $(2) > $(2).changed && mv $(2).changed $(2)
	@if cmp -s $(HANDOFF_DIR)/$(2) $(RELEASE_VIEWS_DIR)/$(1)/$(2); then \
	  echo "release views: the change '$(1)' left $(2) as it was"; exit 1; fi
	@if $(COMPARE_RELEASE) --views $(RELEASE_VIEWS_DIR)/$(1) > $(RELEASE_VIEWS_DIR)/$(1).log 2>&1; then \
	  echo "release views: the copy with the change '$(1)' passed"; exit 1; fi
	@grep "FAIL $(4)" $(RELEASE_VIEWS_DIR)/$(1).log || { grep FAIL $(RELEASE_VIEWS_DIR)/$(1).log; \
	  echo "release views: the copy with the change '$(1)' failed, but not on it"; exit 1; }
	@echo "release views: the copy with the change '$(1)' fails, as it must"
endef

# Swap the slice's clk and cfg_load pins, so that both move in the order along their edge
SWAP_SLICE_PINS := sed -e 's/^\( *\(PIN\|END\) \)clk$$/\1@/' -e 's/^\( *\(PIN\|END\) \)cfg_load$$/\1clk/' \
  -e 's/^\( *\(PIN\|END\) \)@$$/\1cfg_load/'

# Put the top's clk pin on M6, which no top pin uses
LOWER_TOP_CLOCK_PIN := sed -e '/^ *PIN clk$$/,/^ *END clk$$/s/LAYER M[0-9] ;/LAYER M6 ;/'

# Add 3 ps to the first input budget of the top's slow functional view
WIDEN_TOP_BUDGET := awk '!changed && $$1 == "set_input_delay" && / -max / { \
  for (field = 1; field < NF; field++) if ($$field == "-max") { $$(field + 1) += 3; changed = 1 } } { print }'

# Make the slice's clk 25 ps later at FF, more than twice the tolerance, so that it leaves the band from any passing value
DELAY_SLICE_CLOCK := awk '$$1 == "clk" { $$2 = sprintf("%.1f"$(comma) $$2 + 25) } { print }'

# Move the slice's rst_n pin up one M4 track of 0.048 um, which keeps its edge, layer and order
MOVE_SLICE_PIN := awk '/^ *PIN rst_n$$/ { inside = 1 } inside && $$1 == "RECT" { \
  $$3 = sprintf("%.3f"$(comma) $$3 + 0.048); $$5 = sprintf("%.3f"$(comma) $$5 + 0.048) } /^ *END rst_n$$/ { inside = 0 } { print }'

# Widen the top by one placement site of 0.054 um, which leaves its pins on their north and south edges
WIDEN_TOP_OUTLINE := awk '$$1 == "SIZE" { $$2 = sprintf("%.3f"$(comma) $$2 + 0.054) } { print }'

check-release-views:
	$(COMPARE_RELEASE) --views $(HANDOFF_DIR)
	$(call changed_release_views,pin-order,ems_slice/ems_slice.lef,$(SWAP_SLICE_PINS),ems_slice pins on the)
	$(call changed_release_views,pin-layer,ems_top/ems_top.lef,$(LOWER_TOP_CLOCK_PIN),ems_top pin clk: layers)
	$(call changed_release_views,port-budget,ems_top/ems_top_ss.func.sdc,$(WIDEN_TOP_BUDGET),ems_top/ems_top_ss.func.sdc)
	$(call changed_release_views,clock-latency,ems_slice/ems_slice_ff_latency.txt,$(DELAY_SLICE_CLOCK),ems_slice/ems_slice_ff_latency.txt)
	$(call changed_release_views,pin-place,ems_slice/ems_slice.lef,$(MOVE_SLICE_PIN),ems_slice pin places)
	$(call changed_release_views,die-size,ems_top/ems_top.lef,$(WIDEN_TOP_OUTLINE),ems_top outline)
