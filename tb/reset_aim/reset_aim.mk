# Aim of the core reset in the counter read of run resets_740

include tools/tools.mk

.PHONY: check-reset-aim

RESET_AIM_DIR ?= build/reset_aim
RESET_AIM_RUN ?= resets_740
RESET_AIM_PERIOD ?= 0.740
RESET_AIM_FILES := .files[], .bench.files[], (.macros[] | .model // [] | .[])
RESET_AIM_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv tb/reset_aim/ems_reset_aim.sv

# The broken copy resets the counter hold register with the core, as before the fix of DR3
RESET_AIM_BROKEN_FILE := ems_counter_bank.sv
RESET_AIM_BROKEN_EDIT := -e 's/always_ff @(posedge hold_clk) begin/always_ff @(posedge hold_clk or negedge reset_n) begin/' \
  -e 's/counter_hold <= selected;/counter_hold <= selected \& {32{reset_n}};/'

# Run the top bench on one file list into one log
# $(1) folder
define reset_aim_run
	@$(subst {seed},1,$(subst {top},ems_top_tb,$(subst {files},$(1)/files.f,$(SIM_FOUR_STATE_COMMAND)))) \
	  +test=$(RESET_AIM_RUN) +period_ns=$(RESET_AIM_PERIOD) > $(1)/run.log 2>&1; echo $$? > $(1)/run.status
	@grep -h '^AIM\|^BENCH' $(1)/run.log || { tail -n 20 $(1)/run.log; echo "reset-aim: no result in $(1)/run.log"; exit 1; }
endef

check-reset-aim:
	$(if $(SIM_FOUR_STATE_COMMAND),,$(error SIM_FOUR_STATE_COMMAND is not set: the tool settings must give the simulator's command))
	@rm -rf $(RESET_AIM_DIR)
	@mkdir -p $(RESET_AIM_DIR)/good $(RESET_AIM_DIR)/broken/rtl
	@start=$$(date +%s); echo "$$start" > $(RESET_AIM_DIR)/start

# Run the case on the RTL, which must pass with the reset between sample and capture
	@echo "reset-aim: $(RESET_AIM_RUN) at $(RESET_AIM_PERIOD) ns on the RTL"
	@{ jq -r '$(RESET_AIM_FILES)' design.json; printf '%s\n' $(RESET_AIM_MODELS); } > $(RESET_AIM_DIR)/good/files.f
	$(call reset_aim_run,$(RESET_AIM_DIR)/good)
	@if [ "$$(cat $(RESET_AIM_DIR)/good/run.status)" != 0 ] || [ "$$(tail -n 1 $(RESET_AIM_DIR)/good/run.log)" != "BENCH PASS" ]; then \
	  echo "reset-aim: the RTL fails $(RESET_AIM_RUN), see $(RESET_AIM_DIR)/good/run.log"; exit 1; fi
	@grep -q '^AIM INSIDE' $(RESET_AIM_DIR)/good/run.log \
	  || { echo "reset-aim: the core reset misses the window between sample and capture"; exit 1; }

# Break a copy of the RTL, which the case must catch at the aimed read
	@jq -r '.files[]' design.json | xargs -I{} cp {} $(RESET_AIM_DIR)/broken/rtl/
	@sed -i $(RESET_AIM_BROKEN_EDIT) $(RESET_AIM_DIR)/broken/rtl/$(RESET_AIM_BROKEN_FILE)
	@if [ $$(diff rtl/$(RESET_AIM_BROKEN_FILE) $(RESET_AIM_DIR)/broken/rtl/$(RESET_AIM_BROKEN_FILE) | grep -c '^>') -ne 2 ]; then \
	  echo "reset-aim: the edit of the broken copy did not apply to two lines"; exit 1; fi
	@echo "reset-aim: $(RESET_AIM_RUN) at $(RESET_AIM_PERIOD) ns on a copy whose hold register the core reset clears"
	@{ jq -r '$(RESET_AIM_FILES)' design.json | sed 's|^rtl/|$(RESET_AIM_DIR)/broken/rtl/|'; \
	  printf '%s\n' $(RESET_AIM_MODELS); } > $(RESET_AIM_DIR)/broken/files.f
	$(call reset_aim_run,$(RESET_AIM_DIR)/broken)
	@if [ "$$(cat $(RESET_AIM_DIR)/broken/run.status)" = 0 ] \
	  || ! grep -q '^BENCH FAIL $(RESET_AIM_RUN): PIXELS_0 read' $(RESET_AIM_DIR)/broken/run.log \
	  || ! grep -q '^AIM INSIDE' $(RESET_AIM_DIR)/broken/run.log; then \
	  echo "reset-aim: the broken copy was not caught at the aimed read, see $(RESET_AIM_DIR)/broken/run.log"; exit 1; fi

	@echo "reset-aim: the RTL passes with the reset inside the window and the broken copy fails, in $$(( $$(date +%s) - $$(cat $(RESET_AIM_DIR)/start) )) s"
