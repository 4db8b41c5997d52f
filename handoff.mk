# Hand-off views of the routed block, and its clock arrival and skew

# The build whose routed layout is read: the flow build of the same make call. Each build gets its own package,
# and HANDOFF_RUN names the run in its manifest.
HANDOFF_FROM ?= $(BUILD)
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)_logs
HANDOFF_RUN ?= unnamed
HANDOFF_THREADS ?= 4
HANDOFF_RESULTS = $(abspath $(HANDOFF_FROM))/results/asap7/mxiq/base
HANDOFF_MODES := func bist shift

# Libraries of each corner
HANDOFF_LIBS_ss = $(CHECK_LIB_FILES)
HANDOFF_LIBS_ff = $(FAST_LIB_FILES)

# The active power of each macro (MACRO_POWER, in mW) is the limits' estimate, read by the Makefile.

.PHONY: handoff handoff-check-fault handoff-sdc-fault clock-skew clock-skew-fault

# Read-back of the views in the open tools: $(1) abstract, $(2) log, $(3) folder of the mode constraints
define handoff_check
TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" HANDOFF_LEF=$(1) HANDOFF_NETLIST=$(HANDOFF_DIR)/mxiq.v \
  HANDOFF_MODELS="$(HANDOFF_DIR)/mxiq_ss.lib $(HANDOFF_DIR)/mxiq_ff.lib" HANDOFF_CELL_LIBS="$(HANDOFF_LIBS_ss)" \
  HANDOFF_SDCS="$(foreach mode,$(HANDOFF_MODES),$(3)/mxiq_$(mode).sdc)" \
  openroad -threads $(HANDOFF_THREADS) -no_splash -exit flow/handoff_check.tcl > $(2) 2>&1 || status=$$?; \
grep -E "^(netlist|abstract|mxiq_|constraints|handoff check|FAIL)" $(2) || true; \
grep -q "^handoff check: every view reads back" $(2) && [ -z "$$status" ]
endef

# One timing session of a mode's constraints on the routed layout: $(1) mode, $(2) corner, $(3) project or
# written, $(4) SDC, $(5) figures, $(6) log, all paths absolute; WRITTEN_SDC in the environment also writes the
# SDC out.
define handoff_sdc
MODE=$(1) CORNER=$(2) SDC_ROLE=$(3) MODE_SDC=$(4) SDC_FIGURES=$(5) HANDOFF_RUN=$(HANDOFF_RUN) \
  CORNER_LIB_FILES="$(HANDOFF_LIBS_$(2))" LAYOUT_DB=$(HANDOFF_RESULTS)/6_final.odb \
  LAYOUT_SPEF=$(HANDOFF_RESULTS)/6_final.spef \
  $(PNR_TOOL) -threads $(HANDOFF_THREADS) -exit $(abspath flow/handoff_sdc.tcl) > $(6) 2>&1 || \
  { grep "^FAIL" $(6) || tail -5 $(6); exit 1; }
endef

