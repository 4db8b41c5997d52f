# Checks of the project's own beyond sign-off: four-state reset, scan shift, collar distance, observation flops and
# the testbench at other bank counts

include tools/sim_checks.mk

CHECKS_DIR := build/checks
CHECKS_THREADS := 4
CHECKS_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECKS_TECH_LEF = $(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef
CHECKS_CELL_LEFS = $(CELL_LEFS)
CHECKS_LEF_ENV = TECH_LEF=$(CHECKS_TECH_LEF) CELL_LEFS="$(CHECKS_CELL_LEFS)"

# Layout under check, copied first because the flow may write it again meanwhile
CHECKS_LAYOUT_DEF ?= $(BUILD)/results/asap7/mxiq/base/6_final.def
CHECKS_DEF := $(CHECKS_DIR)/layout/layout.def

.PHONY: check-xprop check-xprop-fault check-scan check-scan-fault check-collar check-collar-fault check-observation \
  check-observation-fault checks-layout checks-cells bench-banks

checks-layout:
	@test -f $(CHECKS_LAYOUT_DEF) || { echo "checks: no layout at $(CHECKS_LAYOUT_DEF)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/layout
	@cp $(CHECKS_LAYOUT_DEF) $(CHECKS_DEF)
	@echo "checks: layout $(CHECKS_LAYOUT_DEF) of $$(date -r $(CHECKS_LAYOUT_DEF) "+%F %T")"

# Cell models for netlist simulation
# Functions come from the slow corner's Liberty files. The clock gate has a state table there, which gives no
# model, so it is written by hand beside the tap cell.
CHECKS_CELL_LIBS = $(call vt_cell_libs,$(CELL_VTS),SS)
CHECKS_CELLS := $(CHECKS_DIR)/cells/kit_cells.v
CHECKS_NETLIST_MODELS = $(CHECKS_CELLS) scripts/scan_shift/kit_cells_extra.v models/fakeram7_64x256.sv \
  models/fakeregfile_32x46.sv

checks-cells:
	@mkdir -p $(CHECKS_DIR)/cells
	@yosys -q -l $(CHECKS_DIR)/cells/yosys.log \
	  -p "$(foreach lib,$(CHECKS_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(CHECKS_CELLS)"

# Four-state reset check
# On the RTL by default; XPROP_NETLIST=FILE runs it on a netlist with the cell models instead.
XPROP_NETLIST ?=
# An ECO build is checked on its patched copy, and the planted fault is always made in the block's own RTL.
CHECKS_DESIGN = $(if $(IS_ECO_BUILD),$(BUILD)/patched/design.json,design.json)
CHECKS_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECKS_DESIGN)"))["files"]))')
CHECKS_BASE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECKS_RTL_MODELS = tb/kit_cells.sv models/fakeram7_64x256.sv models/fakeregfile_32x46.sv

XPROP_DIR = $(CHECKS_DIR)/$(if $(XPROP_NETLIST),xprop-netlist,xprop)
check-xprop: $(if $(XPROP_NETLIST),checks-cells)
	@mkdir -p $(XPROP_DIR)
	@status=; log=$(XPROP_DIR)/xprop.log; files=$(XPROP_DIR)/files.f; \
	if [ -n "$(XPROP_NETLIST)" ]; then \
	  test -f "$(XPROP_NETLIST)" || { echo "check-xprop: no netlist $(XPROP_NETLIST)"; exit 1; }; \
	  printf '%s\n' $(CHECKS_NETLIST_MODELS) $(XPROP_NETLIST) tests/xprop/xprop_tb.sv > $$files; \
	  $(call sim_check_netlist,$$files,xprop_tb,$(CHECKS_THREADS),$$log) || status=$$?; \
	else \
	  printf '%s\n' $(CHECKS_RTL_MODELS) $(CHECKS_RTL) tests/xprop/xprop_tb.sv > $$files; \
	  $(call sim_check_rtl,$$files,xprop_tb,$(CHECKS_THREADS),$$log) || status=$$?; \
	fi; \
	grep "^XPROP" $$log || true; \
	if [ -z "$$status" ] && grep -q "^XPROP PASS" $$log; then echo "check-xprop: pass ($$log)"; \
	else echo "check-xprop: FAIL ($$log)"; exit 1; fi

# The check must fail on RTL that leaves a control register without its reset
XPROP_FAULT := tests/faults/xprop_completion_reset.patch
check-xprop-fault:
	@rm -rf $(CHECKS_DIR)/xprop-fault && mkdir -p $(CHECKS_DIR)/xprop-fault
	@cp -r rtl $(CHECKS_DIR)/xprop-fault/rtl
	@patch -s -p1 -d $(CHECKS_DIR)/xprop-fault < $(XPROP_FAULT)
	@log=$(CHECKS_DIR)/xprop-fault/xprop.log; files=$(CHECKS_DIR)/xprop-fault/files.f; \
	printf '%s\n' $(CHECKS_RTL_MODELS) $(addprefix $(CHECKS_DIR)/xprop-fault/,$(CHECKS_BASE_RTL)) tests/xprop/xprop_tb.sv > $$files; \
	if $(call sim_check_rtl,$$files,xprop_tb,$(CHECKS_THREADS),$$log); then \
	  echo "check-xprop-fault: the check passed RTL without a reset"; exit 1; fi; \
	grep "^XPROP" $$log | head -3; \
	if grep -q "^XPROP FAIL" $$log && grep -q "^XPROP rob_cpl_valid" $$log; then \
	  echo "check-xprop-fault: the check failed on rob_cpl_valid, as it must"; \
	else echo "check-xprop-fault: the run failed for another reason ($$log)"; exit 1; fi

# Scan description of the layout, for the hand-off and the scan shift simulation
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_DESCRIPTION := $(SCAN_DIR)/mxiq_scan.txt
SCAN_LIB_FILES = $(CHECKS_CELL_LIBS) $(CHECKS_PLATFORM)/lib/NLDM/fakeram7_64x256.lib \
  $(CHECKS_PLATFORM)/lib/NLDM/fakeregfile_32x46.lib

# Description, netlist and log in a folder: $(1) shift constraints, $(2) folder
scan_description = $(CHECKS_LEF_ENV) LIB_FILES="$(SCAN_LIB_FILES)" LAYOUT_DEF=$(CHECKS_DEF) SHIFT_SDC=$(1) \
  LAYOUT_SOURCE="$(CHECKS_LAYOUT_DEF) of $$(date -r $(CHECKS_LAYOUT_DEF) '+%F %T')" \
  NETLIST=$(2)/netlist.v DESCRIPTION=$(2)/mxiq_scan.txt \
  openroad -exit -no_init scripts/scan_shift/scan_description.tcl > $(2)/description.log 2>&1

.PHONY: scan-description
scan-description: checks-layout
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DESCRIPTION)
	@$(call scan_description,constraints/shift.sdc,$(SCAN_DIR)) || \
	  { grep "SCAN FAIL\|ERROR\|Error" $(SCAN_DIR)/description.log; \
	    echo "scan-description: FAIL ($(SCAN_DIR)/description.log)"; exit 1; }
	@grep "^Scan chains\|^Observation flops\|^Shift:\|^Test clock mux\|^Reset:" $(SCAN_DIR)/description.log
	@echo "scan-description: $(SCAN_DESCRIPTION)"

