# Slice comparison with a reference commit

.PHONY: compare-slice compare-slice-runs compare-slice-four-state compare-slice-broken compare-slice-mutant \
  compare-slice-black

# The reference is release 1.2's commit, whose function the 740 ps grade keeps cycle for cycle. Revision 3
# changes one thing against it: a pixel with the miss bit leaves the slice grey (0x08020080) where the
# reference gives black, and the bench expects that colour wherever the reference's miss bit is set.
COMPARE_REFERENCE ?= 1dec5ff
COMPARE_CYCLES ?= 8000000
COMPARE_SEEDS ?= 1 2 3 4
COMPARE_FOUR_STATE_CYCLES ?= 250000
COMPARE_FOUR_STATE_SEED ?= 5
COMPARE_BROKEN_CYCLES ?= 200000

# More run options of the bench, none for the base
COMPARE_OPTIONS ?=

COMPARE_DIR := build/compare
COMPARE_PREFIX := reference_
COMPARE_SOURCES := $(COMPARE_DIR)/reference/files.f
COMPARE_TOP := ems_slice_compare_tb
COMPARE_BENCH := tb/compare/ems_slice_compare_tb.sv
COMPARE_MODELS := tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv

# The broken copy keeps an SRAM's held word after a write has changed it
# The file is named below rtl/, because each copy keeps the folders of the sources.
COMPARE_BROKEN_FILE ?= ems_sram.sv
COMPARE_BROKEN_EDIT ?= s/write_enable \&\& write_address == held_address/write_enable \&\& write_address != write_address/

# Bench file list: the new slice, the renamed reference, the shared cell models and the bench
# $(1) folder, $(2) sources of the new slice
define compare_files
	@mkdir -p $(1)
	@printf '%s\n' $(2) > $(1)/files.f
	@cat $(COMPARE_SOURCES) >> $(1)/files.f
	@printf '%s\n' $(COMPARE_MODELS) $(COMPARE_BENCH) >> $(1)/files.f
endef

# Build the bench program of one file list
# $(1) folder
define compare_build
	@echo "compare: building the bench in $(1)"
	@$(subst {top},$(COMPARE_TOP),$(subst {files},$(1)/files.f,$(subst {folder},$(1)/bench,$(subst {program},compare_bench,\
	  $(SIM_FAST_COMMAND))))) > $(1)/build.log 2>&1 \
	  || { tail -n 30 $(1)/build.log; echo "compare: the bench in $(1) did not build"; exit 1; }
endef

# Run options of the bench program, with the seed in the shell variable seed
# $(1) cycles, $(2) cycles between progress lines
compare_options = +seed=$$seed +cycles=$(1) +progress=$(2) $(COMPARE_OPTIONS) $(subst {seed},$$seed,$(SIM_FAST_RUN_OPTIONS))

# The three steps run one after another, to stay within four threads.
compare-slice:
	@$(MAKE) --no-print-directory compare-slice-runs
	@$(MAKE) --no-print-directory compare-slice-four-state
	@$(MAKE) --no-print-directory compare-slice-broken
	@$(MAKE) --no-print-directory compare-slice-mutant
	@$(MAKE) --no-print-directory compare-slice-black
	@echo "compare-slice: the slice matches $(COMPARE_REFERENCE) with grey misses in every run, and the broken copy, the mutant and the black copy fail"

# Resolve the reference, and rewrite the record only when the commit changes
$(COMPARE_DIR)/reference.commit: compare-force
	@mkdir -p $(@D)
	@commit=$$(git rev-parse --verify --quiet '$(COMPARE_REFERENCE)^{commit}') \
	  || { echo "compare: $(COMPARE_REFERENCE) names no commit"; exit 1; }; \
	[ "$$(cat $@ 2>/dev/null)" = "$$commit" ] || echo "$$commit" > $@

compare-force:

