# ECO 1 counter proofs and release checks

.PHONY: eco1-prove
ECO1_PROVE_NETLIST ?= build/ems_top-eco1/final/ems_top.v
ECO1_RELEASE_NETLIST ?= build/ems_top/final/ems_top.v
ECO1_PROOF_DIR := build/eco1/proofs
ECO1_COUNTER_RTL := rtl/ems_clock_gate.sv rtl/ems_sync.sv rtl/ems_counter_bank.sv
ECO1_CELLS := tb/proofs/cells.v
ECO1_NETLIST_SOURCES = $(ECO1_CELLS) rtl/ems_slice.sv $(LIBERTY_DIR)/asap7sc7p5t_*.lib

# Prove one design's counters
# $(1) run name, $(2) rtl or netlist, $(3) miss counters at all ones (saturate or wrap),
# $(4) miss counters in a core reset (clear or keep), $(5) sources
define eco1_counters
	@yosys -qq -l $(ECO1_PROOF_DIR)/$(1).log -c $(ECO1_DIR)/counters.tcl -- \
	  $(2) $(3) $(4) $(ECO1_PROOF_DIR)/$(1) $(5) \
	  || { echo "eco1-prove: $(1) ended otherwise than expected, see $(ECO1_PROOF_DIR)/$(1).log"; exit 1; }
endef

# Run the registers test of the patched bench on the sources listed in $(1).f
ECO1_BENCH_DIR := $(ECO1_PROOF_DIR)/bench
eco1_bench = $(subst {files},$(ECO1_BENCH_DIR)/$(1).f,$(subst {top},ems_top_tb,$(SIM_RTL_COMMAND))) \
  +test=registers > $(ECO1_BENCH_DIR)/$(1).log 2>&1
ECO1_DESIGN_FILES := .files[], (.macros[] | .model // [] | .[])
ECO1_ID_FAILURE := BENCH FAIL registers: read of 0x0000: 0x454d5301, expected 0x454d5302

eco1-prove: $(ECO1_DESIGN) $(LIBERTY_DIR)/copied
	$(if $(SIM_RTL_COMMAND),,$(error SIM_RTL_COMMAND is not set: the tool settings must give the simulator's command))
	@for netlist in $(ECO1_PROVE_NETLIST) $(ECO1_RELEASE_NETLIST); do \
	  [ -f $$netlist ] || { echo "eco1-prove: no netlist $$netlist"; exit 1; }; \
	done
	@rm -rf $(ECO1_PROOF_DIR)
	@mkdir -p $(ECO1_BENCH_DIR)

	@echo "eco1-prove: patched RTL, miss counters saturate and clear"
	$(call eco1_counters,patched_rtl,rtl,saturate,clear,$(ECO1_CELLS) $(addprefix $(ECO1_SRC)/,$(ECO1_COUNTER_RTL)))
	@echo "eco1-prove: netlist $(ECO1_PROVE_NETLIST), miss counters saturate and clear"
	$(call eco1_counters,patched_netlist,netlist,saturate,clear,$(ECO1_PROVE_NETLIST) $(ECO1_NETLIST_SOURCES))

	@echo "eco1-prove: release 1.0 RTL, where saturation must fail"
	$(call eco1_counters,release_rtl,rtl,wrap,clear,$(ECO1_CELLS) $(ECO1_COUNTER_RTL))
	@echo "eco1-prove: release 1.0 netlist $(ECO1_RELEASE_NETLIST), where saturation must fail"
	$(call eco1_counters,release_netlist,netlist,wrap,clear,$(ECO1_RELEASE_NETLIST) $(ECO1_NETLIST_SOURCES))

	@echo "eco1-prove: patched RTL without the miss counters' reset, where clearing must fail"
	@mkdir -p $(ECO1_PROOF_DIR)/unreset
	@sed "/misses\[n\] <= '0;/d" $(ECO1_SRC)/rtl/ems_counter_bank.sv \
	  > $(ECO1_PROOF_DIR)/unreset/ems_counter_bank.sv
	@[ $$(diff $(ECO1_SRC)/rtl/ems_counter_bank.sv $(ECO1_PROOF_DIR)/unreset/ems_counter_bank.sv | grep -c '^<') -eq 1 ] \
	  || { echo "eco1-prove: the reset of the miss counters was not removed"; exit 1; }
	$(call eco1_counters,unreset_rtl,rtl,saturate,keep,$(ECO1_CELLS) \
	  $(addprefix $(ECO1_SRC)/,$(filter-out %/ems_counter_bank.sv,$(ECO1_COUNTER_RTL))) \
	  $(ECO1_PROOF_DIR)/unreset/ems_counter_bank.sv)

	@echo "eco1-prove: registers test of the patched bench on the patched RTL"
	@{ jq -r '$(ECO1_DESIGN_FILES), .bench.files[]' $(ECO1_DESIGN); \
	  echo $(ECO1_SRC)/tb/models/ICGx1_ASAP7_75t_R.sv; } > $(ECO1_BENCH_DIR)/patched.f
	@$(call eco1_bench,patched) || { tail -n 20 $(ECO1_BENCH_DIR)/patched.log; exit 1; }
	@tail -n 1 $(ECO1_BENCH_DIR)/patched.log | grep -qx "BENCH PASS" \
	  || { echo "eco1-prove: the patched bench failed on the patched RTL"; exit 1; }
	@echo "eco1-prove:   BENCH PASS"

	@echo "eco1-prove: the same test on release 1.0's RTL, where the ID must fail"
	@{ jq -r '$(ECO1_DESIGN_FILES)' design.json; jq -r '.bench.files[]' $(ECO1_DESIGN); \
	  echo tb/models/ICGx1_ASAP7_75t_R.sv; } > $(ECO1_BENCH_DIR)/release.f
	@if $(call eco1_bench,release); then \
	  echo "eco1-prove: the patched bench passed on release 1.0"; exit 1; fi
	@grep -m 1 "$(ECO1_ID_FAILURE)" $(ECO1_BENCH_DIR)/release.log | sed 's/^/eco1-prove:   /' | grep . \
	  || { echo "eco1-prove: the bench failed on release 1.0 for another reason, see $(ECO1_BENCH_DIR)/release.log"; \
	  exit 1; }

	@echo "eco1-prove: every proof passed, and every check of release 1.0 and of the mutant failed"