# The views are read from a finished build and never rebuild it, so run make gds first.
handoff:
	@for file in 6_final.odb 6_final.gds 6_final.spef; do \
	  [ -f $(HANDOFF_RESULTS)/$$file ] || { echo "handoff: $(HANDOFF_RESULTS)/$$file is missing"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS) && mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/mxiq.gds
	cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF_DIR)/mxiq.spef
	LAYOUT_DB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_RUN=$(HANDOFF_RUN) HANDOFF_LEF=$(abspath $(HANDOFF_DIR))/mxiq.lef \
	  HANDOFF_NETLIST=$(abspath $(HANDOFF_DIR))/mxiq.v HANDOFF_PHYSICAL_NETLIST=$(abspath $(HANDOFF_DIR))/mxiq_physical.v \
	  $(PNR_TOOL) -threads $(HANDOFF_THREADS) -exit $(abspath flow/handoff_layout.tcl) > $(HANDOFF_LOGS)/layout.log 2>&1 || \
	  { tail -5 $(HANDOFF_LOGS)/layout.log; exit 1; }
	@grep -E "^(netlist|physical netlist):" $(HANDOFF_LOGS)/layout.log

	@# Timing models, one corner loaded in each session
	@for corner in ss ff; do \
	  libs="$(HANDOFF_LIBS_ss)"; [ $$corner = ff ] && libs="$(HANDOFF_LIBS_ff)"; \
	  echo "timing model $$corner"; \
	  CORNER=$$corner CORNER_LIB_FILES="$$libs" LAYOUT_DB=$(HANDOFF_RESULTS)/6_final.odb \
	    LAYOUT_SPEF=$(HANDOFF_RESULTS)/6_final.spef MODEL_SDC=$(abspath constraints/handoff.sdc) \
	    HANDOFF_MODEL=$(abspath $(HANDOFF_DIR))/mxiq_$$corner.lib \
	    $(PNR_TOOL) -threads $(HANDOFF_THREADS) -exit $(abspath flow/handoff_model.tcl) \
	    > $(HANDOFF_LOGS)/model_$$corner.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/model_$$corner.log; exit 1; }; \
	done

	@# Constraints of each mode: written at SS from the project's own, then read back alone and held to them
	@# within 1 ps. At FF the same files are only measured.
	@status=0; \
	for mode in $(HANDOFF_MODES); do \
	  logs=$(abspath $(HANDOFF_LOGS))/sdc_$$mode; project=$(abspath constraints)/$$mode.sdc; \
	  written=$(abspath $(HANDOFF_DIR))/mxiq_$$mode.sdc; \
	  WRITTEN_SDC=$$written $(call handoff_sdc,$$mode,ss,project,$$project,$${logs}_ss_project.txt,$${logs}_ss_project.log); \
	  $(call handoff_sdc,$$mode,ss,written,$$written,$${logs}_ss_written.txt,$${logs}_ss_written.log); \
	  $(call handoff_sdc,$$mode,ff,project,$$project,$${logs}_ff_project.txt,$${logs}_ff_project.log); \
	  $(call handoff_sdc,$$mode,ff,written,$$written,$${logs}_ff_written.txt,$${logs}_ff_written.log); \
	  python3 scripts/handoff_package.py compare --mode $$mode --corner ss --limit 1 \
	    $${logs}_ss_project.txt $${logs}_ss_written.txt || status=1; \
	  python3 scripts/handoff_package.py compare --mode $$mode --corner ff $${logs}_ff_project.txt $${logs}_ff_written.txt; \
	done; \
	[ $$status -eq 0 ] || { echo "handoff: a written SDC does not time the block as the project's constraints do"; exit 1; }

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

	@# Test descriptions: the scan chains traced from this layout, and the memory BIST
	@$(MAKE) --no-print-directory scan-description BUILD=$(HANDOFF_FROM) CHECKS_DIR=$(abspath $(HANDOFF_LOGS))/checks \
	  CHECKS_LAYOUT_DEF=$(HANDOFF_RESULTS)/6_final.def > $(HANDOFF_LOGS)/scan_description.log 2>&1 || \
	  { tail -5 $(HANDOFF_LOGS)/scan_description.log; exit 1; }
	cp $(HANDOFF_LOGS)/checks/scan/mxiq_scan.txt $(HANDOFF_DIR)/mxiq_scan.txt
	@# An ECO build hands off the BIST description of its patched copy
	cp $(if $(IS_ECO_BUILD),$(ECO_COPY),.)/doc/handoff/mxiq_bist.rst $(HANDOFF_DIR)/mxiq_bist.rst

	@$(call handoff_check,$(HANDOFF_DIR)/mxiq.lef,$(HANDOFF_LOGS)/check.log,$(HANDOFF_DIR))
	@python3 scripts/handoff_package.py manifest --dir $(HANDOFF_DIR) --logs $(HANDOFF_LOGS) --run $(HANDOFF_RUN) \
	  --source $(HANDOFF_RESULTS)/6_final.odb
	@cat $(HANDOFF_DIR)/macro_power.txt
	@cd $(HANDOFF_DIR) && ls -l

