# Continuous integration and the equivalence of the placed netlist

include tools/ci_tools.mk

CI_DIR := build/ci
CI_LOGS := $(CI_DIR)/logs
CI_RESULTS := $(CI_DIR)/results
CI_PLACED_DEF := $(CI_DIR)/flow/results/asap7/mxiq/base/3_place.def
SIGNOFF_CONFIG := signoff/mxiq.toml
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

# Threads of each step, fixed so that every run repeats exactly
# The early sign-off times nine pairs of mode and corner one thread each, then audits the three modes. From 7
# cores on it audits all three at once, where 4 and 6 left the shift audit for a second pass of about 250 s.
CI_THREADS := 4
CI_FUNCTION_JOBS := 4
CI_EARLY_JOBS := 7
CI_FLOW_VARS := BUILD=$(CI_DIR)/flow THREADS=$(CI_THREADS) NUM_CORES=$(CI_THREADS) VT_STAGE=3_place

# Steps in the order of the report
# Every step after check-place reads the flow's results, so none of them runs once the flow has failed.
CI_STEPS := ci-function bench-banks check-place ci-early check-floorplan check-floorplan-fault check-vt check-vt-fault \
  equiv equiv-fault
CI_PLACED_STEPS := $(filter-out ci-function bench-banks check-place,$(CI_STEPS))
CI_STEP_TARGETS := $(addprefix ci-step-,$(CI_STEPS))

.PHONY: ci ci-function ci-early equiv equiv-fault $(CI_STEP_TARGETS)

ci:
	@rm -rf $(CI_LOGS) $(CI_RESULTS) && mkdir -p $(CI_LOGS) $(CI_RESULTS)
	@date +%s > $(CI_RESULTS)/begin
	@$(MAKE) --no-print-directory -j 3 --output-sync=target $(CI_STEP_TARGETS) || true
	@passed=0; failed=0; begin=$$(cat $(CI_RESULTS)/begin); \
	echo; printf '%-22s %-6s %7s %7s\n' step result start time; \
	for step in $(CI_STEPS); do \
	  result=FAIL; start=-; seconds=-; \
	  if [ -s $(CI_RESULTS)/$$step ]; then read result start seconds < $(CI_RESULTS)/$$step; fi; \
	  if [ $$result = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  printf '%-22s %-6s %5s s %5s s\n' $$step $$result $$start $$seconds; \
	done; \
	echo "CI took $$(( $$(date +%s) - begin )) s, logs in $(CI_LOGS)"; \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/summary.txt; \
	[ $$failed -eq 0 ]

# Order of the steps
# The function sign-off runs beside the flow, and the early sign-off starts once the layout is placed, beside the
# short checks. The equivalence and the testbench at other bank counts wait for the function sign-off, so that no
# more than about 12 threads run at once (4 and 7 and one short check, then 7 and 4 and 4 for a while).
ci-step-ci-early ci-step-check-floorplan: ci-step-check-place
ci-step-check-floorplan-fault: ci-step-check-floorplan
ci-step-check-vt: ci-step-check-floorplan-fault
ci-step-check-vt-fault: ci-step-check-vt
ci-step-equiv: ci-step-check-vt-fault ci-step-ci-function
ci-step-equiv-fault: ci-step-equiv
ci-step-bench-banks: ci-step-ci-function

# One step with its log, result, start and time
# A step always succeeds here, so that the others go on, and its result is read back from CI_RESULTS. It runs
# in a make of its own, without the jobs and output sync of the schedule, as it would alone. The steps after
# check-place take the flow's results as they are (make -o), so that a source edited during the run can't start
# the flow again under a step that is reading the layout.
CI_STEP_MAKEFLAGS = $(filter-out -j% -O% --jobserver-auth=% --sync-mutex=%,$(MAKEFLAGS))
CI_KEEP_FLOW := -o synth -o floorplan -o place
ci_placed_step = $(filter $*,$(CI_PLACED_STEPS))
$(CI_STEP_TARGETS): ci-step-%:
	@log=$(CI_LOGS)/$*.log; start=$$(date +%s); \
	if [ -n "$(ci_placed_step)" ] && ! grep -q '^pass ' $(CI_RESULTS)/check-place 2> /dev/null; then \
	  echo "the flow failed, so $* was not run" > $$log; result=FAIL; \
	elif MAKEFLAGS="$(CI_STEP_MAKEFLAGS)" $(MAKE) --no-print-directory $* $(CI_FLOW_VARS) \
	  $(if $(ci_placed_step),$(CI_KEEP_FLOW)) > $$log 2>&1; then \
	  result=pass; \
	else \
	  result=FAIL; \
	fi; \
	echo "$$result $$(( start - $$(cat $(CI_RESULTS)/begin) )) $$(( $$(date +%s) - start ))" > $(CI_RESULTS)/$*
	@read result start seconds < $(CI_RESULTS)/$*; \
	printf '%-22s %-4s %5d s\n' $* $$result $$seconds; \
	if [ $$result = pass ]; then tail -n 4 $(CI_LOGS)/$*.log; else tail -n 30 $(CI_LOGS)/$*.log; fi | sed 's/^/    /'

# Function sign-off
# Checks that the pending list covers leave the verdict OPEN, which still passes here.
ci-function:
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(CI_FUNCTION_JOBS) --only $(FUNCTION_CHECKS) --out $(CI_DIR)/signoff-function || \
	  status=$$?; \
	python3 scripts/signoff_verdict.py $(CI_DIR)/signoff-function/report.json --verdicts PARTIAL,OPEN \
	  --checks $(FUNCTION_CHECKS) && [ $$status -eq 0 ]

# Early sign-off of the placed layout, whose best verdict is PARTIAL
ci-early:
	@test -f $(CI_PLACED_DEF) || { echo "ci-early: no placed layout at $(CI_PLACED_DEF)"; exit 1; }
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(CI_EARLY_JOBS) --early $(CI_PLACED_DEF) --out $(CI_DIR)/signoff-early || status=$$?; \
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
