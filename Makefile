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
	@cp $(KIT_LIB_DIR)/$(SRAM).lib $(@D)/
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

# Prove a slice netlist equal to its RTL: the synthesized one, or PROVE_NETLIST from the layout
PROVE_NETLIST ?= $(SLICE_NETLIST)
prove-slice: $(PROVE_NETLIST)
	$(call prove_equal,ems_slice,$(PROVE_NETLIST),$(SLICE_SYNTH)/stages,$(SLICE_SYNTH)/equivalence,$(LIBERTY_DIR),\
	  $(if $(TAPS),-G TAPS=$(TAPS)) $(SLICE_RTL))

# Prove the RTL equal to release 2.2's changed netlists at both levels, which shows that revision 3
# in the RTL is the change that release 2.2 made in metal, and require release 2.1's slice netlist
# to fail the same proof. The netlists come from release 2.2 rebuilt from its commit.
.PHONY: prove-fold prove-fold-slice prove-fold-top prove-fold-bad
FOLD_BUILD ?= $(RELEASE_2_2_DIR)/build
FOLD_SLICE_NETLIST ?= $(FOLD_BUILD)/ems_slice-grey/final/ems_slice.v
FOLD_SLICE_STAGES ?= $(FOLD_BUILD)/synth/ems_slice-grey/stages
FOLD_TOP_NETLIST ?= $(FOLD_BUILD)/ems_top-grey/final/ems_top.v
FOLD_TOP_STAGES ?= $(FOLD_BUILD)/synth/ems_top-grey/stages
FOLD_PROOFS ?= build/proofs/fold
prove-fold: prove-fold-slice prove-fold-top prove-fold-bad
prove-fold-slice:
	$(call prove_equal,ems_slice,$(FOLD_SLICE_NETLIST),$(FOLD_SLICE_STAGES),$(FOLD_PROOFS)/ems_slice,$(LIBERTY_DIR),$(SLICE_RTL))
prove-fold-top:
	$(call prove_equal,ems_top,$(FOLD_TOP_NETLIST),$(FOLD_TOP_STAGES),$(FOLD_PROOFS)/ems_top,$(LIBERTY_DIR),--blackbox ems_slice $(TOP_RTL))
prove-fold-bad:
	@mkdir -p $(FOLD_PROOFS)
	@if $(MAKE) --no-print-directory prove-fold-slice FOLD_PROOFS=$(FOLD_PROOFS)/release_2_1 \
	    FOLD_SLICE_NETLIST=$(FOLD_BUILD)/ems_slice/final/ems_slice.v FOLD_SLICE_STAGES=$(FOLD_BUILD)/synth/ems_slice/stages \
	    > $(FOLD_PROOFS)/release_2_1.log 2>&1; then \
	  echo "equivalence: release 2.1's slice passed against revision 3"; exit 1; fi
	@grep -h "Verdict\|exit" $(FOLD_PROOFS)/release_2_1.log
	@echo "equivalence: release 2.1's slice fails against revision 3, as it must"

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

# Own checks beside sign-off
-include scripts/checks.mk

# Metal-only changes on the routed release, and the masks they change
include eco/eco.mk
include scripts/masks.mk

# Proofs for mutants that no bench can catch, and of the counters
include tb/proofs/proofs.mk
include tb/proofs/counters.mk

# Power estimates ahead of layout
include tb/power/power.mk

# Cycle-for-cycle comparison of the slice with a reference commit
include tb/compare/compare.mk

# The R64 derivative's comparison with release 3.1 and its bank mutants
include tb/r64/r64.mk

# Aim of the core reset in the counter read at 740 ps
include tb/reset_aim/reset_aim.mk

# Build both products, the base and the R64 derivative, from the RTL to GDS and hand-off views side
# by side, sign off their slices side by side and their tops one after the other, run the own checks
# and proofs of both, hold the base's GDS to release 3.1's, and write the tables and records
# RUN names the run in the headers of the clock arrival tables and the integration tables, and
# RELEASE=1 holds every level to sign-off's release bars.
.PHONY: signoff top_layout signoff-figures integration-tables base-layout base-checks
top_layout: top_synth_netlist top_place_paths top_final top_gds top_routed_picture spare_pictures top_pin_pictures
signoff:
	$(MAKE) -j 2 base-layout r64-layout
	$(MAKE) -j 2 signoff-ems_slice signoff-ems_slice-r64
	$(MAKE) signoff-ems_top
	$(MAKE) signoff-ems_top-r64
	$(MAKE) -j 2 base-checks r64-checks-all
	$(MAKE) signoff-figures
	$(MAKE) integration-tables r64-integration-tables

