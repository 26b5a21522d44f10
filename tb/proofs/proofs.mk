# Proofs that the surviving mutants change nothing the interface defines

.PHONY: prove-mutants
PROOF_DIR := build/proofs
PROVE_ANGLE = yosys -q -l $(PROOF_DIR)/$(1).log -p "script tb/proofs/angle.ys; sat -verify -seq 17 -prove-skip 16 -prove $(2) -timeout 900"

# Write one mutant of the register file to build/, and fail if the change did not apply
define register_mutant
	@mkdir -p $(PROOF_DIR)
	sed -e 's/^module ems_reg_file (/module ems_reg_file_mutant (/' -e '$(1)' rtl/ems_reg_file.sv > $(PROOF_DIR)/ems_reg_file_mutant.sv
	@if diff -q rtl/ems_reg_file.sv $(PROOF_DIR)/ems_reg_file_mutant.sv > /dev/null || \
	  [ $$(diff rtl/ems_reg_file.sv $(PROOF_DIR)/ems_reg_file_mutant.sv | grep -c '^>') -ne 2 ]; then \
	  echo "prove-mutants: the mutant '$(1)' did not apply"; exit 1; fi
endef

# The latitude x never reaches bit 19, and a check of bit 18 must find a ray that sets it
prove-mutants:
	@mkdir -p $(PROOF_DIR)
	@echo "prove-mutants: latitude x at stage 6 below 2^19"
	$(call PROVE_ANGLE,angle_range,\\g_lat[5].u_stage.out_x[21:19] 3'b000)
	@echo "prove-mutants: latitude x at stage 6 below 2^18, which must fail"
	@if $(call PROVE_ANGLE,angle_range_bad,\\g_lat[5].u_stage.out_x[21:18] 4'b0000) 2> /dev/null; then \
	  echo "prove-mutants: the bound 2^18 passed, so the proof cannot fail"; exit 1; fi
	@grep -q "model found: FAIL" $(PROOF_DIR)/angle_range_bad.log || \
	  { echo "prove-mutants: the bound 2^18 ended without a counterexample"; exit 1; }
	@echo "prove-mutants: read data cleared after an update"
	$(call register_mutant,s/else if (state == UPDATE_DONE \&\& !update_sync)/else if (1'\''b1)/)
	sby -f -d $(PROOF_DIR)/rdata tb/proofs/rdata.sby
	@echo "prove-mutants: read data of a write taken as the register, which must fail"
	$(call register_mutant,s/reg_rdata <= write ? 32'\''d0 : read_value;/reg_rdata <= read_value;/)
	@if sby -f -d $(PROOF_DIR)/rdata_bad tb/proofs/rdata.sby > /dev/null; then \
	  echo "prove-mutants: the read-data proof passed a visible change"; exit 1; fi
	@echo "prove-mutants: update start in the blocked request, on both clocks"
	$(call register_mutant,s/assign blocked = (update_start \&\& update_sync)/assign blocked = (1'\''b1 \&\& update_sync)/)
	sby -f -d $(PROOF_DIR)/blocked tb/proofs/blocked.sby
	@echo "prove-mutants: read data of a write taken as the register on both clocks, which must fail"
	$(call register_mutant,s/reg_rdata <= write ? 32'\''d0 : read_value;/reg_rdata <= read_value;/)
	@if sby -f -d $(PROOF_DIR)/blocked_bad tb/proofs/blocked.sby > /dev/null; then \
	  echo "prove-mutants: the two-clock proof passed a visible change"; exit 1; fi
	@echo "prove-mutants: every proof passed, and every check of a visible change failed"
