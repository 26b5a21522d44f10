# R64 derivative function checks

.PHONY: compare-slice-r64 r64-mutants r64-bench-control ci-r64 ci-r64-function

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

# Mutants of the bank select
# Each mutant is an edit of the wrapper and the number of lines that it must change. Loading the
# held address, whose bit 6 is the select, on every served read instead of on fetches alone changes
# no output, so that mutant is not in the list.
R64_MUTANTS ?= select-inverted write-both read-clock-crossed
R64_MUTANT_DIR := build/mutants/r64

R64_EDIT_select-inverted := s/= held_address\[6\] ? read_data_hi : read_data_lo;/= held_address[6] ? read_data_lo : read_data_hi;/
R64_LINES_select-inverted := 1
R64_EDIT_write-both := s/assign write_lo = write_enable \&\& !write_address\[6\];/assign write_lo = write_enable;/; \
  s/assign write_hi = write_enable \&\& write_address\[6\];/assign write_hi = write_enable;/
R64_LINES_write-both := 2
R64_EDIT_read-clock-crossed := s/\.enable      (fetch_lo),/.enable      (fetch_hi),/
R64_LINES_read-clock-crossed := 1

# The locked slice bench with its runs and period from the design file
R64_BENCH_TOP := $(if $(wildcard $(R64_SLICE_DESIGN)),$(shell jq -r '.bench.top' $(R64_SLICE_DESIGN)))
R64_BENCH_FILES := $(if $(wildcard $(R64_SLICE_DESIGN)),$(shell jq -r '.bench.files[], (.macros[] | .model // [] | .[])' $(R64_SLICE_DESIGN)))
R64_BENCH_PERIOD := $(if $(wildcard $(R64_SLICE_DESIGN)),$(shell jq -r '.clocks[0].period_ns' $(R64_SLICE_DESIGN)))
R64_BENCH_RUNS := $(if $(wildcard $(R64_SLICE_DESIGN)),$(shell jq -r '.bench.plusargs[] | sub("^\\+"; "")' $(R64_SLICE_DESIGN)))
R64_BENCH_SEED := 1
R64_BENCH_SECONDS := 120

# Build the locked slice bench on a wrapper source and run each of its runs
# $(1) folder, $(2) wrapper source. A run passes as in sign-off: exit 0, BENCH PASS as the bench's
# last word, and no BENCH FAIL. The folder gets one line a run in runs.txt and the count of failed
# runs in failed.
define r64_bench
	@mkdir -p $(1)
	@printf '%s\n' $(patsubst $(R64_WRAPPER),$(2),$(R64_SLICE_RTL)) tb/models/ICGx1_ASAP7_75t_R.sv \
	  $(R64_BENCH_FILES) > $(1)/files.f
	@echo "r64: building the slice bench in $(1)"
	@$(subst {top},$(R64_BENCH_TOP),$(subst {files},$(1)/files.f,$(subst {folder},$(1)/bench,$(subst {program},slice_bench,\
	  $(SIM_FAST_COMMAND))))) > $(1)/build.log 2>&1 \
	  || { tail -n 30 $(1)/build.log; echo "r64: the bench in $(1) did not build"; exit 1; }
	@: > $(1)/runs.txt; failed=0; seed=$(R64_BENCH_SEED); \
	for run in $(R64_BENCH_RUNS); do \
	  timeout $(R64_BENCH_SECONDS) $(1)/bench/slice_bench +$$run +period_ns=$(R64_BENCH_PERIOD) \
	    $(subst {seed},$$seed,$(SIM_FAST_RUN_OPTIONS)) > $(1)/$$run.log 2>&1; status=$$?; \
	  if [ $$status = 124 ]; then verdict="hung"; \
	  elif [ $$status = 0 ] && [ "$$(grep '^BENCH' $(1)/$$run.log | tail -n 1)" = "BENCH PASS" ] \
	    && ! grep -q 'BENCH FAIL' $(1)/$$run.log; then verdict="pass"; \
	  else verdict="fail: $$(grep -m 1 'BENCH FAIL\|Error\|error' $(1)/$$run.log || tail -n 1 $(1)/$$run.log)"; fi; \
	  [ "$$verdict" = pass ] || failed=$$((failed + 1)); \
	  echo "  $$run: $$verdict" | tee -a $(1)/runs.txt; \
	done; \
	echo $$failed > $(1)/failed
