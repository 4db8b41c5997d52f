# Hand-off views of the routed block, and its clock arrival and skew

# The build whose routed layout is read: the flow build of the same make call
HANDOFF_FROM ?= $(BUILD)
HANDOFF_DIR := build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_RESULTS = $(abspath $(HANDOFF_FROM))/results/asap7/mxiq/base
HANDOFF_SDCS = $(filter-out constraints/flow.sdc,$(wildcard constraints/*.sdc))

# Active power of each macro in mW, the specification's estimates
MACRO_POWER := fakeram7_64x256=3.0 fakeregfile_32x46=0.8

.PHONY: handoff handoff-check-fault clock-skew clock-skew-fault

# Read-back of the views in the open tools: $(1) abstract, $(2) log
define handoff_check
TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" HANDOFF_LEF=$(1) HANDOFF_NETLIST=$(HANDOFF_DIR)/mxiq.v \
  HANDOFF_MODELS="$(HANDOFF_DIR)/mxiq_slow.lib $(HANDOFF_DIR)/mxiq_fast.lib" \
  openroad -threads $(HANDOFF_THREADS) -no_splash -exit flow/handoff_check.tcl > $(2) 2>&1 || status=$$?; \
grep -E "^(netlist|abstract|mxiq_|handoff check|FAIL)" $(2) || true; \
grep -q "^handoff check: every view reads back" $(2) && [ -z "$$status" ]
endef

# The views are read from a finished build and never rebuild it, so run make gds first.
handoff:
	@for file in 6_final.odb 6_final.gds 6_final.spef; do \
	  [ -f $(HANDOFF_RESULTS)/$$file ] || { echo "handoff: $(HANDOFF_RESULTS)/$$file is missing"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/constraints $(HANDOFF_DIR)/logs
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/mxiq.gds
	cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF_DIR)/mxiq.spef
	cp $(HANDOFF_SDCS) $(HANDOFF_DIR)/constraints/
	LAYOUT_DB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_LEF=$(abspath $(HANDOFF_DIR))/mxiq.lef \
	  HANDOFF_NETLIST=$(abspath $(HANDOFF_DIR))/mxiq.v \
	  $(PNR_TOOL) -threads $(HANDOFF_THREADS) -exit $(abspath flow/handoff_layout.tcl) > $(HANDOFF_DIR)/logs/layout.log 2>&1 || \
	  { tail -5 $(HANDOFF_DIR)/logs/layout.log; exit 1; }
	@for corner in slow fast; do \
	  libs="$(CHECK_LIB_FILES)"; [ $$corner = fast ] && libs="$(FAST_LIB_FILES)"; \
	  echo "timing model $$corner"; \
	  CORNER=$$corner CORNER_LIB_FILES="$$libs" LAYOUT_DB=$(HANDOFF_RESULTS)/6_final.odb \
	    LAYOUT_SPEF=$(HANDOFF_RESULTS)/6_final.spef MODEL_SDC=$(abspath constraints/handoff.sdc) \
	    HANDOFF_MODEL=$(abspath $(HANDOFF_DIR))/mxiq_$$corner.lib \
	    $(PNR_TOOL) -threads $(HANDOFF_THREADS) -exit $(abspath flow/handoff_model.tcl) \
	    > $(HANDOFF_DIR)/logs/model_$$corner.log 2>&1 || { tail -5 $(HANDOFF_DIR)/logs/model_$$corner.log; exit 1; }; \
	done
	@awk -v power="$(MACRO_POWER)" -v source=$(HANDOFF_FROM) ' \
	  BEGIN { split(power, entries, " "); for (i in entries) { split(entries[i], pair, "="); each[pair[1]] = pair[2] } } \
	  $$1 in each { count[$$1]++ } \
	  END { \
	    print "Macro power of mxiq, written by make handoff from the netlist of " source "."; \
	    print "Every figure is an ESTIMATE: the active power of each macro is the block specification'\''s figure,"; \
	    print "not a measurement, and the macros have a typical timing and power view only."; \
	    print ""; \
	    printf "%-20s %6s %14s %14s\n", "Macro", "Count", "Each (mW)", "Total (mW)"; \
	    for (macro in each) { total += count[macro] * each[macro]; macros += count[macro]; \
	      printf "%-20s %6d %14.1f %14.1f\n", macro, count[macro], each[macro], count[macro] * each[macro] } \
	    printf "%-20s %6d %14s %14.1f\n", "All active", macros, "", total; \
	    if (macros != 18) exit 1 }' $(HANDOFF_DIR)/mxiq.v > $(HANDOFF_DIR)/macro_power.txt || \
	  { echo "handoff: the netlist does not hold the 18 macros"; exit 1; }
	@$(call handoff_check,$(HANDOFF_DIR)/mxiq.lef,$(HANDOFF_DIR)/logs/check.log)
	@cat $(HANDOFF_DIR)/macro_power.txt
	@cd $(HANDOFF_DIR) && ls -l mxiq.* mxiq_*.lib macro_power.txt constraints/*.sdc

# The read-back must fail on an abstract that lacks the pin of disp_valid.
handoff-check-fault:
	@mkdir -p $(HANDOFF_DIR)/fault
	@awk '/^  PIN disp_valid$$/ { skip = 1 } !skip { print } /^  END disp_valid$$/ { skip = 0 }' $(HANDOFF_DIR)/mxiq.lef \
	  > $(HANDOFF_DIR)/fault/mxiq.lef
	@if ( $(call handoff_check,$(HANDOFF_DIR)/fault/mxiq.lef,$(HANDOFF_DIR)/fault/check.log) ) > /dev/null; then \
	  echo "handoff-check-fault: the read-back passed an abstract without disp_valid"; exit 1; fi
	@if grep -q "^FAIL abstract: port disp_valid has no pin" $(HANDOFF_DIR)/fault/check.log; then \
	  grep "^FAIL" $(HANDOFF_DIR)/fault/check.log; \
	  echo "handoff-check-fault: the read-back failed on the abstract without disp_valid, as it must"; \
	else echo "handoff-check-fault: the run failed for another reason ($(HANDOFF_DIR)/fault/check.log)"; exit 1; fi

# Clock arrival and skew at both corners in the functional mode. Fails when a port register lies outside
# PORT_WINDOW (ps) of the mean arrival at clk's registers.
SKEW_FROM ?= $(BUILD)
SKEW_DIR ?= build/skew
PORT_WINDOW ?= 56
SKEW_RESULTS = $(abspath $(SKEW_FROM))/results/asap7/mxiq/base
STA_COMMANDS ?= $(TOOLS_DIR)/sta_commands.tcl

# $(1) report folder, $(2) window in ps, $(3) corners
define clock_skew
mkdir -p $(1); \
status=0; \
for corner in $(3); do \
  libs="$(CHECK_LIB_FILES)"; [ $$corner = fast ] && libs="$(FAST_LIB_FILES)"; \
  report=$(abspath $(1))/clock_skew_$$corner.rpt; \
  rm -f $$report; \
  CORNER=$$corner CORNER_LIB_FILES="$$libs" LAYOUT_DB=$(SKEW_RESULTS)/6_final.odb \
    LAYOUT_SPEF=$(SKEW_RESULTS)/6_final.spef MODE_SDC=$(abspath constraints/func.sdc) PORT_WINDOW=$(2) \
    STA_COMMANDS=$(STA_COMMANDS) SKEW_REPORT=$$report \
    $(PNR_TOOL) -threads $(HANDOFF_THREADS) -exit $(abspath flow/clock_skew.tcl) > $(1)/clock_skew_$$corner.log 2>&1 || status=1; \
  if [ -f $$report ]; then cat $$report; else tail -5 $(1)/clock_skew_$$corner.log; status=1; fi; \
  grep -q "^clock skew $$corner: PASS" $$report || status=1; \
done; \
[ $$status -eq 0 ]
endef

clock-skew:
	@$(call clock_skew,$(SKEW_DIR),$(PORT_WINDOW),slow fast)

# The check must fail on the same layout held to a 5 ps window.
clock-skew-fault:
	@mkdir -p $(SKEW_DIR)
	@if ( $(call clock_skew,$(SKEW_DIR)/fault,5,slow) ) > $(SKEW_DIR)/fault.log 2>&1; then \
	  echo "clock-skew-fault: the check passed a 5 ps window"; exit 1; fi
	@if grep -q "^FAIL .* port registers on clk lie outside" $(SKEW_DIR)/fault/clock_skew_slow.rpt; then \
	  grep "^FAIL" $(SKEW_DIR)/fault/clock_skew_slow.rpt; \
	  echo "clock-skew-fault: the check failed on a 5 ps window, as it must"; \
	else echo "clock-skew-fault: the run failed for another reason ($(SKEW_DIR)/fault.log)"; exit 1; fi