# Scan shift through every chain of the description, on the netlist that it was traced from
check-scan: scan-description checks-cells
	@tclsh scripts/scan_shift/scan_header.tcl $(SCAN_DESCRIPTION) $(SCAN_DIR)/scan_chains.svh || \
	  { echo "check-scan: FAIL in the scan description"; exit 1; }
	@printf '%s\n' $(CHECKS_NETLIST_MODELS) $(SCAN_DIR)/netlist.v +incdir+$(SCAN_DIR) scripts/scan_shift/scan_shift_tb.sv \
	  > $(SCAN_DIR)/files.f
	@status=; log=$(SCAN_DIR)/shift.log; \
	$(call sim_check_netlist,$(SCAN_DIR)/files.f,scan_shift_tb,$(CHECKS_THREADS),$$log) || status=$$?; \
	grep "^chain\|^SCAN" $$log || true; \
	if [ -z "$$status" ] && grep -q "^SCAN PASS" $$log; then echo "check-scan: pass ($$log)"; \
	else echo "check-scan: FAIL ($$log)"; exit 1; fi

# The check must fail on a netlist with the scan inputs of two flops exchanged, and on a description that lists
# two flops of a chain in each other's place. The description must fail when the constraints leave test mode off,
# which keeps the APB flops on pclk and the reset synchronizers in use.
SCAN_FAULT_DIR := $(CHECKS_DIR)/scan-fault
check-scan-fault: check-scan
	@mkdir -p $(SCAN_FAULT_DIR)/order $(SCAN_FAULT_DIR)/mode
	@python3 scripts/scan_shift/swap_scan_inputs.py $(SCAN_DIR)/netlist.v $(SCAN_DESCRIPTION) $(SCAN_FAULT_DIR)/netlist.v
	@sed 's|^$(SCAN_DIR)/netlist.v$$|$(SCAN_FAULT_DIR)/netlist.v|' $(SCAN_DIR)/files.f > $(SCAN_FAULT_DIR)/files.f
	@log=$(SCAN_FAULT_DIR)/shift.log; \
	if $(call sim_check_netlist,$(SCAN_FAULT_DIR)/files.f,scan_shift_tb,$(CHECKS_THREADS),$$log); then \
	  echo "check-scan-fault: the check passed broken chains"; exit 1; fi; \
	grep "FAIL" $$log; \
	if [ "$$(grep -c '^chain.*FAIL$$' $$log)" = 2 ] && grep -q "^SCAN FAIL" $$log; then \
	  echo "check-scan-fault: the check failed on the two broken chains, as it must"; \
	else echo "check-scan-fault: the run failed for another reason ($$log)"; exit 1; fi
	@python3 scripts/scan_shift/swap_description_flops.py $(SCAN_DESCRIPTION) $(SCAN_FAULT_DIR)/order/mxiq_scan.txt
	@tclsh scripts/scan_shift/scan_header.tcl $(SCAN_FAULT_DIR)/order/mxiq_scan.txt $(SCAN_FAULT_DIR)/order/scan_chains.svh
	@sed 's|^+incdir+$(SCAN_DIR)$$|+incdir+$(SCAN_FAULT_DIR)/order|' $(SCAN_DIR)/files.f > $(SCAN_FAULT_DIR)/order/files.f
	@log=$(SCAN_FAULT_DIR)/order/shift.log; \
	if $(call sim_check_netlist,$(SCAN_FAULT_DIR)/order/files.f,scan_shift_tb,$(CHECKS_THREADS),$$log); then \
	  echo "check-scan-fault: the check passed a description out of order"; exit 1; fi; \
	grep "FAIL" $$log; \
	if [ "$$(grep -c '^chain.*FAIL$$' $$log)" = 1 ] && \
	  grep -q "^chain  5: .* shifts through, .* out of place, first at position 500: FAIL$$" $$log; then \
	  echo "check-scan-fault: the check failed on the flops out of order, as it must"; \
	else echo "check-scan-fault: the run failed for another reason ($$log)"; exit 1; fi
	@cp constraints/clocks.sdc constraints/ports.sdc $(SCAN_FAULT_DIR)/mode
	@sed 's/^set_case_analysis 1 \[get_ports test_mode\]$$/set_case_analysis 0 [get_ports test_mode]/' \
	  constraints/shift.sdc > $(SCAN_FAULT_DIR)/mode/shift.sdc
	@grep -q "^set_case_analysis 0 \[get_ports test_mode\]$$" $(SCAN_FAULT_DIR)/mode/shift.sdc || \
	  { echo "check-scan-fault: no test mode setting to turn off in constraints/shift.sdc"; exit 1; }
	@rm -f $(SCAN_FAULT_DIR)/mode/mxiq_scan.txt
	@log=$(SCAN_FAULT_DIR)/mode/description.log; \
	if $(call scan_description,$(SCAN_FAULT_DIR)/mode/shift.sdc,$(SCAN_FAULT_DIR)/mode); then \
	  echo "check-scan-fault: the description passed with test mode off"; exit 1; fi; \
	grep "^SCAN FAIL: [0-9]" $$log || true; \
	muxed=$$(awk '$$1 == "clock_mux" { print $$4 }' $(SCAN_DESCRIPTION)); \
	if [ -n "$$muxed" ] && grep -q "^SCAN FAIL: $$muxed scan flops are not clocked from clk in test" $$log && \
	  grep -q "reads a reset synchronizer in test mode" $$log && [ ! -e $(SCAN_FAULT_DIR)/mode/mxiq_scan.txt ]; then \
	  echo "check-scan-fault: the description failed on the APB clock and the reset synchronizers, as it must"; \
	else echo "check-scan-fault: the run failed for another reason ($$log)"; exit 1; fi