endef

# Run the bench on the unchanged wrapper, where every run must pass
r64-bench-control:
	$(r64_need_design)
	@rm -rf $(R64_MUTANT_DIR)/control
	@echo "r64: locked slice bench on $(R64_WRAPPER)"
	$(call r64_bench,$(R64_MUTANT_DIR)/control,$(R64_WRAPPER))
	@if [ "$$(cat $(R64_MUTANT_DIR)/control/failed)" != 0 ]; then \
	  echo "r64: the unchanged wrapper fails $$(cat $(R64_MUTANT_DIR)/control/failed) runs"; exit 1; fi

# Write one mutant of the wrapper, and fail if the edit did not change its own number of lines
# $(1) mutant name
define r64_mutant
	@rm -rf $(R64_MUTANT_DIR)/$(1)
	@mkdir -p $(R64_MUTANT_DIR)/$(1)
	@sed -e '$(R64_EDIT_$(1))' $(R64_WRAPPER) > $(R64_MUTANT_DIR)/$(1)/ems_sram.sv
	@lines=$$(diff $(R64_WRAPPER) $(R64_MUTANT_DIR)/$(1)/ems_sram.sv | grep -c '^>'); \
	if [ -z '$(R64_LINES_$(1))' ] || [ $$lines != '$(R64_LINES_$(1))' ]; then \
	  echo "r64-mutants: $(1) changed $$lines lines of $(R64_WRAPPER), not '$(R64_LINES_$(1))'"; exit 1; fi
	@echo "r64-mutants: $(1) with"; diff $(R64_WRAPPER) $(R64_MUTANT_DIR)/$(1)/ems_sram.sv | grep '^>'
	$(call r64_bench,$(R64_MUTANT_DIR)/$(1),$(R64_MUTANT_DIR)/$(1)/ems_sram.sv)

endef

# Each mutant must fail at least one run, and a survivor fails the target
r64-mutants: r64-bench-control
	$(foreach mutant,$(R64_MUTANTS),$(call r64_mutant,$(mutant)))
	@survivors=""; \
	for mutant in $(R64_MUTANTS); do \
	  failed=$$(cat $(R64_MUTANT_DIR)/$$mutant/failed); \
	  if [ "$$failed" = 0 ]; then survivors="$$survivors $$mutant"; \
	  else echo "r64-mutants: $$mutant caught by $$failed of $(words $(R64_BENCH_RUNS)) runs"; fi; \
	done; \
	if [ -n "$$survivors" ]; then echo "r64-mutants: survivors:$$survivors"; exit 1; fi
	@echo "r64-mutants: the unchanged wrapper passes every run, and every mutant of the bank select is caught"

# Continuous integration of the derivative
# The steps run one after another, to stay within four threads. The comparison keeps its full
# 8,000,000 cycles, which take about 10 s.
R64_CI_OUT ?= build/ci
ci-r64:
	@$(MAKE) --no-print-directory ci-r64-function
	@$(MAKE) --no-print-directory compare-slice-r64
	@$(MAKE) --no-print-directory r64-mutants
	@echo "ci-r64: every step passed"

ci-r64-function:
	signoff run signoff/ems_slice-r64.toml --only lock,design,bench,coverage,mutants -j 4 --out $(R64_CI_OUT)/slice-r64_function
	signoff run signoff/ems_top-r64.toml --only lock,design,bench,coverage,mutants -j 4 --out $(R64_CI_OUT)/top-r64_function
