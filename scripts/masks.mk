# Layer-by-layer GDS comparisons

.PHONY: check-slice-in-top check-slice-in-top-copy check-gds-cells mask-changes

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR ?= flow
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
SLICE_FINAL ?= build/ems_slice/final
TOP_FINAL ?= build/ems_top/final
GDS_JOBS ?= 4
COMPARE_GDS = $(KLAYOUT_PYTHON) scripts/compare_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --jobs $(GDS_JOBS)

# Compare the slice cell in the delivered top with the delivered slice
# The names keep clear of SLICE_GDS, which the top's GDS rule merges.
DELIVERED_TOP_GDS ?= $(TOP_FINAL)/ems_top.gds
DELIVERED_SLICE_GDS ?= $(SLICE_FINAL)/ems_slice.gds
SLICE_PLACEMENTS ?= 4
check-slice-in-top: check-slice-in-top-copy
	$(COMPARE_GDS) slice-in-top --top $(DELIVERED_TOP_GDS) --slice $(DELIVERED_SLICE_GDS) \
	  --placements $(SLICE_PLACEMENTS)

# Merge a copy of the top with another slice, as the top's GDS rule does, and require it to fail
# For a changed top, COPY_SLICE_GDS is the slice of the release that the change was made from.
# CHANGED_SLICE_GDS is the delivered slice with one shape more, for a release whose slice is the
# same as the one before.
CHANGED_SLICE_GDS ?= build/checks/slice_in_top/ems_slice_changed.gds
$(CHANGED_SLICE_GDS): $(DELIVERED_SLICE_GDS) scripts/gds_with_changed_shape.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/gds_with_changed_shape.py --gds $< --out $@
COPY_TOP_DEF ?= $(DELIVERED_TOP_GDS:.gds=.def)
TOP_VIEWS ?= build/flow/ems_top/views
COPY_SLICE_LEF ?= $(TOP_VIEWS)/ems_slice.lef
COPY_SLICE_GDS ?=
SLICE_IN_TOP_DIR ?= build/checks/slice_in_top
COPY_TOP_GDS = $(SLICE_IN_TOP_DIR)/ems_top_other_slice.gds
check-slice-in-top-copy: $(filter $(CHANGED_SLICE_GDS),$(COPY_SLICE_GDS))
	$(if $(CELL_GDS),,$(error the cells' GDS and LEF come from flow/flow.mk, which must be included first))
	@test -n "$(COPY_SLICE_GDS)" -a "$(abspath $(COPY_SLICE_GDS))" != "$(abspath $(DELIVERED_SLICE_GDS))" \
	  || { echo "slice in top: COPY_SLICE_GDS must name a slice GDS other than $(DELIVERED_SLICE_GDS)"; exit 1; }
	@mkdir -p $(SLICE_IN_TOP_DIR)
	@echo "slice in top: merge a copy of the top from $(COPY_TOP_DEF) with $(COPY_SLICE_GDS)"
	@$(KLAYOUT_PYTHON) $(FLOW_DIR)/common/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(COPY_TOP_DEF) \
	  $(foreach lef,$(CELL_LEFS) $(SRAM_LEF) $(COPY_SLICE_LEF),--lef $(abspath $(lef))) \
	  $(foreach gds,$(CELL_GDS) $(COPY_SLICE_GDS),--gds $(abspath $(gds))) \
	  --allow-empty 'fake.*' --out $(COPY_TOP_GDS) > $(SLICE_IN_TOP_DIR)/merge.log 2>&1 \
	  || { tail -n 20 $(SLICE_IN_TOP_DIR)/merge.log; exit 1; }
	@grep "^gds: wrote" $(SLICE_IN_TOP_DIR)/merge.log
	@if $(COMPARE_GDS) slice-in-top --top $(COPY_TOP_GDS) --slice $(DELIVERED_SLICE_GDS) \
	  > $(SLICE_IN_TOP_DIR)/copy.log 2>&1; then \
	  echo "slice in top: the copy merged with $(COPY_SLICE_GDS) passed"; exit 1; fi
	@grep "^  FAIL  .* differs$$" $(SLICE_IN_TOP_DIR)/copy.log \
	  || { tail -n 20 $(SLICE_IN_TOP_DIR)/copy.log; echo "slice in top: the copy failed on no layer"; exit 1; }
	@echo "slice in top: the copy merged with $(COPY_SLICE_GDS) fails, as it must (log $(SLICE_IN_TOP_DIR)/copy.log)"

# Compare every library cell in the delivered GDS with the kit's own layout
# A copy of the top is then merged with --add-to-existing, which adds the slice's library cells
# and vias to those already read, and the check must fail on that copy.
GDS_CELLS_DIR ?= build/checks/gds_cells
CHECK_GDS_CELLS = $(KLAYOUT_PYTHON) scripts/check_gds_cells.py $(foreach gds,$(CELL_GDS),--kit $(gds))
ADDED_TOP_GDS = $(GDS_CELLS_DIR)/ems_top_added_cells.gds
check-gds-cells:
	$(if $(CELL_GDS),,$(error the cells' GDS and LEF come from flow/flow.mk, which must be included first))
	$(CHECK_GDS_CELLS) --gds $(DELIVERED_TOP_GDS)
	$(CHECK_GDS_CELLS) --gds $(DELIVERED_SLICE_GDS)
	@mkdir -p $(GDS_CELLS_DIR)
	@echo "gds cells: merge a copy of the top from $(COPY_TOP_DEF) that adds the slice's cells to those already read"
	@$(KLAYOUT_PYTHON) $(FLOW_DIR)/common/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(COPY_TOP_DEF) \
	  $(foreach lef,$(CELL_LEFS) $(SRAM_LEF) $(COPY_SLICE_LEF),--lef $(abspath $(lef))) \
	  $(foreach gds,$(CELL_GDS) $(DELIVERED_SLICE_GDS),--gds $(abspath $(gds))) \
	  --allow-empty 'fake.*' --add-to-existing --out $(ADDED_TOP_GDS) > $(GDS_CELLS_DIR)/merge.log 2>&1 \
	  || { tail -n 20 $(GDS_CELLS_DIR)/merge.log; exit 1; }
	@grep "^gds: wrote" $(GDS_CELLS_DIR)/merge.log
	@if $(CHECK_GDS_CELLS) --gds $(ADDED_TOP_GDS) > $(GDS_CELLS_DIR)/copy.log 2>&1; then \
	  echo "gds cells: the copy that adds the slice's cells passed"; exit 1; fi
	@grep "^  FAIL  .* library cells hold exactly the kit's shapes, .* with the kit's shapes 2 times" \
	  $(GDS_CELLS_DIR)/copy.log \
	  || { tail -n 20 $(GDS_CELLS_DIR)/copy.log; echo "gds cells: the copy holds no library cell twice"; exit 1; }
	@echo "gds cells: the copy that adds the slice's cells fails, as it must (log $(GDS_CELLS_DIR)/copy.log)"

# List the masks that change from one release to the next, per level and for the block as delivered
MASK_CHANGE ?= $(firstword $(ECO_CHANGES))
OLD_SLICE_GDS ?= $(SLICE_FINAL)/ems_slice.gds
OLD_TOP_GDS ?= $(TOP_FINAL)/ems_top.gds
NEW_SLICE_GDS ?= $(ECO_$(MASK_CHANGE)_ems_slice_FINAL)/ems_slice.gds
NEW_TOP_GDS ?= $(ECO_$(MASK_CHANGE)_ems_top_FINAL)/ems_top.gds
MASKS_DIR ?= build/checks/masks
MASK_RELEASES ?= release 2.1 against 2.2
mask-changes:
	@mkdir -p $(MASKS_DIR)
	$(COMPARE_GDS) masks --old $(OLD_SLICE_GDS) --new $(NEW_SLICE_GDS) --table $(MASKS_DIR)/ems_slice.rst \
	  --title "Slice masks, $(MASK_RELEASES)"
	$(COMPARE_GDS) masks --old $(OLD_TOP_GDS) --new $(NEW_TOP_GDS) --without ems_slice \
	  --table $(MASKS_DIR)/ems_top.rst --title "Top masks without the slices, $(MASK_RELEASES)"
	$(COMPARE_GDS) masks --old $(OLD_TOP_GDS) --new $(NEW_TOP_GDS) --table $(MASKS_DIR)/block.rst \
	  --title "Block masks as delivered, $(MASK_RELEASES)"
	@grep -h "^Masks that change" $(MASKS_DIR)/ems_slice.rst $(MASKS_DIR)/ems_top.rst $(MASKS_DIR)/block.rst
