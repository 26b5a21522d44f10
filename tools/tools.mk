# Tool commands

ifndef TOOLS_MK
TOOLS_MK := 1

TOOL_THREADS := 8
SYNTH := gatesyn
PNR := laypnr -threads $(TOOL_THREADS)
LAYOUT_STEPS := tools/layout.tcl
SIM := poppy
SIM_RTL_COMMAND := $(SIM) sim --seed 1 --top {top} -f {files}
SIM_GATE_COMMAND := $(SIM) sim --seed 1 -nospecify --top {top} -f {files}

# Long runs: build a program once in {folder}, then run {folder}/{program} with the run options.
# Registers and memories that no reset sets start from values drawn from {seed}.
SIM_FAST_COMMAND := $(SIM) verilate --binary --timing -O3 --timescale 1ns/1ps --x-assign unique --x-initial unique \
  -Wno-fatal --build-jobs 4 --top-module {top} -f {files} --Mdir {folder} -o {program}
SIM_FAST_RUN_OPTIONS := +verilator+rand+reset+2 +verilator+seed+{seed}

# A four-state run on at most two simulation threads
SIM_FOUR_STATE_COMMAND := $(SIM) sim --threads 2 --build-threads 2 --timescale 1ns/1ps --seed {seed} --top {top} -f {files}

EQ := eqcheck
PYTHON ?= python3

KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
comma := ,
space := $(subst ,, )

# The slow-corner libraries of a folder, the SRAM last
SRAM ?= fakeregfile_128x64
liberty_files = $(sort $(wildcard $(1)/asap7sc7p5t_*.lib)) $(1)/$(SRAM).lib

# Synthesis of the slice at high effort, with registers that are equal or constant from reset on
# joined or dropped, which takes 7% off its cell area for release 3.0 (run N1). The top keeps
# every register and the default effort.
SYNTH_WORDS_ems_slice := -effort high -registers free
SYNTH_WORDS_ems_top :=

# Synthesize one level
# $(1) top, $(2) constraints, $(3) run folder, $(4) liberty folder, $(5) script words and sources
define synthesize
	@mkdir -p $(3)
	@echo "synthesis: $(1) into $(3)"
	@$(SYNTH) tools/synth.tcl -top $(1) -sdc $(2) -out $(3) -libs $(4) -lefs $(KIT_LEF_DIR) \
	  -threads $(TOOL_THREADS) -sram $(SRAM) $(SYNTH_WORDS_$(1)) $(5) > $(3)/synth.log 2>&1 \
	  || { tail -n 30 $(3)/synth.log; echo "synthesis: $(1) failed, see $(3)/synth.log"; exit 1; }
	@grep -h "^synthesis:\|FLOW-040" $(3)/synth.log
endef

# Prove a netlist equal to the RTL, with scan held off and the scan outputs removed
# $(1) top, $(2) netlist, $(3) stages of its synthesis, $(4) run folder, $(5) liberty folder,
# $(6) reference words and sources
define prove_equal
	@rm -rf $(4)
	@mkdir -p $(4)/in
	@echo "equivalence: $(2) against the RTL of $(1) in $(4)"
	@$(SYNTH) ref --top $(1) $(foreach lib,$(call liberty_files,$(5)),--lib $(lib)) \
	  --remove-port scan_out --findings $(4)/in/ref.found -o $(4)/in/ref.v $(6) > $(4)/ref.log 2>&1 \
	  || { tail -n 30 $(4)/ref.log; echo "equivalence: no reference, see $(4)/ref.log"; exit 1; }
	@$(PYTHON) tools/eqcheck/remove_ports.py $(2) $(4)/in/net.v $(1) scan_out
	@cp -r $(3) $(4)/in/stages
	@sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach lib,$(call liberty_files,$(5)),'$(realpath $(lib))'))|" \
	  -e "s|@THREADS@|$(TOOL_THREADS)|" tools/eqcheck/$(1).yaml > $(4)/job.yaml
	@cd "$$(realpath $(4))" && { $(EQ) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h "Verdict" eqcheck.out || tail -n 20 eqcheck.out; \
	  echo "equivalence: $(1) exit $$status, see $(4)/eqcheck.log"; exit $$status; }
endef

endif
