# Hand-off views

HANDOFF_DIR ?= build/handoff
HANDOFF_TOP := $(HANDOFF_DIR)/ems_top
HANDOFF_SLICE := $(HANDOFF_DIR)/ems_slice
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
corner_of = $(patsubst $(1):%,%,$(filter $(1):%,ss:slow tt:typical ff:fast))

define copy_view
	@mkdir -p $(@D)
	@echo "handoff: $@ from $<"
	@cp $< $@
endef

# Top files
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/ems_top,.gds .v .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner)_latency.txt _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc) .sdc .modes.txt)

# Slice files
HANDOFF_SLICE_FILES := $(addprefix $(HANDOFF_SLICE)/ems_slice,.gds .v .lvs.v .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner)_latency.txt _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc) .sdc .modes.txt)

.PHONY: handoff
handoff: $(HANDOFF_TOP_FILES) $(HANDOFF_SLICE_FILES)
	@echo "handoff: $(words $^) files in $(HANDOFF_DIR)"

# Copy the layouts, netlists, parasitics and constraints as they are
$(HANDOFF_TOP)/ems_top.gds $(HANDOFF_TOP)/ems_top.v: $(HANDOFF_TOP)/%: $(TOP_FINAL)/%
	$(copy_view)
$(HANDOFF_TOP)/ems_top_%.spef: $(TOP_FINAL)/ems_top_%.spef
	$(copy_view)
$(HANDOFF_SLICE)/ems_slice.gds $(HANDOFF_SLICE)/ems_slice.v $(HANDOFF_SLICE)/ems_slice.lvs.v: $(HANDOFF_SLICE)/%: $(SLICE_FINAL)/%
	$(copy_view)
$(HANDOFF_SLICE)/ems_slice.lef: $(SLICE_VIEWS_DIR)/ems_slice.lef
	$(copy_view)
$(HANDOFF_SLICE)/ems_slice_%.lib: $(SLICE_VIEWS_DIR)/ems_slice_%.lib
	$(copy_view)
$(HANDOFF_SLICE)/ems_slice_%.spef: $(SLICE_VIEWS_DIR)/ems_slice_%.spef
	$(copy_view)
$(HANDOFF_TOP)/%.sdc: constraints/%.sdc
	$(copy_view)
$(HANDOFF_SLICE)/%.sdc: constraints/%.sdc
	$(copy_view)

# List the constraint files of each mode
# Each mode's file sources the shared file beside it, and both take the port
# delays' reference from the sign-off tool's SDC procedures.
$(HANDOFF_TOP)/ems_top.modes.txt $(HANDOFF_SLICE)/ems_slice.modes.txt: $(FLOW_DIR)/handoff.mk
	@mkdir -p $(@D)
	@echo "handoff: $@"
	@{ echo "# Constraint files of each mode, written by flow/handoff.mk"; \
	  $(foreach mode,$(HANDOFF_MODES),echo "$(mode) $(basename $(basename $(@F))).$(mode).sdc $(basename $(basename $(@F))).sdc";) } > $@

# Give the top's typical session the slice's typical view
$(TOP_VIEWS)/ems_slice_typical.lib: $(SLICE_VIEWS_DIR)/ems_slice_tt.lib
	$(copy_view)

# Write each corner's top view in a session of its own, the LEF with the slow one
TOP_FINAL_SESSION = $(TOP_SETTINGS) $(TOP_FINAL)/ems_top.def $(TOP_SDC_FILES) $(SLICE_VIEWS) \
  $(TOP_VIEWS)/ems_slice_typical.lib
TOP_VIEW_DEPS = $(FLOW_DIR)/ems_top/views.tcl $(TOP_FINAL_SESSION)
TOP_HANDOFF_ENV = FINAL_DIR=$(abspath $(TOP_FINAL)) VIEWS_DIR=$(abspath $(HANDOFF_TOP)) SDC=$(abspath $(TOP_SDC)) \
  $(TOP_VIEW_ENV)
$(HANDOFF_TOP)/ems_top.lef $(HANDOFF_TOP)/ems_top_ss.lib &: $(TOP_VIEW_DEPS) $(TOP_FINAL)/ems_top_ss.spef
	$(call run_layout,$<,$(TOP_RUN),9_views_ss,$(TOP_HANDOFF_ENV) CORNER=slow WRITE_LEF=1)
$(HANDOFF_TOP)/ems_top_tt.lib: $(TOP_VIEW_DEPS) $(TOP_FINAL)/ems_top_tt.spef
	$(call run_layout,$<,$(TOP_RUN),9_views_tt,$(TOP_HANDOFF_ENV) CORNER=typical WRITE_LEF=0)
$(HANDOFF_TOP)/ems_top_ff.lib: $(TOP_VIEW_DEPS) $(TOP_FINAL)/ems_top_ff.spef
	$(call run_layout,$<,$(TOP_RUN),9_views_ff,$(TOP_HANDOFF_ENV) CORNER=fast WRITE_LEF=0)

# Write the clock latency that each corner's port budgets refer to
LATENCY_SCRIPT := $(FLOW_DIR)/common/clock_latency.tcl
$(HANDOFF_TOP)/ems_top_%_latency.txt: $(LATENCY_SCRIPT) $(TOP_FINAL_SESSION) $(TOP_FINAL)/ems_top_%.spef
	@mkdir -p $(@D)
	$(call run_layout,$<,$(TOP_RUN),9_latency_$*,LEVEL=ems_top FINAL_DIR=$(abspath $(TOP_FINAL)) \
	  SPEF=$(abspath $(TOP_FINAL)/ems_top_$*.spef) SDC=$(abspath $(TOP_SDC)) CORNER=$(call corner_of,$*) \
	  NOTE=$(abspath $@) $(TOP_VIEW_ENV))
$(HANDOFF_SLICE)/ems_slice_%_latency.txt: $(LATENCY_SCRIPT) $(SLICE_SETTINGS) $(SLICE_FINAL)/ems_slice.odb \
    $(SLICE_VIEWS_DIR)/ems_slice_%.spef $(SLICE_SDC_FILES)
	@mkdir -p $(@D)
	$(call run_layout,$<,$(SLICE_RUN),9_latency_$*,LEVEL=ems_slice FINAL_DIR=$(abspath $(SLICE_FINAL)) \
	  SPEF=$(abspath $(SLICE_VIEWS_DIR)/ems_slice_$*.spef) SDC=$(abspath $(SLICE_SDC)) CORNER=$(call corner_of,$*) \
	  NOTE=$(abspath $@))