# The read-back must fail on an abstract that lacks the pin of disp_valid, and on functional constraints that name
# a collar select register that the netlist does not have.
handoff-check-fault:
	@mkdir -p $(HANDOFF_LOGS)/fault
	@awk '/^  PIN disp_valid$$/ { skip = 1 } !skip { print } /^  END disp_valid$$/ { skip = 0 }' $(HANDOFF_DIR)/mxiq.lef \
	  > $(HANDOFF_LOGS)/fault/mxiq.lef
	@cp $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/mxiq_$(mode).sdc) $(HANDOFF_LOGS)/fault/
	@sed -i '0,/get_pins {u_bist.active_q/s//get_pins {u_bist.missing_active_q/' $(HANDOFF_LOGS)/fault/mxiq_func.sdc
	@if ( $(call handoff_check,$(HANDOFF_LOGS)/fault/mxiq.lef,$(HANDOFF_LOGS)/fault/check.log,$(HANDOFF_LOGS)/fault) ) \
	  > /dev/null; then echo "handoff-check-fault: the read-back passed both faults"; exit 1; fi
	@if grep -q "^FAIL abstract: port disp_valid has no pin" $(HANDOFF_LOGS)/fault/check.log && \
	  grep -qF "FAIL constraints mxiq_func.sdc: get_pins {u_bist.missing_active_q" $(HANDOFF_LOGS)/fault/check.log; then \
	  grep "^FAIL" $(HANDOFF_LOGS)/fault/check.log; \
	  echo "handoff-check-fault: the read-back failed on the abstract without disp_valid and on the unknown register, as it must"; \
	else echo "handoff-check-fault: the run failed for another reason ($(HANDOFF_LOGS)/fault/check.log)"; exit 1; fi

# The SDC comparison must fail on the written functional constraints with the dispatch input budget raised by
# 100 ps, from 380 to 480 ps, against the figures of the last make handoff, and on the dispatch ports alone.
handoff-sdc-fault:
	@test -f $(HANDOFF_LOGS)/sdc_func_ss_project.txt || { echo "handoff-sdc-fault: run make handoff first"; exit 1; }
	@mkdir -p $(HANDOFF_LOGS)/fault
	@sed -E '/get_ports \{disp_/s/^set_input_delay 380(\.0+)? (.* -max )/set_input_delay 480 \2/' \
	  $(HANDOFF_DIR)/mxiq_func.sdc > $(HANDOFF_LOGS)/fault/mxiq_func.sdc
	@changed=$$(diff $(HANDOFF_DIR)/mxiq_func.sdc $(HANDOFF_LOGS)/fault/mxiq_func.sdc | grep -c '^>' || true); \
	[ "$$changed" -gt 0 ] || { echo "handoff-sdc-fault: no dispatch budget found to change"; exit 1; }; \
	echo "handoff-sdc-fault: $$changed dispatch input delays raised to 480 ps"
	@logs=$(abspath $(HANDOFF_LOGS))/fault/sdc_func; \
	$(call handoff_sdc,func,ss,written,$(abspath $(HANDOFF_LOGS))/fault/mxiq_func.sdc,$${logs}_ss_written.txt,$${logs}_ss_written.log)
	@if python3 scripts/handoff_package.py compare --mode func --corner ss --limit 1 $(HANDOFF_LOGS)/sdc_func_ss_project.txt \
	  $(HANDOFF_LOGS)/fault/sdc_func_ss_written.txt > $(HANDOFF_LOGS)/fault/compare.log; then \
	  cat $(HANDOFF_LOGS)/fault/compare.log; echo "handoff-sdc-fault: the comparison passed a changed budget"; exit 1; fi
	@# The changed ports must be the ones that fail. The block's worst setup moves only where a dispatch path lies
	@# within 100 ps of it, as in release 1.1's layout; in release 1.2's the worst path starts at st_ready and stays.
	@if grep -q "^FAIL sdc func ss: port disp_" $(HANDOFF_LOGS)/fault/compare.log && \
	  ! grep -E "^FAIL sdc func ss: port " $(HANDOFF_LOGS)/fault/compare.log | grep -qv ": port disp_" && \
	  grep -qE "^FAIL sdc func ss: ([0-9]+ differences over|worst setup)" $(HANDOFF_LOGS)/fault/compare.log; then \
	  grep -E "^FAIL .*(worst|differences)" $(HANDOFF_LOGS)/fault/compare.log; \
	  echo "handoff-sdc-fault: the comparison failed on the changed dispatch budget, as it must"; \
	else cat $(HANDOFF_LOGS)/fault/compare.log; echo "handoff-sdc-fault: the run failed for another reason"; exit 1; fi

# Clock arrival and skew at both corners in the functional mode. Fails when a port register lies outside
# PORT_WINDOW (ps) of the mean arrival at clk's registers.
SKEW_FROM ?= $(BUILD)
SKEW_DIR ?= build/skew
PORT_WINDOW ?= 46.9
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
