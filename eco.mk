# Metal-only ECO with the spare cells on a routed build, and the sign-off checks of the changed layout

# The routed build that is changed, and the change list. The changed layout is laid out in $(BUILD) as a flow
# build would be, with the start layout beside it, so that sign-off reads it by the same configuration.
ECO_FROM ?= build/release
ECO_LIST ?= flow/eco/rehearsal.eco
ECO_FROM_RESULTS = $(abspath $(ECO_FROM))/results/asap7/mxiq/base
ECO_THREADS ?= 8
# Routing layers of the flow's settings, and the platform's lowest clock layer
ECO_LAYER = $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk)
ECO_MIN_CLK_ROUTING_LAYER ?= M4
ECO_SIGNOFF_OUT ?= build/signoff-eco/mxiq
# The checks that a metal-only change of data nets can move. clocks is left out: it waits for sign-off's audit of
# the constraints (about 90 minutes), and flow/eco_spare.tcl touches no clock net. The rest read what did not change.
ECO_SIGNOFF_CHECKS ?= frozen,equiv,rtl,slack,corners,electrical,parasitics,routing,placement

.PHONY: eco eco-fault eco-signoff

# $(1) change list, $(2) folder of the changed layout, $(3) log
define eco_run
LAYOUT_DB=$(ECO_FROM_RESULTS)/6_final.odb ECO_LIST=$(abspath $(1)) ECO_DB=$(2)/6_1_fill.odb ECO_DEF=$(2)/eco.def \
  ECO_NETLIST=$(2)/eco.v ECO_REPORT=$(2)/eco.rpt MIN_ROUTING_LAYER=$(call ECO_LAYER,MIN_ROUTING_LAYER) \
  MIN_CLK_ROUTING_LAYER=$(ECO_MIN_CLK_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call ECO_LAYER,MAX_ROUTING_LAYER) \
  $(PNR_TOOL) -threads $(ECO_THREADS) -exit $(abspath flow/eco_spare.tcl) > $(3) 2>&1
endef

eco:
	@test -f $(ECO_FROM_RESULTS)/6_final.odb || { echo "eco: no routed layout in $(ECO_FROM_RESULTS)"; exit 1; }
	@test "$(BUILD_DIR)" != "$(abspath $(ECO_FROM))" || { echo "eco: BUILD must not be the build that is changed"; exit 1; }
	@rm -rf $(BUILD_DIR) && mkdir -p $(FLOW_RESULTS) $(BUILD_DIR)/synth
	@cp $(abspath $(ECO_FROM))/synth/mxiq.v $(BUILD_DIR)/synth/mxiq.v
	@cp $(ECO_FROM_RESULTS)/6_final.def $(BUILD_DIR)/start.def
	@$(call eco_run,$(ECO_LIST),$(FLOW_RESULTS),$(BUILD_DIR)/eco.log) || { grep "^ECO FAIL" $(BUILD_DIR)/eco.log || \
	  tail -5 $(BUILD_DIR)/eco.log; exit 1; }
	@grep "^ECO" $(BUILD_DIR)/eco.log
	@# The changed layout takes the place of the filled one, and the flow's last stages write the final views
	@# and the GDS from it as they do from the flow's own.
	@cp $(ECO_FROM_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	@$(ORFS) do-6_report do-gds > $(BUILD_DIR)/eco_final.log 2>&1 || { tail -5 $(BUILD_DIR)/eco_final.log; exit 1; }
	@for file in 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds; do \
	  [ -f $(FLOW_RESULTS)/$$file ] || { echo "eco: the final stages wrote no $$file"; exit 1; }; done
	@echo "eco: final views and GDS of the changed layout in $(FLOW_RESULTS)"

# Change lists that name a pin the block does not have, or a clock pin, must stop the change before anything is
# routed: each planted list with the message it must give
ECO_FAULTS := eco_unknown_pin:has.no.input.pin eco_clock_pin:is.on.the.clock.net
eco-fault:
	@mkdir -p $(BUILD_DIR)/eco-fault
	@for fault in $(ECO_FAULTS); do \
	  name=$${fault%%:*}; message=$$(echo $${fault#*:} | tr . ' '); log=$(BUILD_DIR)/eco-fault/$$name.log; \
	  if $(call eco_run,tests/faults/$$name.eco,$(BUILD_DIR)/eco-fault,$$log); then \
	    echo "eco-fault: the change went through with $$name"; exit 1; fi; \
	  grep -q "^ECO FAIL: .*$$message" $$log || \
	    { echo "eco-fault: $$name failed for another reason ($$log)"; exit 1; }; \
	  grep "^ECO FAIL" $$log; \
	done
	@echo "eco-fault: both planted change lists failed, as they must"

eco-signoff:
	@mkdir -p $(dir $(ECO_SIGNOFF_OUT))
	signoff run signoff/mxiq_eco.toml -D build=$(BUILD) --only $(ECO_SIGNOFF_CHECKS) --out $(ECO_SIGNOFF_OUT)