# Distance of the collar cells from their macro's pins
COLLAR_DIR := $(CHECKS_DIR)/collar
check-collar: checks-layout
	@mkdir -p $(COLLAR_DIR)
	@status=; log=$(COLLAR_DIR)/collar.log; \
	$(CHECKS_LEF_ENV) LAYOUT_DEF=$(CHECKS_DEF) COLLAR_CELLS=$(COLLAR_DIR)/cells.txt \
	  openroad -exit -no_init scripts/check_collar_distance.tcl > $$log 2>&1 || status=$$?; \
	sed -n '/^macro /,$$p' $$log; \
	if [ -z "$$status" ] && grep -q "^COLLAR PASS" $$log; then echo "check-collar: pass ($$log)"; \
	else echo "check-collar: FAIL ($$log)"; exit 1; fi

# The check must pass with one macro's collar on its pins and fail once a cell of it is moved 20 um away
COLLAR_FAULT_MACRO := u_iq.u_payload_lo.u_ram.u_macro
COLLAR_FAULT_DIR := $(CHECKS_DIR)/collar-fault
check-collar-fault: checks-layout
	@mkdir -p $(COLLAR_FAULT_DIR)
	@$(CHECKS_LEF_ENV) LAYOUT_DEF=$(CHECKS_DEF) COLLAR_MACROS=$(COLLAR_FAULT_MACRO) COLLAR_CELLS=$(COLLAR_FAULT_DIR)/cells.txt \
	  openroad -exit -no_init scripts/check_collar_distance.tcl > $(COLLAR_FAULT_DIR)/placed.log 2>&1 || true
	@test -s $(COLLAR_FAULT_DIR)/cells.txt || { echo "check-collar-fault: the check listed no collar cells"; exit 1; }
	@$(CHECKS_LEF_ENV) LAYOUT_DEF=$(CHECKS_DEF) COLLAR_MACROS=$(COLLAR_FAULT_MACRO) COLLAR_CELLS=$(COLLAR_FAULT_DIR)/cells.txt \
	  GOOD_DEF=$(COLLAR_FAULT_DIR)/good.def BAD_DEF=$(COLLAR_FAULT_DIR)/bad.def \
	  openroad -exit -no_init tests/faults/collar_layout.tcl > $(COLLAR_FAULT_DIR)/layouts.log 2>&1 || \
	  { tail -3 $(COLLAR_FAULT_DIR)/layouts.log; exit 1; }
	@for layout in good bad; do \
	  log=$(COLLAR_FAULT_DIR)/$$layout.log; \
	  $(CHECKS_LEF_ENV) LAYOUT_DEF=$(COLLAR_FAULT_DIR)/$$layout.def COLLAR_MACROS=$(COLLAR_FAULT_MACRO) \
	    openroad -exit -no_init scripts/check_collar_distance.tcl > $$log 2>&1 && result=pass || result=fail; \
	  echo "$$layout layout: $$(grep '^COLLAR' $$log)"; \
	  if [ $$layout = good ] && ! { [ $$result = pass ] && grep -q "^COLLAR PASS" $$log; }; then \
	    echo "check-collar-fault: the check failed the collar placed on its pins"; exit 1; fi; \
	  if [ $$layout = bad ] && ! { [ $$result = fail ] && grep -q "^COLLAR FAIL: 1 of 1" $$log; }; then \
	    echo "check-collar-fault: the check did not fail the moved cell"; exit 1; fi; \
	done
	@echo "check-collar-fault: the check passed the collar on its pins and failed the moved cell, as it must"