# The hand-off reads files that the layout's stages leave beside their own targets, so the base's
# steps run one after another while the derivative's run beside them.
base-layout:
	$(MAKE) -j 1 synth-slice slice_layout synth-top top_layout handoff

base-checks:
	$(MAKE) checks ci-floorplan check-floorplan-top prove-mutants compare-slice check-reset-aim estimate-sram-reads
	$(MAKE) prove-slice PROVE_NETLIST=$(SLICE_RUN)/4_place_detailed.v
	$(MAKE) prove-slice PROVE_NETLIST=$(FINAL_SLICE_NETLIST)
	$(MAKE) prove-counters COUNTER_NETLIST=$(FINAL_TOP_NETLIST)
	$(MAKE) check-release-views check-gds-cells check-base-gds
	$(MAKE) check-slice-in-top COPY_SLICE_GDS=$(CHANGED_SLICE_GDS)
	$(MAKE) area-classes path-classes slice_congestion top_congestion
	$(MAKE) record-clock-arrivals

.PHONY: signoff-ems_slice signoff-ems_top signoff-ems_slice-r64 signoff-ems_top-r64
signoff-ems_slice signoff-ems_top signoff-ems_slice-r64 signoff-ems_top-r64: signoff-%:
	signoff run signoff/$*.toml -j 8 $(if $(RELEASE),--release)

# Write the tables of the integration notes from the routed layout and the last sign-off runs
# INTEGRATION_TOP and INTEGRATION_SLICE name the levels' configurations, and INTEGRATION_OUT the folder.
INTEGRATION_TOP ?= ems_top
INTEGRATION_SLICE ?= ems_slice
INTEGRATION_OUT ?= doc/generated
INTEGRATION_ROW_PITCH ?= 40.0
integration-tables:
	$(PYTHON) scripts/integration_tables.py --top-def $(FINAL_TOP_DEF) --slice-def $(FINAL_SLICE_DEF) \
	  --slice-lef $(FINAL_SLICE_LEF) \
	  --slice-sdc constraints/$(INTEGRATION_SLICE).func.sdc --top-config signoff/$(INTEGRATION_TOP).toml \
	  --top-limits signoff/$(INTEGRATION_TOP).limits.toml --slice-limits signoff/$(INTEGRATION_SLICE).limits.toml \
	  --top-report build/signoff/$(INTEGRATION_TOP)/report.json --slice-report build/signoff/$(INTEGRATION_SLICE)/report.json \
	  --top-chains $(TOP_CHAIN_DIR) --slice-chains $(SLICE_CHAIN_DIR) --run '$(RUN)' --out $(INTEGRATION_OUT) \
	  --row-pitch $(INTEGRATION_ROW_PITCH)

# Table of endpoints by path class at placement, global route and routing of both levels, and flat
# TITLE heads the table.
PATH_CLASSES ?= build/checks/path_classes.rst
TITLE ?= Endpoints by path class
.PHONY: path-classes
path-classes:
	@mkdir -p $(dir $(PATH_CLASSES))
	$(PYTHON) scripts/path_classes.py --title '$(TITLE)' \
	  --column "slice placed=slice:$(SLICE_RUN)/4_place_detailed.timing.paths.rpt" \
	  --column "slice global route=slice:$(SLICE_RUN)/6_route_global.timing.paths.rpt" \
	  --column "slice routed=slice:$(SLICE_RUN)/7_eco.timing.paths.rpt" \
	  --column "top placed=top:$(TOP_RUN)/5_scan.timing.paths.rpt" \
	  --column "top global route=top:$(TOP_RUN)/7_route.global.paths.rpt" \
	  --column "top routed=top:$(TOP_RUN)/8_final.timing.paths.rpt" \
	  --column "flat routed=flat:build/checks/flat_timing/func_slow.txt.setup.paths.rpt+build/checks/flat_timing/func_fast.txt.hold.paths.rpt" \
	  --out $(PATH_CLASSES)

