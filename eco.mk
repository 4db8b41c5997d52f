# Metal-only ECO with the spare cells on a routed layout, and the checks of the ECO scripts
# It is not part of the build at this commit: the ECO of release 1.1 runs with the Makefile of commit 98cbe0c.

# The routed build that is changed, by default the build itself, which the planted change lists read. A change
# list must be named (ECO_LIST), and BUILD then names the ECO build. The changed layout is laid out in the ECO build as a flow
# build would be, with the start layout and the release files that the change keeps beside it, so that sign-off and
# the own checks read it as they read a flow build.
ECO_FROM ?= $(BUILD)
ECO_FROM_RESULTS = $(abspath $(ECO_FROM))/results/asap7/mxiq/base
ECO_THREADS ?= 8
# Routing layers of the flow's settings, and the platform's lowest clock layer
ECO_LAYER = $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk)
ECO_MIN_CLK_ROUTING_LAYER ?= M4

# $(1) change list, $(2) folder of the changed layout, $(3) log, $(4) routed layout (the start by default)
define eco_run
LAYOUT_DB=$(or $(4),$(ECO_FROM_RESULTS)/6_final.odb) ECO_LIST=$(abspath $(1)) ECO_DB=$(2)/6_1_fill.odb ECO_DEF=$(2)/eco.def \
  ECO_NETLIST=$(2)/eco.v ECO_REPORT=$(2)/eco.rpt MIN_ROUTING_LAYER=$(call ECO_LAYER,MIN_ROUTING_LAYER) \
  MIN_CLK_ROUTING_LAYER=$(ECO_MIN_CLK_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call ECO_LAYER,MAX_ROUTING_LAYER) \
  $(PNR_TOOL) -threads $(ECO_THREADS) -exit $(abspath flow/eco_spare.tcl) > $(3) 2>&1
endef

# Patched copy of the RTL, the testbench and the hand-off's BIST description
# The change of the function stands as patches in eco/, which apply to a copy in the ECO build, so that rtl/, tb/
# and doc/handoff/ stay those of the layout that is changed. The copy has its own design description, which names
# its files, and its synthesized netlist is the reference of the equivalence proof; it is never laid out. The register tables of
# the copy's BIST description are written again from the copy's RTL.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPY = $(BUILD_DIR)/patched
ECO_COPY_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_COPY)/design.json"))["files"]))')

.PHONY: eco-copy eco-synth

