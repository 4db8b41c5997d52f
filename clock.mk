# Clock tree structure of the routed block, read from a finished build

CLOCK_DIR ?= build/clock
CLOCK_THREADS ?= 2
CLOCK_WORST_PATHS ?= 20
CLOCK_RESULTS = $(abspath $(BUILD))/results/asap7/mxiq/base

.PHONY: clock-structure clock-structure-fault

# $(1) report folder, $(2) layout database, $(3) SDC
# The corners run one after the other, and only the slow one reports the worst paths.
define clock_structure
mkdir -p $(1); \
status=0; \
for corner in slow fast; do \
  libs="$(CHECK_LIB_FILES)"; paths=$(CLOCK_WORST_PATHS); \
  if [ $$corner = fast ]; then libs="$(FAST_LIB_FILES)"; paths=0; fi; \
  report=$(abspath $(1))/clock_structure_$$corner.rpt; \
  rm -f $$report; \
  CORNER=$$corner CORNER_LIB_FILES="$$libs" LAYOUT_DB=$(2) LAYOUT_SPEF=$(CLOCK_RESULTS)/6_final.spef \
    MODE_SDC=$(abspath $(3)) WORST_PATHS=$$paths CLOCK_REPORT=$$report \
    $(PNR_TOOL) -threads $(CLOCK_THREADS) -exit $(abspath flow/clock_structure.tcl) \
    > $(1)/clock_structure_$$corner.log 2>&1 || status=1; \
  if [ -f $$report ]; then cat $$report; else tail -5 $(1)/clock_structure_$$corner.log; status=1; fi; \
  grep -q "^clock structure $$corner: done" $$report 2> /dev/null || status=1; \
done; \
[ $$status -eq 0 ]
endef

clock-structure:
	@for file in 6_final.odb 6_final.spef; do \
	  [ -f $(CLOCK_RESULTS)/$$file ] || { echo "clock-structure: $(CLOCK_RESULTS)/$$file is missing"; exit 1; }; \
	done
	@$(call clock_structure,$(CLOCK_DIR),$(CLOCK_RESULTS)/6_final.odb,constraints/func.sdc)

# The report must fail on the placed database of the same build, which has no clock tree and no routed wires.
clock-structure-fault:
	@mkdir -p $(CLOCK_DIR)
	@if ( $(call clock_structure,$(CLOCK_DIR)/fault,$(CLOCK_RESULTS)/3_place.odb,constraints/func.sdc) ) \
	  > $(CLOCK_DIR)/fault.log 2>&1; then \
	  echo "clock-structure-fault: the report passed a layout without a clock tree"; exit 1; fi
	@if grep -q "^FAIL Wire from the clock pin" $(CLOCK_DIR)/fault/clock_structure_slow.rpt; then \
	  grep "^FAIL" $(CLOCK_DIR)/fault/clock_structure_slow.rpt; \
	  echo "clock-structure-fault: the report failed on the layout without a clock tree, as it must"; \
	else echo "clock-structure-fault: the run failed for another reason ($(CLOCK_DIR)/fault.log)"; exit 1; fi