# Table of standard-cell area by class from synthesis to the routed layout of both levels
# AREA_TITLE heads the table, and a stage not yet run is left out. The top's 7_route.def stands for
# its global route, because its detailed routing adds nothing but fill.
AREA_CLASSES ?= build/checks/area_classes.rst
AREA_TITLE ?= Standard-cell area by class
.PHONY: area-classes
area-classes:
	@mkdir -p $(dir $(AREA_CLASSES))
	$(PYTHON) scripts/area_classes.py --title '$(AREA_TITLE)' \
	  $(foreach lef,$(CELL_LEFS) $(SRAM_LEF) $(TOP_VIEWS)/ems_slice.lef,--lef $(lef)) \
	  --slice-netlist $(SLICE_NETLIST) \
	  --slice-stage "placed=$(SLICE_RUN)/4_place_detailed.def" \
	  --slice-stage "clock=$(SLICE_RUN)/5_clock.def" \
	  --slice-stage "global route=$(SLICE_RUN)/6_route_global.def" \
	  --slice-stage "routed=$(FINAL_SLICE_DEF)" \
	  --top-netlist $(TOP_NETLIST) \
	  --top-stage "placed=$(TOP_RUN)/5_scan.def" \
	  --top-stage "clock=$(TOP_RUN)/6_cts.def" \
	  --top-stage "global route=$(TOP_RUN)/7_route.def" \
	  --top-stage "routed=$(FINAL_TOP_DEF)" \
	  --out $(AREA_CLASSES)

# Record the figures of all four levels' last whole sign-off runs in runs/
signoff-figures:
	$(PYTHON) scripts/signoff_figures.py $(foreach level,ems_slice ems_top ems_slice-r64 ems_top-r64,\
	  build/signoff/$(level)/report.json) --out runs/signoff.csv

# Break the workload power of each level's last whole sign-off run down by unit, clock gate and idle load
# The pixel counts are those that the workload runs expect, 2048 a slice.
.PHONY: power-breakdown
# POWER_RUN names the run and commit in the tables' header, and POWER_OUT is their folder.
POWER_OUT ?= build/power
power-breakdown:
	mkdir -p $(POWER_OUT)
	$(PYTHON) scripts/power_breakdown.py build/signoff/ems_slice --pixels 2048 $(if $(POWER_RUN),--run '$(POWER_RUN)') \
	  --output $(POWER_OUT)/ems_slice.rst
	$(PYTHON) scripts/power_breakdown.py build/signoff/ems_top --pixels 8192 $(if $(POWER_RUN),--run '$(POWER_RUN)') \
	  --output $(POWER_OUT)/ems_top.rst

# Continuous integration: benches and mutants at both levels, the slice placed and proved,
# early sign-off at both levels and the floorplan check, which must also reject a bad slice,
# the R64 slice placed and held to its floorplan in the same way, the counter proofs on the RTL and
# the synthesized top, the slice compared with release 1.2's, the aim of the reset case at 740 ps,
# and the R64 derivative's benches, comparison, mutants and the synthesis of its top
.PHONY: ci ci-bench ci-layout ci-early ci-floorplan ci-r64-layout
CI_OUT := build/ci
ci: ci-bench ci-layout ci-early ci-floorplan prove-mutants prove-counters compare-slice check-reset-aim ci-r64 \
  ci-r64-layout
	@echo "ci: every step passed"

ci-bench:
	signoff run signoff/ems_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/slice_function
	signoff run signoff/ems_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/top_function

# The derivative's steps share one source tree, so they run one after another.
ci-r64-layout:
	$(MAKE) r64-synth-top
	$(MAKE) check-floorplan-slice-r64

ci-layout: slice_place
	$(MAKE) prove-slice PROVE_NETLIST=$(SLICE_RUN)/4_place_detailed.v

ci-early: slice_place synth-top
	signoff run signoff/ems_slice.toml --early $(SLICE_RUN)/4_place_detailed.def --out $(CI_OUT)/slice_early
	signoff run signoff/ems_top.toml --early $(TOP_NETLIST) --out $(CI_OUT)/top_early

