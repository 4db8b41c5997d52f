# Continuous integration and the equivalence of the placed netlist

include tools/ci_tools.mk

CI_DIR := build/ci
CI_THREADS := 4
CI_FLOW_VARS := BUILD=$(CI_DIR)/flow THREADS=$(CI_THREADS) NUM_CORES=$(CI_THREADS)
CI_PLACED_DEF := $(CI_DIR)/flow/results/asap7/mxiq/base/3_place.def
SIGNOFF_CONFIG := signoff/mxiq.toml
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

# Steps in order
# Every step but the first reads the placed layout, so they are not run once the flow has failed.
CI_STEPS := ci-function check-place equiv equiv-fault ci-early check-floorplan check-floorplan-fault check-vt \
  check-vt-fault

.PHONY: ci ci-function ci-early equiv equiv-fault

ci:
	@mkdir -p $(CI_DIR)/logs
	@passed=0; failed=0; flow=placed; begin=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  log=$(CI_DIR)/logs/$$step.log; start=$$(date +%s); \
	  if [ $$flow = failed ]; then \
	    echo "the flow failed, so $$step was not run" > $$log; result=FAIL; \
	  elif $(MAKE) --no-print-directory $$step $(CI_FLOW_VARS) > $$log 2>&1; then \
	    result=pass; \
	  else \
	    result=FAIL; [ $$step = check-place ] && flow=failed; \
	  fi; \
	  if [ $$result = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  printf '%-22s %-4s %5d s\n' $$step $$result $$(( $$(date +%s) - start )); \
	  if [ $$result = pass ]; then tail -n 4 $$log; else tail -n 30 $$log; fi | sed 's/^/    /'; \
	done; \
	echo "CI took $$(( $$(date +%s) - begin )) s, logs in $(CI_DIR)/logs"; \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/summary.txt; \
	[ $$failed -eq 0 ]

# Function sign-off
# Checks that the pending list covers leave the verdict OPEN, which still passes here.
ci-function:
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(CI_THREADS) --only $(FUNCTION_CHECKS) --out $(CI_DIR)/signoff-function || status=$$?; \
	python3 scripts/signoff_verdict.py $(CI_DIR)/signoff-function/report.json --verdicts PARTIAL,OPEN \
	  --checks $(FUNCTION_CHECKS) && [ $$status -eq 0 ]

# Early sign-off of the placed layout, whose best verdict is PARTIAL
ci-early:
	@test -f $(CI_PLACED_DEF) || { echo "ci-early: no placed layout at $(CI_PLACED_DEF)"; exit 1; }
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(CI_THREADS) --early $(CI_PLACED_DEF) --out $(CI_DIR)/signoff-early || status=$$?; \
	python3 scripts/signoff_verdict.py $(CI_DIR)/signoff-early/report.json --verdicts PARTIAL && [ $$status -eq 0 ]

# Equivalence of the placed netlist with the RTL
# The netlist of the placed stage has its scan flops swapped in and its chains stitched, and the proof holds
# scan_en and test_mode at 0. Synthesis runs again to write the hints, and it must give the flow's netlist.
EQUIV_STAGE ?= 3_place
EQUIV_DIR = $(BUILD_DIR)/equiv
equiv: place
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/synth

	@$(call equiv_synth,$(EQUIV_DIR)/in/hints,$(EQUIV_DIR)/synth/mxiq.v,$(EQUIV_DIR)/synth,$(EQUIV_DIR)/synth/synth.log) || \
	  { tail -5 $(EQUIV_DIR)/synth/synth.log; echo "equiv: synthesis with hints failed"; exit 1; }
	@cmp -s $(EQUIV_DIR)/synth/mxiq.v $(SYNTH_NETLIST) || \
	  { echo "equiv: synthesis with hints gave another netlist than the flow's $(SYNTH_NETLIST)"; exit 1; }
	@echo "equiv: synthesis with hints gave the flow's netlist"

	@$(call equiv_reference,$(EQUIV_DIR)/in/ref.v,$(EQUIV_DIR)/ref.log) || \
	  { tail -5 $(EQUIV_DIR)/ref.log; echo "equiv: no reference from the RTL"; exit 1; }

	@LAYOUT_DB=$(FLOW_RESULTS)/$(EQUIV_STAGE).odb NETLIST=$(EQUIV_DIR)/$(EQUIV_STAGE).v \
	  $(PNR_TOOL) -exit $(abspath scripts/write_netlist.tcl) > $(EQUIV_DIR)/write_netlist.log 2>&1 || \
	  { tail -5 $(EQUIV_DIR)/write_netlist.log; echo "equiv: no netlist of $(EQUIV_STAGE)"; exit 1; }
	@python3 scripts/remove_port.py $(EQUIV_DIR)/$(EQUIV_STAGE).v scan_out $(EQUIV_DIR)/in/netlist.v

	@$(call equiv_job,$(EQUIV_DIR))
	@status=0; $(call equiv_prove,$(EQUIV_DIR),$(EQUIV_DIR)/prove.log) || status=$$?; \
	$(call equiv_verdict,$(EQUIV_DIR)/prove.log) || true; \
	echo "equiv: $(EQUIV_STAGE) netlist against the RTL: $$($(call equiv_exit_meaning,$$status)) (exit $$status)"; \
	[ $$status -eq 0 ]

# The proof must fail on a copy of the netlist whose buffer at rob_cpl_valid is turned into an inverter
EQUIV_FAULT_PORT := rob_cpl_valid
EQUIV_FAULT_DIR = $(EQUIV_DIR)/fault
equiv-fault:
	@test -f $(EQUIV_DIR)/job.yaml || { echo "equiv-fault: no equivalence job in $(EQUIV_DIR), make equiv first"; exit 1; }
	@rm -rf $(EQUIV_FAULT_DIR) && mkdir -p $(EQUIV_FAULT_DIR)/in
	@cp -r $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/ref.v.boxes $(EQUIV_DIR)/in/lib $(EQUIV_DIR)/in/hints $(EQUIV_FAULT_DIR)/in/
	@cp $(EQUIV_DIR)/job.yaml $(EQUIV_FAULT_DIR)/
	@python3 scripts/plant_gate_fault.py $(EQUIV_DIR)/in/netlist.v $(EQUIV_FAULT_PORT) $(EQUIV_FAULT_DIR)/in/netlist.v
	@status=0; $(call equiv_prove,$(EQUIV_FAULT_DIR),$(EQUIV_FAULT_DIR)/prove.log) || status=$$?; \
	$(call equiv_verdict,$(EQUIV_FAULT_DIR)/prove.log) || true; \
	if [ $$status -eq 1 ] && $(call equiv_difference_at,$(EQUIV_FAULT_DIR)/prove.log,$(EQUIV_FAULT_PORT)); then \
	  echo "equiv-fault: the proof found the planted difference at $(EQUIV_FAULT_PORT), as it must"; \
	else \
	  echo "equiv-fault: the proof did not find the planted difference ($$($(call equiv_exit_meaning,$$status)), exit $$status)"; \
	  exit 1; \
	fi