# Observation flops reach only scan inputs and scan outputs, which backs their false setup paths
# Eight flops on each of the 16 bank macros and four on each of the two payload macros.
OBSERVATION_DIR := $(CHECKS_DIR)/observation
OBSERVATION_ENV = $(CHECKS_LEF_ENV) MODE_SDCS="constraints/func.sdc constraints/bist.sdc" OBSERVATION_FLOPS=136
check-observation: checks-layout
	@mkdir -p $(OBSERVATION_DIR)
	@status=; log=$(OBSERVATION_DIR)/observation.log; \
	$(OBSERVATION_ENV) LAYOUT_DEF=$(CHECKS_DEF) openroad -exit -no_init scripts/check_observation.tcl > $$log 2>&1 || status=$$?; \
	grep "^Observation\|^OBSERVATION" $$log || true; \
	if [ -z "$$status" ] && grep -q "^OBSERVATION PASS" $$log; then echo "check-observation: pass ($$log)"; \
	else echo "check-observation: FAIL ($$log)"; exit 1; fi

# The check must fail once a scan flop's D pin reads an observation flop
OBSERVATION_FAULT_DIR := $(CHECKS_DIR)/observation-fault
check-observation-fault: checks-layout
	@mkdir -p $(OBSERVATION_FAULT_DIR)
	@$(CHECKS_LEF_ENV) LAYOUT_DEF=$(CHECKS_DEF) BAD_DEF=$(OBSERVATION_FAULT_DIR)/bad.def \
	  openroad -exit -no_init tests/faults/observation_layout.tcl > $(OBSERVATION_FAULT_DIR)/layout.log 2>&1 || \
	  { tail -3 $(OBSERVATION_FAULT_DIR)/layout.log; exit 1; }
	@grep "^observation layout" $(OBSERVATION_FAULT_DIR)/layout.log
	@log=$(OBSERVATION_FAULT_DIR)/observation.log; \
	pin=$$(sed -n 's|^observation layout: \(.*\)/D now reads .*|\1/D|p' $(OBSERVATION_FAULT_DIR)/layout.log); \
	if $(OBSERVATION_ENV) LAYOUT_DEF=$(OBSERVATION_FAULT_DIR)/bad.def \
	  openroad -exit -no_init scripts/check_observation.tcl > $$log 2>&1; then \
	  echo "check-observation-fault: the check passed a functional load"; exit 1; fi; \
	grep "^OBSERVATION" $$log; \
	if [ -n "$$pin" ] && grep -qF "drives $$pin" $$log; then \
	  echo "check-observation-fault: the check failed on $$pin, as it must"; \
	else echo "check-observation-fault: the run failed for another reason ($$log)"; exit 1; fi

