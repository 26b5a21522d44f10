# R64 derivative function checks

.PHONY: compare-slice-r64

R64_SLICE_DESIGN := designs/ems_slice-r64.json
R64_SLICE_RTL := $(if $(wildcard $(R64_SLICE_DESIGN)),$(filter rtl/%,$(shell jq -r '.files[]' $(R64_SLICE_DESIGN))))
R64_WRAPPER := rtl/r64/ems_sram.sv

# Stop a check whose design file is missing, because a check that cannot run fails
r64_need_design = $(if $(filter $(R64_WRAPPER),$(R64_SLICE_RTL)),,$(error $(R64_SLICE_DESIGN) is missing or does not name $(R64_WRAPPER)))

# Slice comparison against release 3.1
# The derivative must match release 3.1 cycle for cycle, so the reference is its commit. That
# reference already gives grey misses, which makes the bench's grey rule an identity. The runs
# compare every output in every cycle and require reads that change a bank's half and reads of a
# word after a write of its twin in the other half. The broken copy and the mutant take their
# edits from the base, because the R64 wrapper keeps the held-word logic line for line.
R64_COMPARE_REFERENCE ?= ef8810d
R64_COMPARE_DIR := build/compare/r64
R64_COMPARE_MODELS := tb/models/fakeregfile_64x64.sv tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv
R64_COMPARE_OPTIONS := +every_cycle +split_banks
R64_COMPARE_SETTINGS = COMPARE_REFERENCE=$(R64_COMPARE_REFERENCE) COMPARE_DIR=$(R64_COMPARE_DIR) \
  SLICE_RTL='$(R64_SLICE_RTL)' COMPARE_MODELS='$(R64_COMPARE_MODELS)' \
  COMPARE_BROKEN_FILE=r64/ems_sram.sv COMPARE_MUTANT_SOURCE=$(R64_WRAPPER) COMPARE_OPTIONS='$(R64_COMPARE_OPTIONS)'

# Copies that differ from the reference only between pixels or on scan_out, which only the
# comparison of every output in every cycle catches: one clears the marks of pix_data between
# pixels, one drives pix_valid onto a scan output
R64_PORT_COPIES := idle-marks scan-out
R64_COPY_FILE_idle-marks := rtl/ems_filter.sv
R64_COPY_EDIT_idle-marks := s/\.enable      (colour_valid),/.enable      (1'\''b1),/; \
  s/out_data\[37:30\] <= colour_marks;/out_data[37:30] <= colour_valid ? colour_marks : 8'\''h00;/
R64_COPY_LINES_idle-marks := 2
R64_COPY_PORT_idle-marks := pix_data
R64_COPY_FILE_scan-out := rtl/ems_slice.sv
R64_COPY_EDIT_scan-out := s/assign scan_out = '\''0;/assign scan_out = {3'\''b000, pix_valid};/
R64_COPY_LINES_scan-out := 1
R64_COPY_PORT_scan-out := scan_out

# Run one copy, which must fail on its port
# $(1) copy name
define r64_port_copy
	@rm -rf $(R64_COMPARE_DIR)/$(1)
	@mkdir -p $(R64_COMPARE_DIR)/$(1)
	@cp --parents $(R64_SLICE_RTL) $(R64_COMPARE_DIR)/$(1)/
	@sed -i -e '$(R64_COPY_EDIT_$(1))' $(R64_COMPARE_DIR)/$(1)/$(R64_COPY_FILE_$(1))
	@lines=$$(diff $(R64_COPY_FILE_$(1)) $(R64_COMPARE_DIR)/$(1)/$(R64_COPY_FILE_$(1)) | grep -c '^>'); \
	if [ $$lines != '$(R64_COPY_LINES_$(1))' ]; then \
	  echo "compare: the edit of the $(1) copy changed $$lines lines, not $(R64_COPY_LINES_$(1))"; exit 1; fi
	@echo "compare: $(1) copy with"; diff $(R64_COPY_FILE_$(1)) $(R64_COMPARE_DIR)/$(1)/$(R64_COPY_FILE_$(1)) | grep '^>'
	$(call compare_files,$(R64_COMPARE_DIR)/$(1),$(addprefix $(R64_COMPARE_DIR)/$(1)/,$(R64_SLICE_RTL)))
	$(call compare_build,$(R64_COMPARE_DIR)/$(1))
	@seed=1; $(R64_COMPARE_DIR)/$(1)/bench/compare_bench \
	  $(call compare_options,$(COMPARE_BROKEN_CYCLES),$(COMPARE_BROKEN_CYCLES)) > $(R64_COMPARE_DIR)/$(1)/run.log 2>&1; \
	status=$$?; \
	if [ $$status = 0 ] || ! grep -q '^COMPARE FAIL seed 1: mismatch in cycle [0-9]* on $(R64_COPY_PORT_$(1)):' \
	    $(R64_COMPARE_DIR)/$(1)/run.log; then \
	  tail -n 20 $(R64_COMPARE_DIR)/$(1)/run.log; echo "compare: the $(1) copy was not caught on $(R64_COPY_PORT_$(1))"; exit 1; fi
	@grep '^COMPARE FAIL' $(R64_COMPARE_DIR)/$(1)/run.log
	@echo "compare: the $(1) copy fails, as it must"

endef

# The copies use the derivative's reference, built by the comparison that runs first
compare-slice-r64: COMPARE_SOURCES = $(R64_COMPARE_DIR)/reference/files.f
compare-slice-r64: COMPARE_MODELS = $(R64_COMPARE_MODELS)
compare-slice-r64: COMPARE_OPTIONS = $(R64_COMPARE_OPTIONS)
compare-slice-r64:
	$(r64_need_design)
	@$(MAKE) --no-print-directory compare-slice $(R64_COMPARE_SETTINGS)
	$(foreach copy,$(R64_PORT_COPIES),$(call r64_port_copy,$(copy)))
	@echo "compare-slice-r64: R64 matches $(R64_COMPARE_REFERENCE) at every output in every cycle, and every failing copy fails"
