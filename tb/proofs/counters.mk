# Counter proofs: miss counters saturate, pixel and tile counters wrap, a core reset clears all

.PHONY: prove-counters
COUNTER_NETLIST ?= $(TOP_NETLIST)
COUNTER_PROOF_DIR := build/proofs/counters
COUNTER_RTL := rtl/ems_clock_gate.sv rtl/ems_sync.sv rtl/ems_counter_bank.sv
COUNTER_CELLS := tb/proofs/cells.v
COUNTER_NETLIST_SOURCES = $(COUNTER_CELLS) rtl/ems_slice.sv $(LIBERTY_DIR)/asap7sc7p5t_*.lib

# Prove one design's counters
# $(1) run name, $(2) rtl or netlist, $(3) miss counters at all ones (saturate or wrap),
# $(4) miss counters in a core reset (clear or keep), $(5) sources
define prove_counters
	@yosys -qq -l $(COUNTER_PROOF_DIR)/$(1).log -c tb/proofs/counters.tcl -- \
	  $(2) $(3) $(4) $(COUNTER_PROOF_DIR)/$(1) $(5)
endef

# Run a proof that must end otherwise than expected, and show its first line that says so
define refute_counters
	@if yosys -qq -l $(COUNTER_PROOF_DIR)/$(1).log -c tb/proofs/counters.tcl -- \
	  $(2) $(3) $(4) $(COUNTER_PROOF_DIR)/$(1) $(5) > $(COUNTER_PROOF_DIR)/$(1).out 2>&1; then \
	  echo "prove-counters: $(1) passed, so the proof cannot tell the change"; exit 1; fi
	@grep -m 1 "must be proved" $(COUNTER_PROOF_DIR)/$(1).out | sed 's/^prove-counters: */prove-counters:   /' | grep . \
	  || { echo "prove-counters: $(1) failed for another reason, see $(COUNTER_PROOF_DIR)/$(1).out"; exit 1; }
endef

# Write a copy of the counter bank with one line changed, and fail if the change did not apply
define counter_copy
	@mkdir -p $(COUNTER_PROOF_DIR)/$(1)
	@sed '$(2)' rtl/ems_counter_bank.sv > $(COUNTER_PROOF_DIR)/$(1)/ems_counter_bank.sv
	@[ $$(diff rtl/ems_counter_bank.sv $(COUNTER_PROOF_DIR)/$(1)/ems_counter_bank.sv | grep -c '^<') -eq 1 ] \
	  || { echo "prove-counters: the copy $(1) did not change exactly one line"; exit 1; }
endef

COUNTER_COPY_RTL = $(COUNTER_CELLS) $(filter-out %/ems_counter_bank.sv,$(COUNTER_RTL)) \
  $(COUNTER_PROOF_DIR)/$(1)/ems_counter_bank.sv

prove-counters: $(COUNTER_NETLIST) $(LIBERTY_DIR)/copied
	@rm -rf $(COUNTER_PROOF_DIR)
	@mkdir -p $(COUNTER_PROOF_DIR)

	@echo "prove-counters: RTL, miss counters saturate and clear"
	$(call prove_counters,rtl,rtl,saturate,clear,$(COUNTER_CELLS) $(COUNTER_RTL))
	@echo "prove-counters: netlist $(COUNTER_NETLIST), miss counters saturate and clear"
	$(call prove_counters,netlist,netlist,saturate,clear,$(COUNTER_NETLIST) $(COUNTER_NETLIST_SOURCES))

	@echo "prove-counters: counter bank without the saturation, where saturation must fail"
	$(call counter_copy,unsaturated,s/ \&\& misses\[n\] != .1//)
	$(call refute_counters,unsaturated,rtl,saturate,clear,$(call COUNTER_COPY_RTL,unsaturated))
	@echo "prove-counters: counter bank without the miss counters' reset, where clearing must fail"
	$(call counter_copy,unreset,/misses\[n\] <= .0;/d)
	$(call refute_counters,unreset,rtl,saturate,clear,$(call COUNTER_COPY_RTL,unreset))

	@echo "prove-counters: every proof passed, and both changed copies failed"