# Extract the reference slice, with its modules renamed
$(COMPARE_SOURCES): $(COMPARE_DIR)/reference.commit tb/compare/reference_sources.sh
	@sh tb/compare/reference_sources.sh "$$(cat $<)" $(COMPARE_PREFIX) $(@D)

# Run the seeds side by side, one thread each, and add up their counts
compare-slice-runs: $(COMPARE_SOURCES)
	$(call compare_files,$(COMPARE_DIR)/new,$(SLICE_RTL))
	$(call compare_build,$(COMPARE_DIR)/new)
	@rm -f $(COMPARE_DIR)/new/seed_*
	@cycles=$$(( $(COMPARE_CYCLES) / $(words $(COMPARE_SEEDS)) )); start=$$(date +%s); \
	echo "compare: $(words $(COMPARE_SEEDS)) seeds of $$cycles cycles against $(COMPARE_REFERENCE)"; \
	for seed in $(COMPARE_SEEDS); do \
	  { $(COMPARE_DIR)/new/bench/compare_bench $(call compare_options,$$cycles,$$(( cycles / 4 ))) 2>&1; \
	    echo $$? > $(COMPARE_DIR)/new/seed_$$seed.status; } | tee $(COMPARE_DIR)/new/seed_$$seed.log | grep --line-buffered '^\[compare\]\|^COMPARE' & \
	done; wait; \
	status=0; \
	for seed in $(COMPARE_SEEDS); do \
	  if [ "$$(cat $(COMPARE_DIR)/new/seed_$$seed.status)" != 0 ] || ! grep -q '^COMPARE PASS' $(COMPARE_DIR)/new/seed_$$seed.log; then \
	    echo "compare: seed $$seed failed, see $(COMPARE_DIR)/new/seed_$$seed.log"; status=1; fi; \
	done; \
	[ $$status = 0 ] || exit 1; \
	awk '/^COUNTS/ { for (i = 2; i < NF; i += 2) total[$$i] += $$(i + 1) } END { \
	  printf "compare: %d cycles, %d rays, %d fill beats, %d pixels compared, %d with the miss bit\n", \
	    total["cycles"], total["rays"], total["beats"], total["pixels"], total["misses"]; \
	  printf "compare: %d configuration updates, %d core resets\n", total["updates"], total["resets"]; \
	  printf "compare: beat and read of one word %d on one edge, %d a cycle before, %d a cycle after\n", \
	    total["same_edge"], total["before"], total["after"]; \
	  printf "compare: %d reads of a held word, %d rewritten since, %d across a core reset, %d tag changes\n", \
	    total["held"], total["rewritten_held"], total["reset_held"], total["tag_changes"] }' \
	  $(foreach seed,$(COMPARE_SEEDS),$(COMPARE_DIR)/new/seed_$(seed).log); \
	echo "compare: every seed passed, in $$(( $$(date +%s) - start )) s"

# Run one seed in four states, so that an unknown value at a port is a mismatch
compare-slice-four-state: $(COMPARE_SOURCES)
	$(call compare_files,$(COMPARE_DIR)/four_state,$(SLICE_RTL))
	@echo "compare: $(COMPARE_FOUR_STATE_CYCLES) cycles in four states, seed $(COMPARE_FOUR_STATE_SEED)"
	@seed=$(COMPARE_FOUR_STATE_SEED); \
	$(subst {seed},$$seed,$(subst {top},$(COMPARE_TOP),$(subst {files},$(COMPARE_DIR)/four_state/files.f,\
	  $(SIM_FOUR_STATE_COMMAND)))) +seed=$$seed +cycles=$(COMPARE_FOUR_STATE_CYCLES) \
	  +progress=$(COMPARE_FOUR_STATE_CYCLES) $(COMPARE_OPTIONS) > $(COMPARE_DIR)/four_state/run.log 2>&1; status=$$?; \
	grep '^COMPARE' $(COMPARE_DIR)/four_state/run.log; \
	if [ $$status != 0 ] || ! grep -q '^COMPARE PASS' $(COMPARE_DIR)/four_state/run.log; then \
	  tail -n 20 $(COMPARE_DIR)/four_state/run.log; echo "compare: the four-state run failed"; exit 1; fi