# Testbench runs beyond the design description's twelve, at 8 banks and at other bank counts
# Sign-off runs the bench at the default of 8 banks, and takes these runs at 8 banks into coverage and mutants only.
# Here each must pass: the reads of every bank, the tile reserve after many squashes and the core resets around APB
# accesses, with the design built at each count.
BENCH_BANK_COUNTS ?= 8 9 10
BENCH_BANKS_DIR ?= $(CHECKS_DIR)/bench-banks
BENCH_BANK_RUNS := +test=bank_reads +seed=24;+test=reserve +seed=23;+test=access_reset +seed=22
BENCH_BANK_RUNS := $(BENCH_BANK_RUNS);+test=start_reset +seed=21;+test=start_reset +seed=25 +period_ns=1.111
bench-banks:
	@failed=; for banks in $(BENCH_BANK_COUNTS); do \
	  echo "bench-banks: NUM_BANKS $$banks"; \
	  BENCH_BANKS=$$banks BENCH_OUT=$(BENCH_BANKS_DIR)/$$banks BENCH_THREADS=$(CHECKS_THREADS) \
	    BENCH_RUNS="$(BENCH_BANK_RUNS)" scripts/run_bench.sh || failed="$$failed $$banks"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-banks: FAIL at NUM_BANKS$$failed"; exit 1; fi; \
	echo "bench-banks: pass at NUM_BANKS $(BENCH_BANK_COUNTS)"
