# Cells added in layout, by step, from the stage databases of a finished build

CELLS_DIR ?= build/cells
CELLS_THREADS ?= 2
CELLS_RESULTS = $(abspath $(BUILD))/results/asap7/mxiq/base

# Every database that the flow writes, in order. The breakdown tells steps apart by the stage at which a cell
# first appears, so no stage may be left out.
CELL_STAGES ?= 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 2_floorplan \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place 4_1_cts 4_cts 5_1_grt \
  5_2_route 5_3_fillcell 5_route 6_1_fill 6_final

.PHONY: cell-breakdown cell-breakdown-fault

# Cell lists of the earlier stages, then the breakdown on the last, with the functional mode at the fast corner
# $(1) output folder, $(2) stages
define cell_breakdown
rm -f $(1)/cell_breakdown.rpt; mkdir -p $(1)/logs; \
for stage in $(2); do \
  log=$(1)/logs/$$stage.log; \
  if [ $$stage = $(lastword $(2)) ]; then \
    LAYOUT_DB=$(CELLS_RESULTS)/$$stage.odb LAYOUT_SPEF=$(CELLS_RESULTS)/$$stage.spef CELLS_DIR=$(abspath $(1)) \
      EARLIER_STAGES="$(filter-out $(lastword $(2)),$(2))" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
      MODE_SDC=$(abspath constraints/func.sdc) \
      $(PNR_TOOL) -threads $(CELLS_THREADS) -exit $(abspath flow/cell_breakdown.tcl) > $$log 2>&1 || status=1; \
  else \
    LAYOUT_DB=$(CELLS_RESULTS)/$$stage.odb CELLS_DIR=$(abspath $(1)) \
      $(PNR_TOOL) -threads $(CELLS_THREADS) -exit $(abspath flow/cell_breakdown.tcl) > $$log 2>&1 || \
      { echo "cell-breakdown: no cell list of $$stage ($$log)"; tail -3 $$log; exit 1; }; \
  fi; \
done; \
if [ -f $(1)/cell_breakdown.rpt ]; then cat $(1)/cell_breakdown.rpt; fi; \
if [ -n "$$status" ]; then grep -E "^(Error|\[ERROR)" $$log || tail -5 $$log; exit 1; fi
endef

cell-breakdown:
	@$(call cell_breakdown,$(CELLS_DIR),$(CELL_STAGES))

# The breakdown must fail when a stage that adds cells is missing from the list: its repair cells would
# otherwise be taken for those of the next stage.
cell-breakdown-fault:
	@mkdir -p $(CELLS_DIR)
	@if ( $(call cell_breakdown,$(CELLS_DIR)/fault,$(filter-out 3_4_place_resized,$(CELL_STAGES))) ) \
	  > $(CELLS_DIR)/fault.log 2>&1; then \
	  echo "cell-breakdown-fault: the breakdown passed without the 3_4_place_resized stage"; exit 1; fi
	@if grep -q "Stage 3_4_place_resized is not in the stage list" $(CELLS_DIR)/fault.log; then \
	  echo "cell-breakdown-fault: the breakdown failed without the 3_4_place_resized stage, as it must"; \
	else echo "cell-breakdown-fault: the run failed for another reason ($(CELLS_DIR)/fault.log)"; exit 1; fi

# Design repair of global placement by the limit that each repaired net broke, from the cell lists of
# cell-breakdown: the repair cells are taken out again on the placed database and the original nets read alone.
REPAIR_STAGE ?= 3_3_place_gp
REPAIR_EARLIER_STAGE ?= 3_2_place_iop
REPAIR_TOP ?= 20
.PHONY: repair-causes
repair-causes:
	@test -f $(CELLS_DIR)/$(REPAIR_EARLIER_STAGE).cells || { echo "repair-causes: run make cell-breakdown first"; exit 1; }
	@LAYOUT_DB=$(CELLS_RESULTS)/$(REPAIR_STAGE).odb CHECK_LIB_FILES="$(CHECK_LIB_FILES)" MODE_SDC=$(abspath $(FLOW_SDC)) \
	  PLATFORM_DIR=$(PLATFORM_DIR) EARLIER_CELLS=$(abspath $(CELLS_DIR))/$(REPAIR_EARLIER_STAGE).cells \
	  REPAIR_PATTERN='rebuffer*' REPAIR_REPORT=$(abspath $(CELLS_DIR))/repair_causes.rpt REPAIR_TOP=$(REPAIR_TOP) \
	  $(PNR_TOOL) -threads $(CELLS_THREADS) -exit $(abspath flow/repair_causes.tcl) > $(CELLS_DIR)/logs/repair_causes.log 2>&1 || \
	  { tail -5 $(CELLS_DIR)/logs/repair_causes.log; exit 1; }
	@cat $(CELLS_DIR)/repair_causes.rpt

# Target for the hold buffers on scan links, on the breakdown of the build, and the same check on the breakdown of
# release 1.1's layout (4,105 such buffers), which it must fail on that bar. The cells added in layout are reported
# by step, with no bar: release 1.2's cap of 20,000 was its recovery target, and the speed grade's area goal is
# the utilization.
SCAN_HOLD_TARGET := 1000
.PHONY: check-cells check-cells-fault
check-cells: cell-breakdown
	@python3 scripts/check_cells.py --scan-hold $(SCAN_HOLD_TARGET) $(CELLS_DIR)/cell_breakdown.rpt

check-cells-fault:
	@mkdir -p $(CELLS_DIR)
	@if python3 scripts/check_cells.py --scan-hold $(SCAN_HOLD_TARGET) \
	  tests/faults/cell_breakdown_release_1.1.rpt > $(CELLS_DIR)/fault.log 2>&1; then \
	  echo "check-cells-fault: the check passed the layout of release 1.1"; exit 1; fi
	@cat $(CELLS_DIR)/fault.log
	@grep -q "scan hold buffers over the target" $(CELLS_DIR)/fault.log || \
	  { echo "check-cells-fault: the check failed for another reason ($(CELLS_DIR)/fault.log)"; exit 1; }
	@echo "check-cells-fault: the check failed on the scan hold buffers of release 1.1's layout, as it must"