# Break a copy of the new slice, which the comparison must catch
compare-slice-broken: $(COMPARE_SOURCES)
	@rm -rf $(COMPARE_DIR)/broken
	@mkdir -p $(COMPARE_DIR)/broken
	@cp --parents $(SLICE_RTL) $(COMPARE_DIR)/broken/
	@sed -i '$(COMPARE_BROKEN_EDIT)' $(COMPARE_DIR)/broken/rtl/$(COMPARE_BROKEN_FILE)
	@if [ $$(diff rtl/$(COMPARE_BROKEN_FILE) $(COMPARE_DIR)/broken/rtl/$(COMPARE_BROKEN_FILE) | grep -c '^>') -ne 1 ]; then \
	  echo "compare: the edit of the broken copy did not apply to one line"; exit 1; fi
	@echo "compare: broken copy with"; diff rtl/$(COMPARE_BROKEN_FILE) $(COMPARE_DIR)/broken/rtl/$(COMPARE_BROKEN_FILE) | grep '^>'
	$(call compare_files,$(COMPARE_DIR)/broken,$(addprefix $(COMPARE_DIR)/broken/,$(SLICE_RTL)))
	$(call compare_build,$(COMPARE_DIR)/broken)
	@seed=1; $(COMPARE_DIR)/broken/bench/compare_bench \
	  $(call compare_options,$(COMPARE_BROKEN_CYCLES),$(COMPARE_BROKEN_CYCLES)) > $(COMPARE_DIR)/broken/run.log 2>&1; \
	status=$$?; \
	if [ $$status = 0 ] || ! grep -q '^COMPARE FAIL seed 1: mismatch' $(COMPARE_DIR)/broken/run.log; then \
	  tail -n 20 $(COMPARE_DIR)/broken/run.log; echo "compare: the broken copy was not caught"; exit 1; fi
	@grep '^COMPARE FAIL' $(COMPARE_DIR)/broken/run.log
	@echo "compare: the broken copy fails, as it must"

# Sign-off's mutant 6 of release 1.2, which the benches miss: the SRAM wrapper of bank p1_b2 alone
# drops its held word on a cycle without a write, and keeps it through a write of that word
COMPARE_MUTANT_DIR := $(COMPARE_DIR)/mutant
COMPARE_MUTANT_SOURCE ?= rtl/ems_sram.sv
COMPARE_MUTANT_EDIT := s/end else if (write_enable \&\& write_address == held_address)/end else if (!write_enable \&\& write_address == held_address)/
compare-slice-mutant: $(COMPARE_SOURCES)
	@rm -rf $(COMPARE_MUTANT_DIR)
	@mkdir -p $(COMPARE_MUTANT_DIR)
	@cp --parents $(SLICE_RTL) $(COMPARE_MUTANT_DIR)/
	@sed -e 's/^module ems_sram (/module ems_sram_mutant (/' -e '$(COMPARE_MUTANT_EDIT)' $(COMPARE_MUTANT_SOURCE) \
	  > $(COMPARE_MUTANT_DIR)/rtl/ems_sram_mutant.sv
	@sed -i 's/^  ems_sram u_bank_p1_b2 (/  ems_sram_mutant u_bank_p1_b2 (/' $(COMPARE_MUTANT_DIR)/rtl/ems_line_buffer.sv
	@if [ $$(diff $(COMPARE_MUTANT_SOURCE) $(COMPARE_MUTANT_DIR)/rtl/ems_sram_mutant.sv | grep -c '^>') -ne 2 ] || \
	  [ $$(diff rtl/ems_line_buffer.sv $(COMPARE_MUTANT_DIR)/rtl/ems_line_buffer.sv | grep -c '^>') -ne 1 ]; then \
	  echo "compare: the mutant did not apply"; exit 1; fi
	@echo "compare: mutant in bank p1_b2 with"; diff $(COMPARE_MUTANT_SOURCE) $(COMPARE_MUTANT_DIR)/rtl/ems_sram_mutant.sv | grep '^>' | tail -n 1
	$(call compare_files,$(COMPARE_MUTANT_DIR),$(COMPARE_MUTANT_DIR)/rtl/ems_sram_mutant.sv \
	  $(addprefix $(COMPARE_MUTANT_DIR)/,$(SLICE_RTL)))
	$(call compare_build,$(COMPARE_MUTANT_DIR))
	@seed=1; $(COMPARE_MUTANT_DIR)/bench/compare_bench \
	  $(call compare_options,$(COMPARE_BROKEN_CYCLES),$(COMPARE_BROKEN_CYCLES)) > $(COMPARE_MUTANT_DIR)/run.log 2>&1; \
	status=$$?; \
	if [ $$status = 0 ] || ! grep -q '^COMPARE FAIL seed 1: mismatch' $(COMPARE_MUTANT_DIR)/run.log; then \
	  tail -n 20 $(COMPARE_MUTANT_DIR)/run.log; echo "compare: the mutant was not caught"; exit 1; fi
	@grep '^COMPARE FAIL' $(COMPARE_MUTANT_DIR)/run.log
	@echo "compare: the mutant fails, as it must"