eco-copy:
	@rm -rf $(ECO_COPY) && mkdir -p $(ECO_COPY)
	@cp -r rtl tb $(ECO_COPY)/
	@mkdir -p $(ECO_COPY)/doc && cp -r doc/handoff $(ECO_COPY)/doc/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -F0 --no-backup-if-mismatch -d $(ECO_COPY) < $$patch || { echo "eco-copy: $$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/bist_map.py --root $(ECO_COPY) doc/handoff/mxiq_bist.rst > /dev/null
	@python3 scripts/eco_design.py design.json $(BUILD)/patched > $(ECO_COPY)/design.json
	@echo "eco-copy: $(words $(ECO_PATCHES)) patches applied in $(ECO_COPY)"

eco-synth: eco-copy
	@mkdir -p $(BUILD_DIR)/synth
	@SYNTH_RTL="$(abspath $(ECO_COPY_RTL))" SYNTH_PARAMETERS="NUM_BANKS=$(NUM_BANKS)" SYNTH_KEEP_UNITS= \
	  SYNTH_NETLIST=$(BUILD_DIR)/synth/mxiq.v SYNTH_REPORTS=$(BUILD_DIR)/synth \
	  $(SYNTH_CMD) > $(BUILD_DIR)/synth/synth.log 2>&1 || { tail -20 $(BUILD_DIR)/synth/synth.log; exit 1; }
	@$(call synth_summary,$(BUILD_DIR)/synth/synth.log)

.PHONY: eco eco-fault eco-guard-fault

# Release files that the change leaves as they were: the placement that the floorplan and Vt checks read, the
# bump sites, the constraints of the filled layout and the final DEF as the start of the frozen check
eco:
	@test -n "$(ECO_LIST)" || { echo "eco: name the change list with ECO_LIST"; exit 1; }
	@test -f $(ECO_FROM_RESULTS)/6_final.odb || { echo "eco: no routed layout in $(ECO_FROM_RESULTS)"; exit 1; }
	@test "$(BUILD_DIR)" != "$(abspath $(ECO_FROM))" || { echo "eco: BUILD must not be the build that is changed"; exit 1; }
	@rm -rf $(BUILD_DIR) && mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS)
	@{ echo "ECO build: no flow stage runs here"; echo "from $(ECO_FROM)"; echo "list $(ECO_LIST)"; } > $(ECO_BUILD_MARK)
	@$(MAKE) --no-print-directory eco-synth BUILD=$(BUILD)
	@cp $(ECO_FROM_RESULTS)/3_place.def $(ECO_FROM_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/
	@cp $(abspath $(ECO_FROM))/bumps.toml $(BUILD_DIR)/bumps.toml
	@cp $(ECO_FROM_RESULTS)/6_final.def $(BUILD_DIR)/start.def
	@$(call eco_run,$(ECO_LIST),$(FLOW_RESULTS),$(BUILD_DIR)/eco.log) || { grep "^ECO FAIL" $(BUILD_DIR)/eco.log || \
	  tail -5 $(BUILD_DIR)/eco.log; exit 1; }
	@grep "^ECO" $(BUILD_DIR)/eco.log
	@# The changed layout takes the place of the filled one, and the flow's last stages write the final views
	@# and the GDS from it as they do from the flow's own.
	@$(ORFS) do-6_report do-gds > $(BUILD_DIR)/eco_final.log 2>&1 || { tail -5 $(BUILD_DIR)/eco_final.log; exit 1; }
	@for file in 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds; do \
	  [ -f $(FLOW_RESULTS)/$$file ] || { echo "eco: the final stages wrote no $$file"; exit 1; }; done
	@echo "eco: final views and GDS of the changed layout in $(FLOW_RESULTS)"

# Change lists that name a pin or a port that the block does not have, or a clock pin, must stop the change before
# anything is routed: each planted list with the message it must give. In an ECO build they are tried on its own
# layout.
ECO_FAULT_DB = $(if $(IS_ECO_BUILD),$(FLOW_RESULTS)/6_final.odb,$(ECO_FROM_RESULTS)/6_final.odb)
ECO_FAULTS := eco_unknown_pin:has.no.input.pin eco_clock_pin:is.on.the.clock.net eco_unknown_signal:has.no.input.port
eco-fault:
	@mkdir -p $(BUILD_DIR)/eco-fault
	@for fault in $(ECO_FAULTS); do \
	  name=$${fault%%:*}; message=$$(echo $${fault#*:} | tr . ' '); log=$(BUILD_DIR)/eco-fault/$$name.log; \
	  if $(call eco_run,tests/faults/$$name.eco,$(BUILD_DIR)/eco-fault,$$log,$(ECO_FAULT_DB)); then \
	    echo "eco-fault: the change went through with $$name"; exit 1; fi; \
	  grep -q "^ECO FAIL: .*$$message" $$log || \
	    { echo "eco-fault: $$name failed for another reason ($$log)"; exit 1; }; \
	  grep "^ECO FAIL" $$log; \
	done
	@echo "eco-fault: every planted change list failed, as it must"

# The guard must stop a flow stage in an ECO build: a make of the layout in a scratch folder marked as one
ECO_GUARD_DIR = $(BUILD)/eco-guard/build
ECO_GUARD_LOG = $(BUILD)/eco-guard/make.log
eco-guard-fault:
	@rm -rf $(ECO_GUARD_DIR) && mkdir -p $(ECO_GUARD_DIR)
	@echo "ECO build: no flow stage runs here" > $(ECO_GUARD_DIR)/eco_build.txt
	@if $(MAKE) --no-print-directory gds BUILD=$(ECO_GUARD_DIR) > $(ECO_GUARD_LOG) 2>&1; then \
	  echo "eco-guard-fault: a flow stage ran in an ECO build"; exit 1; fi
	@grep "refused" $(ECO_GUARD_LOG)
	@if [ -e $(ECO_GUARD_DIR)/synth ] || [ -e $(ECO_GUARD_DIR)/stamps ]; then \
	  echo "eco-guard-fault: the refused make still wrote into the ECO build"; exit 1; fi
	@grep -q "^synth: refused, .* is an ECO build" $(ECO_GUARD_LOG) || \
	  { echo "eco-guard-fault: the make failed for another reason ($(ECO_GUARD_LOG))"; exit 1; }
	@echo "eco-guard-fault: the flow's first stage was refused in an ECO build, as it must be"
