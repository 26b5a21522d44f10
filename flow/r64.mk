# R64 derivative

# The derivative is built by the base's own flow in a source tree of its own, with the derivative's
# files in place of the base's. Its levels keep the cell names ems_slice and ems_top, and its
# build folder is R64_DIR/build, which the configurations ems_slice-r64 and ems_top-r64 read.
R64_DIR ?= build/r64
R64_SRC := $(R64_DIR)/src
R64_SRAM := fakeregfile_64x64

# Files of the derivative, each as the base file it replaces and its source
R64_FILES := design.json=designs/ems_top-r64.json designs/ems_slice.json=designs/ems_slice-r64.json \
  constraints/ems_slice.sdc=constraints/ems_slice-r64.sdc constraints/ems_top.sdc=constraints/ems_top-r64.sdc \
  $(foreach file,$(wildcard flow/ems_slice-r64/*),flow/ems_slice/$(notdir $(file))=$(file)) \
  $(foreach file,$(wildcard flow/ems_top-r64/*),flow/ems_top/$(notdir $(file))=$(file)) \
  flow/handoff_declaration.toml=flow/handoff_declaration-r64.toml \
  $(foreach file,$(wildcard flow/interface-r64/README.rst flow/interface-r64/*/*),\
    flow/interface/$(patsubst flow/interface-r64/%,%,$(file))=$(file))
R64_REPLACED := $(foreach pair,$(R64_FILES),$(firstword $(subst =, ,$(pair))))

# Make the derivative's source tree from the files that git knows
# A file keeps its date as long as its content does not change, so a stage reruns only when
# one of its own inputs changes.
.PHONY: r64-tree
r64-tree:
	@mkdir -p $(R64_SRC) $(R64_DIR)/build
	@git ls-files --cached --others --exclude-standard | grep -vxF $(foreach file,$(R64_REPLACED),-e $(file)) \
	  | rsync -a --files-from=- . $(R64_SRC)/
	@$(foreach pair,$(R64_FILES),mkdir -p $(dir $(R64_SRC)/$(firstword $(subst =, ,$(pair)))) && \
	  rsync -a $(lastword $(subst =, ,$(pair))) $(R64_SRC)/$(firstword $(subst =, ,$(pair))) &&) true
	@ln -sfn ../build $(R64_SRC)/build
	@echo "r64: source tree in $(R64_SRC), $(words $(R64_FILES)) files of the derivative"

# The tree is no git checkout, so the tables that name the commit take it from here.
R64_COMMIT = $$(git rev-parse --short HEAD)$$(git status --porcelain --untracked-files=no -- . ':(exclude)doc' \
  ':(exclude)runs' | grep -q . && echo ' with uncommitted changes')

# Run targets of the base's flow on the derivative, as r64-TARGET
# The balance of the top's clock times the slices on the parasitics that the hand-off delivers,
# which the clock arrival table reads too, and the timing views are written from them.
r64-%: r64-tree
	$(MAKE) -C $(R64_SRC) $* SRAM=$(R64_SRAM) HANDOFF_RELEASE=4.0-r64 REFERENCE_RELEASE=4.0 \
	  BALANCE_PARASITICS=delivered VIEW_PARASITICS=delivered SOURCE_COMMIT="$(R64_COMMIT)"

# Declare the derivative's interface, both levels, from its hand-off views
.PHONY: r64-declare-interface
r64-declare-interface:
	$(MAKE) declare-interface HANDOFF_DIR=$(R64_DIR)/build/handoff INTERFACE_DIR=flow/interface-r64 \
	  INTERFACE_LEVELS="ems_slice ems_top" HANDOFF_RELEASE=4.0

# Lay each arrangement of the arrays out to global route in a tree of its own, and map the
# congestion of both from the clocked slice, since A's global route does not finish
R64_ARRANGEMENTS := A B
.PHONY: r64-arrangements
r64-arrangements: $(foreach arrangement,$(R64_ARRANGEMENTS),r64-arrangement-$(arrangement))
r64-arrangement-%:
	$(MAKE) r64-tree R64_DIR=build/r64-$*
	-$(MAKE) -C build/r64-$*/src slice_route_global SRAM=$(R64_SRAM) SRAM_ARRANGEMENT=$*
	$(MAKE) -C build/r64-$*/src slice_clock_congestion SRAM=$(R64_SRAM) SRAM_ARRANGEMENT=$*

# The derivative's layouts and hand-off views, in one session of its tree
R64_BUILD_DIR = $(R64_DIR)/build
.PHONY: r64-layout r64-checks-all r64-integration-tables
r64-layout: r64-tree
	$(MAKE) -j 1 -C $(R64_SRC) synth-slice slice_layout synth-top top_layout handoff SRAM=$(R64_SRAM) \
	  HANDOFF_RELEASE=4.0-r64 REFERENCE_RELEASE=4.0 BALANCE_PARASITICS=delivered VIEW_PARASITICS=delivered SOURCE_COMMIT="$(R64_COMMIT)"

# The derivative's own checks and proofs, each as the base runs it, and its arrival table
# The checks that compare it with release 3.1 or place it again run from here, the rest in its tree.
r64-checks-all:
	$(MAKE) r64-checks r64-check-floorplan-top r64-prove-mutants r64-check-reset-aim
	$(MAKE) check-floorplan-slice-r64 compare-slice-r64 r64-mutants
	$(MAKE) r64-prove-slice PROVE_NETLIST=$(SLICE_RUN)/4_place_detailed.v
	$(MAKE) r64-prove-slice PROVE_NETLIST=$(FINAL_SLICE_NETLIST)
	$(MAKE) r64-prove-counters COUNTER_NETLIST=$(FINAL_TOP_NETLIST)
	$(MAKE) r64-check-release-views r64-check-gds-cells
	$(MAKE) r64-check-slice-in-top COPY_SLICE_GDS=$(CHANGED_SLICE_GDS)
	$(MAKE) r64-area-classes r64-path-classes r64-slice_congestion r64-top_congestion
	$(MAKE) r64-record-clock-arrivals
	cp $(R64_SRC)/runs/clock_arrivals.rst runs/clock_arrivals_r64.rst

# Tables of the integration notes from the derivative's layout and sign-off runs
r64-integration-tables:
	$(MAKE) integration-tables SRAM=$(R64_SRAM) INTEGRATION_TOP=ems_top-r64 INTEGRATION_SLICE=ems_slice-r64 \
	  INTEGRATION_OUT=doc/generated-r64 INTEGRATION_ROW_PITCH=39.3 FINAL_TOP_DEF=$(R64_BUILD_DIR)/ems_top/final/ems_top.def \
	  FINAL_SLICE_DEF=$(R64_BUILD_DIR)/ems_slice/final/ems_slice.def \
	  FINAL_SLICE_LEF=$(R64_BUILD_DIR)/ems_slice/views/ems_slice.lef \
	  TOP_CHAIN_DIR=$(R64_BUILD_DIR)/flow/ems_top/scan SLICE_CHAIN_DIR=$(R64_BUILD_DIR)/flow/ems_slice/scan