# A copy whose ring misses leave the slice black, as in revision 2, which the bench's grey must catch
COMPARE_BLACK_DIR := $(COMPARE_DIR)/black
COMPARE_BLACK_EDIT := s/out_data\[29:0\]  <= colour_miss ? MISS_COLOUR : colour_value;/out_data[29:0]  <= colour_value \& {30{!colour_miss}};/
compare-slice-black: $(COMPARE_SOURCES)
	@rm -rf $(COMPARE_BLACK_DIR)
	@mkdir -p $(COMPARE_BLACK_DIR)
	@cp --parents $(SLICE_RTL) $(COMPARE_BLACK_DIR)/
	@sed -i '$(COMPARE_BLACK_EDIT)' $(COMPARE_BLACK_DIR)/rtl/ems_filter.sv
	@if [ $$(diff rtl/ems_filter.sv $(COMPARE_BLACK_DIR)/rtl/ems_filter.sv | grep -c '^>') -ne 1 ]; then \
	  echo "compare: the edit of the black copy did not apply to one line"; exit 1; fi
	@echo "compare: black copy with"; diff rtl/ems_filter.sv $(COMPARE_BLACK_DIR)/rtl/ems_filter.sv | grep '^>'
	$(call compare_files,$(COMPARE_BLACK_DIR),$(addprefix $(COMPARE_BLACK_DIR)/,$(SLICE_RTL)))
	$(call compare_build,$(COMPARE_BLACK_DIR))
	@seed=1; $(COMPARE_BLACK_DIR)/bench/compare_bench \
	  $(call compare_options,$(COMPARE_BROKEN_CYCLES),$(COMPARE_BROKEN_CYCLES)) > $(COMPARE_BLACK_DIR)/run.log 2>&1; \
	status=$$?; \
	if [ $$status = 0 ] || ! grep -q '^COMPARE FAIL seed 1: mismatch in cycle [0-9]* on pix_data: new [0-9a-f]* (miss 1' \
	    $(COMPARE_BLACK_DIR)/run.log; then \
	  tail -n 20 $(COMPARE_BLACK_DIR)/run.log; echo "compare: the black copy was not caught at a miss pixel"; exit 1; fi
	@grep '^COMPARE FAIL' $(COMPARE_BLACK_DIR)/run.log
	@echo "compare: the black copy fails, as it must"
