# SRAM read-clock estimate of the slice workload

.PHONY: estimate-sram-reads
ESTIMATE_DIR := build/estimate
ESTIMATE_FILES := .files[], .bench.files[], (.macros[] | .model // [] | .[])

estimate-sram-reads:
	$(if $(SIM_RTL_COMMAND),,$(error SIM_RTL_COMMAND is not set: the tool settings must give the simulator's command))
	@mkdir -p $(ESTIMATE_DIR)
	@{ jq -r '$(ESTIMATE_FILES)' designs/ems_slice.json; echo tb/models/ICGx1_ASAP7_75t_R.sv; \
	  echo tb/power/sram_reads.sv; } > $(ESTIMATE_DIR)/files.f
	@echo "estimate: slice workload with the SRAM access counts"
	@$(subst {files},$(ESTIMATE_DIR)/files.f,$(subst {top},ems_slice_tb,$(SIM_RTL_COMMAND))) \
	  +test=workload +period_ns=0.740 > $(ESTIMATE_DIR)/workload.log 2>&1 \
	  || { tail -n 20 $(ESTIMATE_DIR)/workload.log; exit 1; }
	$(PYTHON) scripts/sram_read_estimate.py --log $(ESTIMATE_DIR)/workload.log \
	  --info tests/cases/slice/workload.info.hex --liberty $(KIT_LIB_DIR)/$(SRAM).lib
