# Core reset aim and quiet time in run resets_740

include tools/tools.mk

.PHONY: check-reset-aim

RESET_AIM_DIR ?= build/reset_aim
RESET_AIM_RUN ?= resets_740
RESET_AIM_PERIOD ?= 0.740
RESET_AIM_FILES := .files[], .bench.files[], (.macros[] | .model // [] | .[])
RESET_AIM_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv tb/cells/TIEHIx1_ASAP7_75t_R.sv tb/cells/TIELOx1_ASAP7_75t_R.sv \
  tb/reset_aim/ems_reset_aim.sv

# The broken copy resets the counter hold register with the core, as before the fix of DR3
RESET_AIM_BROKEN_FILE := ems_counter_bank.sv
RESET_AIM_BROKEN_EDIT := -e 's/always_ff @(posedge hold_clk) begin/always_ff @(posedge hold_clk or negedge reset_n) begin/' \
  -e 's/counter_hold <= selected;/counter_hold <= selected \& {32{reset_n}};/'

# The quiet copy forces bit 5 of the quiet count's decrement to 0, so both handshakes open 16
# cycles after a core reset instead of 48
RESET_AIM_QUIET_FILE := ems_config_core.sv
RESET_AIM_QUIET_EDIT := -e "s/quiet_count <= quiet_count - 6'd1;/quiet_count <= (quiet_count - 6'd1) \& 6'b011111;/"

# Copy the RTL into one folder with a file list for it
# $(1) folder
define reset_aim_copy
	@mkdir -p $(1)/rtl
	@jq -r '.files[]' design.json | xargs -I{} cp --parents {} $(1)/
	@{ jq -r '$(RESET_AIM_FILES)' design.json | sed 's|^rtl/|$(1)/rtl/|'; \
	  printf '%s\n' $(RESET_AIM_MODELS); } > $(1)/files.f
endef

# Run the top bench on one file list into one log
# $(1) folder
define reset_aim_run
	@$(subst {seed},1,$(subst {top},ems_top_tb,$(subst {files},$(1)/files.f,$(SIM_FOUR_STATE_COMMAND)))) \
	  +test=$(RESET_AIM_RUN) +period_ns=$(RESET_AIM_PERIOD) > $(1)/run.log 2>&1; echo $$? > $(1)/run.status
	@grep -h '^AIM\|^QUIET\|^BENCH' $(1)/run.log || { tail -n 20 $(1)/run.log; echo "reset-aim: no result in $(1)/run.log"; exit 1; }
endef

check-reset-aim:
	$(if $(SIM_FOUR_STATE_COMMAND),,$(error SIM_FOUR_STATE_COMMAND is not set: the tool settings must give the simulator's command))
	@rm -rf $(RESET_AIM_DIR)
	@mkdir -p $(RESET_AIM_DIR)/good
	@start=$$(date +%s); echo "$$start" > $(RESET_AIM_DIR)/start

# Run the case on the RTL, which must pass with the reset between sample and capture
	@echo "reset-aim: $(RESET_AIM_RUN) at $(RESET_AIM_PERIOD) ns on the RTL"
	@{ jq -r '$(RESET_AIM_FILES)' design.json; printf '%s\n' $(RESET_AIM_MODELS); } > $(RESET_AIM_DIR)/good/files.f
	$(call reset_aim_run,$(RESET_AIM_DIR)/good)
	@if [ "$$(cat $(RESET_AIM_DIR)/good/run.status)" != 0 ] || ! grep -qx 'BENCH PASS' $(RESET_AIM_DIR)/good/run.log \
	  || grep -q '^QUIET FAIL' $(RESET_AIM_DIR)/good/run.log; then \
	  echo "reset-aim: the RTL fails $(RESET_AIM_RUN), see $(RESET_AIM_DIR)/good/run.log"; exit 1; fi
	@grep -q '^AIM INSIDE' $(RESET_AIM_DIR)/good/run.log \
	  || { echo "reset-aim: the core reset misses the window between sample and capture"; exit 1; }
	@if [ $$(grep -c '^QUIET core reset released .* first acknowledge after' $(RESET_AIM_DIR)/good/run.log) -lt 2 ]; then \
	  echo "reset-aim: no acknowledge after the core reset of the case, so its quiet time went unmeasured"; exit 1; fi

# Break a copy of the RTL, which the case must catch at the aimed read
	$(call reset_aim_copy,$(RESET_AIM_DIR)/broken)
	@sed -i $(RESET_AIM_BROKEN_EDIT) $(RESET_AIM_DIR)/broken/rtl/$(RESET_AIM_BROKEN_FILE)
	@if [ $$(diff rtl/$(RESET_AIM_BROKEN_FILE) $(RESET_AIM_DIR)/broken/rtl/$(RESET_AIM_BROKEN_FILE) | grep -c '^>') -ne 2 ]; then \
	  echo "reset-aim: the edit of the broken copy did not apply to two lines"; exit 1; fi
	@echo "reset-aim: $(RESET_AIM_RUN) at $(RESET_AIM_PERIOD) ns on a copy whose hold register the core reset clears"
	$(call reset_aim_run,$(RESET_AIM_DIR)/broken)
	@if [ "$$(cat $(RESET_AIM_DIR)/broken/run.status)" = 0 ] \
	  || ! grep -q '^BENCH FAIL $(RESET_AIM_RUN): PIXELS_0 read' $(RESET_AIM_DIR)/broken/run.log \
	  || ! grep -q '^AIM INSIDE' $(RESET_AIM_DIR)/broken/run.log; then \
	  echo "reset-aim: the broken copy was not caught at the aimed read, see $(RESET_AIM_DIR)/broken/run.log"; exit 1; fi

# Shorten the quiet time in a copy of the RTL, which the probe must catch after the core reset
	$(call reset_aim_copy,$(RESET_AIM_DIR)/quiet)
	@sed -i $(RESET_AIM_QUIET_EDIT) $(RESET_AIM_DIR)/quiet/rtl/$(RESET_AIM_QUIET_FILE)
	@if [ $$(diff rtl/$(RESET_AIM_QUIET_FILE) $(RESET_AIM_DIR)/quiet/rtl/$(RESET_AIM_QUIET_FILE) | grep -c '^[<>]') -ne 2 ]; then \
	  echo "reset-aim: the edit of the quiet copy did not apply to exactly one line"; exit 1; fi
	@echo "reset-aim: $(RESET_AIM_RUN) at $(RESET_AIM_PERIOD) ns on a copy whose handshakes open 16 cycles after a core reset"
	$(call reset_aim_run,$(RESET_AIM_DIR)/quiet)
	@if [ "$$(cat $(RESET_AIM_DIR)/quiet/run.status)" = 0 ] || ! grep -q '^QUIET FAIL' $(RESET_AIM_DIR)/quiet/run.log; then \
	  echo "reset-aim: the quiet copy was not caught inside the quiet time, see $(RESET_AIM_DIR)/quiet/run.log"; exit 1; fi

	@echo "reset-aim: the RTL passes with the reset inside the window and a full quiet time, and both copies fail, in $$(( $$(date +%s) - $$(cat $(RESET_AIM_DIR)/start) )) s"