ci-floorplan: slice_place
	$(CHECK_FLOORPLAN)
	@mkdir -p $(CI_OUT)/bad_floorplan
	@sed '0,/u_bank_p1_b2.u_memory fakeregfile_128x64 + FIXED \(.*\) FN ;/s//u_bank_p1_b2.u_memory fakeregfile_128x64 + FIXED \1 N ;/' \
	  $(SLICE_RUN)/4_place_detailed.def > $(CI_OUT)/bad_floorplan/rotated_sram.def
	@if $(PYTHON) scripts/check_floorplan.py --platform $(PLATFORM_DIR) --slice-def $(CI_OUT)/bad_floorplan/rotated_sram.def \
	  --slice-settings $(FLOW_DIR)/ems_slice/settings.tcl > $(CI_OUT)/bad_floorplan/check.log 2>&1; then \
	  echo "ci: the floorplan check passed a slice with a rotated SRAM"; exit 1; \
	else grep FAIL $(CI_OUT)/bad_floorplan/check.log; echo "ci: the floorplan check rejects a rotated SRAM, as it must"; fi

# The top's floorplan, and copies of it that the check must reject on their fault: two ports one
# track apart, a strap through the keep-out, two bits of a bus swapped, a foreign pin inside a
# group, and clk on M3, at minimum width or 2 um off its trunk
.PHONY: check-floorplan-top
TOP_FLOORPLAN_FAULTS := crowded-ports:two.tracks.apart strap-in-keepout:through.the.keep-out \
  swapped-bits:bit.order foreign-pin:foreign.pin.inside clock-on-m3:clk.on.M7 \
  clock-at-minimum-width:clk.0.032.um.wide clock-off-trunk:nearest.the.trunk
check-floorplan-top: check_floorplan
	@mkdir -p $(CHECKS_DIR)/floorplan
	@for entry in $(TOP_FLOORPLAN_FAULTS); do \
	  fault=$${entry%%:*}; failure=$${entry#*:}; copy=$(CHECKS_DIR)/floorplan/$$fault; \
	  $(PYTHON) scripts/def_with_floorplan_fault.py --def $(TOP_RUN)/4_place_detailed.def --fault $$fault \
	    --out $$copy.def || exit 1; \
	  if $(CHECK_FLOORPLAN) --slice-lef $(TOP_VIEWS)/ems_slice.lef --top-def $$copy.def \
	      --top-settings $(FLOW_DIR)/ems_top/settings.tcl > $$copy.log 2>&1; then \
	    echo "floorplan: the copy with $$fault passed"; exit 1; fi; \
	  grep "FAIL .*$$failure" $$copy.log || { grep FAIL $$copy.log; echo "floorplan: the copy with $$fault failed, but not on it"; exit 1; }; \
	  echo "floorplan: the copy with $$fault fails, as it must"; \
	done

# The R64 slice's floorplan, and copies of it that the check must reject on their fault: an array
# rotated, an array half a pitch off its M4 tracks, and the hi arrays of two banks swapped across
# columns
.PHONY: check-floorplan-slice-r64
R64_SLICE_RUN = $(R64_DIR)/build/flow/ems_slice
CHECK_FLOORPLAN_R64 = $(PYTHON) scripts/check_floorplan.py --platform $(PLATFORM_DIR) \
  --slice-settings flow/ems_slice-r64/settings.tcl --slice-limits signoff/ems_slice-r64.limits.toml
SLICE_FLOORPLAN_FAULTS := rotated-array:p1.b2.lo.is.*needs array-off-tracks:p0.b1.lo.on.M4.tracks \
  bank-across-columns:bank.p0.b1.lo.under.hi
check-floorplan-slice-r64: r64-slice_place
	$(CHECK_FLOORPLAN_R64) --slice-def $(R64_SLICE_RUN)/4_place_detailed.def
	@mkdir -p $(CHECKS_DIR)/floorplan-r64
	@for entry in $(SLICE_FLOORPLAN_FAULTS); do \
	  fault=$${entry%%:*}; failure=$${entry#*:}; copy=$(CHECKS_DIR)/floorplan-r64/$$fault; \
	  $(PYTHON) scripts/def_with_floorplan_fault.py --def $(R64_SLICE_RUN)/4_place_detailed.def --fault $$fault \
	    --pitch 0.048 --out $$copy.def || exit 1; \
	  if $(CHECK_FLOORPLAN_R64) --slice-def $$copy.def > $$copy.log 2>&1; then \
	    echo "floorplan: the R64 copy with $$fault passed"; exit 1; fi; \
	  grep "FAIL .*$$failure" $$copy.log || { grep FAIL $$copy.log; echo "floorplan: the R64 copy with $$fault failed, but not on it"; exit 1; }; \
	  echo "floorplan: the R64 copy with $$fault fails, as it must"; \
	done

# R64 derivative, built in a source tree of its own
include flow/r64.mk
