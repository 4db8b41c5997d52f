# Build of mxiq: synthesis, floorplan and placement, with the next stages still to come

include thresholds.mk
include tools/tools.mk
include handoff.mk
include checks.mk
include ci.mk
include clock.mk
include pictures.mk
include cells.mk
include release.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD ?= build/flow
BUILD_DIR := $(abspath $(BUILD))
STAMPS := $(BUILD_DIR)/stamps

# An ECO build (make eco) holds a changed layout beside the release files that the change keeps. No flow stage may
# run in it, and the checks read it without their flow prerequisites.
ECO_BUILD_MARK := $(BUILD_DIR)/eco_build.txt
IS_ECO_BUILD := $(wildcard $(ECO_BUILD_MARK))
flow_prerequisites = $(if $(IS_ECO_BUILD),,$(1))
THREADS ?= 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Sources
RTL_FILES ?= rtl/mxiq_pkg.sv $(filter-out rtl/mxiq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC := constraints/flow.sdc
MODE_SDCS := constraints/func.sdc constraints/bist.sdc constraints/shift.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

# Synthesis settings
# The slow corner's libraries of the base thresholds (thresholds.mk), the macros last since the first file sets the
# time unit.
SYNTH_LIBS := $(call vt_cell_libs,$(BASE_VTS),SS) $(MACRO_LIB_FILES)
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_R
NUM_BANKS ?= 8
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/mxiq.v
UNITS := mxiq_rename mxiq_issue_queue mxiq_sequencer mxiq_trf mxiq_apb mxiq_bist

export SYNTH_TOP := mxiq
export SYNTH_RTL := $(abspath $(RTL_FILES))
export SYNTH_LIBS
export SYNTH_DONT_USE
export SYNTH_CLOCK_GATE
export SYNTH_SDC := $(abspath $(FLOW_SDC))
export SYNTH_THREADS := $(THREADS)

# Layout flow
FLOW_RESULTS := $(BUILD_DIR)/results/asap7/mxiq/base
FLOW_LOGS := $(BUILD_DIR)/logs/asap7/mxiq/base
FLOW_REPORTS := $(BUILD_DIR)/reports/asap7/mxiq/base
FLOORPLAN_INPUTS := flow/config.mk thresholds.mk flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl
PLACE_INPUTS := flow/fences.tcl flow/collar_fence.tcl flow/reset_sync.tcl flow/setup_vts.tcl flow/place_repair.tcl flow/port_buffers.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/export_def.tcl
CTS_INPUTS := flow/setup_vts.tcl flow/pre_cts.tcl flow/post_cts.tcl flow/scan_restitch.tcl flow/shift_repair.tcl constraints/shift.sdc
ORFS = cd $(BUILD_DIR) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(BUILD_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) \
  $(FLOW_TOOL_VARS)

# Run a stage only when the content of its inputs has changed
# $(1) stage name, $(2) input files, $(3) output that must exist, $(4) command
define stage
	@if [ -f $(ECO_BUILD_MARK) ]; then \
	  echo "$(1): refused, $(BUILD) is an ECO build and holds a changed layout ($(ECO_BUILD_MARK))"; exit 1; fi
	@mkdir -p $(STAMPS)
	@hash=$$( { cat $(2); echo '$(strip $(4))'; } | sha256sum | cut -c1-64); \
	if [ -f $(STAMPS)/$(1) ] && [ -e $(3) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  start=$$(date +%s); \
	  { $(4); } || exit 1; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $(STAMPS)/$(1); \
	fi
endef

.PHONY: synth synth-units bank-counts floorplan place timing picture check-place check-floorplan check-floorplan-fault ci-flow \
  cts groute channels route gds picture-final picture-doc check-vt check-vt-fault bumps ir-groups ir-groups-fault signoff clean

synth:
	$(call stage,synth,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,$(SYNTH_NETLIST),\
	  mkdir -p $(SYNTH_DIR) && SYNTH_PARAMETERS="NUM_BANKS=$(NUM_BANKS)" SYNTH_KEEP_UNITS= \
	  SYNTH_NETLIST=$(SYNTH_NETLIST) SYNTH_REPORTS=$(SYNTH_DIR) \
	  $(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; })
	@$(call synth_summary,$(SYNTH_DIR)/synth.log)

# Cell count by unit, from a second run that keeps the unit modules apart
synth-units:
	$(call stage,synth-units,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,$(SYNTH_DIR)/units/cells.rpt,\
	  mkdir -p $(SYNTH_DIR)/units && SYNTH_PARAMETERS="NUM_BANKS=$(NUM_BANKS)" SYNTH_KEEP_UNITS="$(UNITS)" \
	  SYNTH_NETLIST=$(SYNTH_DIR)/units/mxiq.v SYNTH_REPORTS=$(SYNTH_DIR)/units \
	  $(SYNTH_CMD) > $(SYNTH_DIR)/units/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/units/synth.log; exit 1; })
	@$(call synth_unit_counts,$(SYNTH_DIR)/units)

# Cell counts at each allowed bank count, flat and by unit, for choosing NUM_BANKS. Only synthesis runs at
# another count; the floorplan is drawn for 8 banks.
BANK_COUNTS := 6 8 10
bank-counts:
	@for banks in $(BANK_COUNTS); do \
	  $(MAKE) --no-print-directory synth synth-units NUM_BANKS=$$banks BUILD=$(BUILD)/banks/$$banks || exit 1; \
	done
	@{ echo "# Synthesized cells at each bank count (make bank-counts)"; \
	  for banks in $(BANK_COUNTS); do \
	    echo "NUM_BANKS $$banks"; \
	    $(call synth_summary,$(BUILD_DIR)/banks/$$banks/synth/synth.log); \
	    $(call synth_unit_counts,$(BUILD_DIR)/banks/$$banks/synth/units); \
	  done; } > $(BUILD_DIR)/bank_counts.txt
	@cat $(BUILD_DIR)/bank_counts.txt

floorplan: synth
	$(call stage,floorplan,$(STAMPS)/synth $(FLOORPLAN_INPUTS),$(FLOW_RESULTS)/2_floorplan.odb,\
	  mkdir -p $(FLOW_RESULTS) && cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v && \
	  echo "source $(abspath $(FLOW_SDC))" > $(FLOW_RESULTS)/1_2_yosys.sdc && \
	  $(ORFS) do-1_synth do-floorplan)

place: floorplan
	$(call stage,place,$(STAMPS)/floorplan $(PLACE_INPUTS),$(FLOW_RESULTS)/3_place.odb,\
	  $(ORFS) do-place && \
	  LAYOUT_DB=$(FLOW_RESULTS)/3_place.odb LAYOUT_DEF=$(FLOW_RESULTS)/3_place.def \
	  $(PNR_TOOL) -exit $(abspath flow/export_def.tcl) > $(FLOW_LOGS)/3_6_export_def.log 2>&1)

# Tech and cell views for the tools that read DEF
# CELL_LEFS comes from the list of thresholds (thresholds.mk).
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

picture: place
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" LAYOUT_DEF=$(FLOW_RESULTS)/3_place.def \
	  PICTURE=$(BUILD_DIR)/placed.png openroad -exit flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1
	@echo "picture: $(BUILD_DIR)/placed.png"

# Gate on the placed design in every mode: an unmatched constraint, an unconstrained endpoint, an illegal
# macro or an unconnected supply fails it.
# CHECK_LIB_FILES (SS) and FAST_LIB_FILES (FF) come from the list of thresholds (thresholds.mk), one file a library.
# At FF the platform's SIMPLE_RVT file of 211120 is a link to that of 250407, and the list names the first, which
# sign-off reads.
HOLD_SLACK_MARGIN := $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/config.mk)
BASE_DONT_USE_CELLS := $(shell sed -n 's/^export BASE_DONT_USE_CELLS = //p' flow/config.mk)
SETUP_ONLY_DONT_USE := $(foreach tag,$(SETUP_ONLY_VT_TAGS),*_ASAP7_75t_$(tag))
DONT_USE_CELLS := $(BASE_DONT_USE_CELLS) $(SETUP_ONLY_DONT_USE)

check-place: place
	@for sdc in $(MODE_SDCS) $(FLOW_SDC); do \
	  mode=$$(basename $$sdc .sdc); log=$(FLOW_LOGS)/check_place_$$mode.log; \
	  LAYOUT_DB=$(FLOW_RESULTS)/3_place.odb MODE_SDC=$(abspath $$sdc) CHECK_LIB_FILES="$(CHECK_LIB_FILES)" \
	    $(PNR_TOOL) -exit $(abspath flow/check_place.tcl) > $$log 2>&1 || { grep "CHECK\|ERROR" $$log; exit 1; }; \
	  if grep -E "not found|unconstrained endpoint|no clock|\[WARNING STA" $$log; then \
	    echo "check-place: $$mode fails (see $$log)"; exit 1; fi; \
	  echo "check-place: $$mode clean"; \
	done

check-floorplan: $(call flow_prerequisites,place)
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" LAYOUT_DEF=$(FLOW_RESULTS)/3_place.def \
	  FLOW_CONFIG=$(abspath flow/config.mk) openroad -exit scripts/check_floorplan.tcl

# The check must fail on a placement with one macro flipped the wrong way.
check-floorplan-fault: $(call flow_prerequisites,place)
	@sed -E '0,/fakeram7_64x256 \+ FIXED \( ([0-9]+) ([0-9]+) \) FN/s//fakeram7_64x256 + FIXED ( \1 \2 ) N/' \
	  $(FLOW_RESULTS)/3_place.def > $(BUILD_DIR)/flipped_macro.def
	@if TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" LAYOUT_DEF=$(BUILD_DIR)/flipped_macro.def \
	  FLOW_CONFIG=$(abspath flow/config.mk) openroad -exit scripts/check_floorplan.tcl; then \
	  echo "check-floorplan-fault: the check passed a flipped macro"; exit 1; \
	else echo "check-floorplan-fault: the check failed on the flipped macro, as it must"; fi

ci-flow: VT_STAGE := 3_place
ci-flow: check-place check-floorplan check-floorplan-fault check-vt check-vt-fault

cts: place
	$(call stage,cts,$(STAMPS)/place $(CTS_INPUTS),$(FLOW_RESULTS)/4_cts.odb,\
	  $(ORFS) do-cts && \
	  LAYOUT_DB=$(FLOW_RESULTS)/4_cts.odb SHIFT_SDC=$(abspath constraints/shift.sdc) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIBS="$(CHECK_LIB_FILES)" FAST_LIBS="$(FAST_LIB_FILES)" HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" $(PNR_TOOL) -exit $(abspath flow/shift_repair.tcl) > $(FLOW_LOGS)/4_2_shift_repair.log 2>&1)

groute: cts
	$(call stage,groute,$(STAMPS)/cts,$(FLOW_RESULTS)/5_1_grt.odb,$(ORFS) do-5_1_grt)

route: groute
	$(call stage,route,$(STAMPS)/groute $(ROUTE_TOOL_HOOKS) flow/setup_vts.tcl constraints/shift.sdc,$(FLOW_RESULTS)/5_route.odb,\
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Final report, GDS merge and the final DEF that sign-off reads
gds: route
	$(call stage,gds,$(STAMPS)/route flow/pre_final_report.tcl,$(FLOW_RESULTS)/6_final.gds,\
	  $(ORFS) do-finish do-gds)

picture-final: $(call flow_prerequisites,gds)
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" LAYOUT_DEF=$(FLOW_RESULTS)/6_final.def \
	  PICTURE=$(BUILD_DIR)/final.png openroad -exit flow/picture_final.tcl > $(FLOW_LOGS)/picture_final.log 2>&1
	@echo "picture: $(BUILD_DIR)/final.png"

# The small picture of the README, 640 pixels wide, scaled from the build's picture into doc/images
picture-doc: picture-final
	convert $(BUILD_DIR)/final.png -resize 640x $(abspath doc/images/mxiq_layout.png)
	@echo "picture: doc/images/mxiq_layout.png"

# Congestion of the macro channels after global route
channels: groute
	LAYOUT_DB=$(FLOW_RESULTS)/5_1_grt.odb CONGESTION_REPORT=$(FLOW_REPORTS)/congestion_post_recover_power.rpt \
	  CHANNEL_MOUTH_DEPTH=$(shell sed -n 's/^export CHANNEL_MOUTH_DEPTH = //p' flow/config.mk) \
	  $(PNR_TOOL) -exit $(abspath flow/channel_report.tcl) > $(FLOW_REPORTS)/5_1_channels.rpt 2>&1 || \
	  { tail -5 $(FLOW_REPORTS)/5_1_channels.rpt; exit 1; }
	@sed -n '/^channel/,$$p' $(FLOW_REPORTS)/5_1_channels.rpt

# Threshold shares of the layout under sign-off against the specification's 28% of SLVT, and no SLVT hold buffer,
# clock-tree, spare or tie cell. It reads the final DEF (make signoff and the release call), or the placed DEF
# with VT_STAGE=3_place (CI). The fault targets plant a copy of that layout with cells turned into SLVT just over
# the limit (28.1%), and one with a single SLVT hold buffer, and the check must fail on both.
VT_LIMIT := 28
VT_FAULT_SHARE := 28.1
VT_STAGE ?= 6_final
VT_LAYOUT_DEF = $(FLOW_RESULTS)/$(VT_STAGE).def
VT_STAGE_TARGET = $(if $(filter 3_place,$(VT_STAGE)),place,gds)
VT_SLVT_LEF = $(call vt_cell_lefs,$(SETUP_ONLY_VTS))
check-vt: $(call flow_prerequisites,$(VT_STAGE_TARGET))
	python3 scripts/check_vt.py --limit $(VT_LIMIT) $(VT_LAYOUT_DEF)

check-vt-fault: $(call flow_prerequisites,$(VT_STAGE_TARGET))
	@mkdir -p $(BUILD_DIR)/vt
	@python3 scripts/check_vt.py --plant share --share $(VT_FAULT_SHARE) --sl-lef $(VT_SLVT_LEF) \
	  --output $(BUILD_DIR)/vt/slvt_over_limit.def $(VT_LAYOUT_DEF)
	@status=0; python3 scripts/check_vt.py --limit $(VT_LIMIT) $(BUILD_DIR)/vt/slvt_over_limit.def || status=$$?; \
	if [ $$status -ne 1 ]; then echo "check-vt-fault: the check did not fail as it must on the layout at $(VT_FAULT_SHARE)% SLVT (exit $$status)"; exit 1; fi
	@echo "check-vt-fault: the check failed on the layout at $(VT_FAULT_SHARE)% SLVT, as it must"
	@python3 scripts/check_vt.py --plant hold --sl-lef $(VT_SLVT_LEF) --output $(BUILD_DIR)/vt/slvt_hold_buffer.def \
	  $(VT_LAYOUT_DEF)
	@status=0; python3 scripts/check_vt.py --limit $(VT_LIMIT) $(BUILD_DIR)/vt/slvt_hold_buffer.def || status=$$?; \
	if [ $$status -ne 1 ]; then echo "check-vt-fault: the check did not fail as it must on an SLVT hold buffer (exit $$status)"; exit 1; fi
	@echo "check-vt-fault: the check failed on the layout with an SLVT hold buffer, as it must"

# Spare cells of the routed layout: about 1% of the other cells' area (at least 0.9%) and a group within about 40 um
# of every register. The check must fail on the same layout read without the spare groups of the middle and north
# bands.
SPARE_MIN_SHARE := 0.9
SPARE_MAX_DISTANCE := 40
SPARE_ENV = LAYOUT_DB=$(FLOW_RESULTS)/6_final.odb SPARE_MIN_SHARE=$(SPARE_MIN_SHARE) SPARE_MAX_DISTANCE=$(SPARE_MAX_DISTANCE)
.PHONY: check-spares check-spares-fault
check-spares: $(call flow_prerequisites,gds)
	@mkdir -p $(BUILD_DIR)/spares
	@$(SPARE_ENV) $(PNR_TOOL) -exit $(abspath flow/spare_report.tcl) > $(BUILD_DIR)/spares/spares.log 2>&1 || status=$$?; \
	grep -E "^(Spare groups|SPARE)" $(BUILD_DIR)/spares/spares.log; \
	grep -q "^SPARE PASS" $(BUILD_DIR)/spares/spares.log && [ -z "$$status" ]

check-spares-fault: $(call flow_prerequisites,gds)
	@mkdir -p $(BUILD_DIR)/spares
	@if $(SPARE_ENV) SPARE_DROP='spare_[mn]*' $(PNR_TOOL) -exit $(abspath flow/spare_report.tcl) \
	  > $(BUILD_DIR)/spares/fault.log 2>&1; then \
	  echo "check-spares-fault: the check passed the layout without its middle and north spare groups"; exit 1; fi
	@grep -E "^(Spare groups|SPARE)" $(BUILD_DIR)/spares/fault.log
	@grep -q "^SPARE FAIL: register" $(BUILD_DIR)/spares/fault.log || \
	  { echo "check-spares-fault: the run failed for another reason ($(BUILD_DIR)/spares/fault.log)"; exit 1; }
	@echo "check-spares-fault: the check failed on the layout without its middle and north spare groups, as it must"

# Outline and signal pins of the routed layout against release 1.2's LEF abstract (tests/pins, written by
# scripts/pin_table.py from run r21's hand-off package), so that a chip's floorplan takes the block unchanged. The
# check must fail on a copy of the layout with disp_valid moved by one track.
PIN_REFERENCE := tests/pins/mxiq_pins_release_1.2.txt
.PHONY: check-pins check-pins-fault
check-pins: $(call flow_prerequisites,gds)
	python3 scripts/pin_table.py compare $(PIN_REFERENCE) $(FLOW_RESULTS)/6_final.def

check-pins-fault: $(call flow_prerequisites,gds)
	@mkdir -p $(BUILD_DIR)/pins
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  moved = re.sub(r"(- disp_valid \+ NET .*?\+ FIXED \( \d+ )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 144), \
	  text, count=1, flags=re.S); assert moved != text; open(sys.argv[2], "w").write(moved)' \
	  $(FLOW_RESULTS)/6_final.def $(BUILD_DIR)/pins/moved_pin.def
	@status=0; python3 scripts/pin_table.py compare $(PIN_REFERENCE) $(BUILD_DIR)/pins/moved_pin.def \
	  > $(BUILD_DIR)/pins/fault.log 2>&1 || status=$$?; cat $(BUILD_DIR)/pins/fault.log; \
	if [ $$status -eq 1 ] && grep -q "^PINS FAIL: pin disp_valid " $(BUILD_DIR)/pins/fault.log && \
	  [ $$(grep -c "^PINS FAIL" $(BUILD_DIR)/pins/fault.log) -eq 1 ]; then \
	  echo "check-pins-fault: the check failed on the moved disp_valid alone, as it must"; \
	else echo "check-pins-fault: the check did not fail as it must on the moved pin"; exit 1; fi

# Feed points for the drop analysis at the bump sites
BUMP_PITCH := 36
bumps: floorplan
	@test ! -f $(ECO_BUILD_MARK) || { echo "bumps: refused, $(BUILD) is an ECO build"; exit 1; }
	LAYOUT_DB=$(FLOW_RESULTS)/2_floorplan.odb BUMP_PITCH=$(BUMP_PITCH) BUMPS_FILE=$(BUILD_DIR)/bumps.toml \
	  $(PNR_TOOL) -exit $(abspath flow/bumps.tcl) > $(FLOW_LOGS)/bumps.log 2>&1 || { tail -5 $(FLOW_LOGS)/bumps.log; exit 1; }
	@grep Bumps: $(FLOW_LOGS)/bumps.log

# Static IR drop at the bump sites: the functional case with every macro at its stated power, then each BIST group
# with only its own macros on. The check must fail when the block is fed from a single bump a rail.
IR_DIR := $(BUILD_DIR)/ir
POWER_LIB_FILES = $(TYPICAL_LIB_FILES)
# Each macro's active power comes from the limits, and the BIST grouping from the RTL.
MACRO_POWER := $(shell sed -n 's/^macro_mw\.\([a-z0-9_]*\) *= *\([0-9.]*\).*/\1=\2/p' signoff/mxiq.limits.toml)
NUM_GROUPS := $(shell sed -n 's/^ *localparam int NUM_GROUPS = \([0-9]*\);.*/\1/p' rtl/mxiq.sv)
IR_LAYOUT ?= 6_final
IR_ENV = LAYOUT_DB=$(FLOW_RESULTS)/$(IR_LAYOUT).odb LAYOUT_SPEF=$(FLOW_RESULTS)/$(IR_LAYOUT).spef \
  MODE_SDC=$(abspath constraints/func.sdc) POWER_LIB_FILES="$(POWER_LIB_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) \
  MACRO_POWER="$(MACRO_POWER)" NUM_GROUPS="$(NUM_GROUPS)"

ir-groups: $(call flow_prerequisites,gds bumps)
	@mkdir -p $(IR_DIR)
	@$(IR_ENV) BUMPS_FILE=$(BUILD_DIR)/bumps.toml IR_DIR=$(IR_DIR) \
	  $(PNR_TOOL) -exit $(abspath flow/ir_bist_groups.tcl) > $(IR_DIR)/ir_groups.log 2>&1 || status=$$?; \
	grep -E '^(case|func|group[0-9]|IR) ' $(IR_DIR)/ir_groups.log; exit $${status:-0}

ir-groups-fault: $(call flow_prerequisites,gds bumps)
	@mkdir -p $(IR_DIR)/fault
	@{ grep -v '^sources' $(BUILD_DIR)/bumps.toml; \
	  for net in VDD VSS; do grep "^sources.$$net" $(BUILD_DIR)/bumps.toml | sed -E 's/\], \[.*\]$$/]]/'; done; } \
	  > $(IR_DIR)/fault/bumps.toml
	@if $(IR_ENV) BUMPS_FILE=$(IR_DIR)/fault/bumps.toml IR_DIR=$(IR_DIR)/fault \
	  $(PNR_TOOL) -exit $(abspath flow/ir_bist_groups.tcl) > $(IR_DIR)/fault/ir_groups.log 2>&1; then \
	  echo "ir-groups-fault: the check passed a block fed from one bump a rail"; exit 1; fi
	@if grep -q "^IR FAIL" $(IR_DIR)/fault/ir_groups.log; then \
	  echo "ir-groups-fault: the check failed on one bump a rail, as it must"; \
	else echo "ir-groups-fault: the run failed for another reason ($(IR_DIR)/fault/ir_groups.log)"; exit 1; fi

# Sign-off
# make signoff builds the layout to GDS, runs the whole sign-off and then every check of our own with its planted
# fault. The four-state reset check also runs on the routed netlist.
SIGNOFF_OUT ?= $(BUILD)/signoff/mxiq
# A whole run records its main figures in runs/signoff.csv, which later runs are held to
SIGNOFF_FLAGS ?= --record
SIGNOFF_CONFIG ?= signoff/mxiq.toml
OWN_CHECKS := check-xprop check-xprop-fault check-scan check-scan-fault check-collar check-collar-fault \
  check-observation check-observation-fault check-floorplan check-floorplan-fault check-vt check-vt-fault \
  ir-groups ir-groups-fault clock-skew clock-skew-fault check-xprop-netlist check-cells \
  check-cells-fault check-spares check-spares-fault check-pins check-pins-fault

signoff: gds picture-final bumps
	@$(MAKE) --no-print-directory signoff-layout BUILD=$(BUILD) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) \
	  SIGNOFF_OUT=$(SIGNOFF_OUT) SIGNOFF_FLAGS=$(SIGNOFF_FLAGS)

# Four-state reset check on the routed netlist
check-xprop-netlist: $(call flow_prerequisites,gds)
	@$(MAKE) --no-print-directory check-xprop XPROP_NETLIST=$(FLOW_RESULTS)/6_final.v

.PHONY: signoff-layout own-checks check-xprop-netlist

# Whole sign-off of the layout in BUILD and the project's own checks, with nothing built
signoff-layout:
	@mkdir -p $(dir $(SIGNOFF_OUT))
	status=0; \
	  signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD_DIR)/signoff.log || status=1; \
	  $(MAKE) --no-print-directory own-checks BUILD=$(BUILD) || status=1; \
	  [ $$status -eq 0 ]

# Every check of our own, each with its planted fault, on the layout in BUILD, with nothing built
own-checks:
	@passed=0; listed=0; failed=0; \
	  for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check BUILD=$(BUILD) CHECKS_DIR=$(BUILD)/checks SKEW_DIR=$(BUILD)/skew \
	      CELLS_DIR=$(BUILD)/cells CHECKS_LAYOUT_DEF=$(FLOW_RESULTS)/6_final.def > $(BUILD_DIR)/$$check.log 2>&1; then \
	      passed=$$((passed + 1)); echo "PASS $$check"; \
	    elif grep -qE "^$$check([[:space:]]|$$)" signoff/pending; then \
	      listed=$$((listed + 1)); echo "OPEN $$check, listed in signoff/pending ($(BUILD_DIR)/$$check.log)"; \
	    else failed=$$((failed + 1)); echo "FAIL $$check ($(BUILD_DIR)/$$check.log)"; fi; \
	  done; \
	  echo "own checks: $$passed passed, $$listed open and listed, $$failed failed"; \
	  [ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD_DIR)

# Timing of a saved stage in each mode: setup and hold at the slow corner, hold at the fast one.
# make timing STAGE=4_cts, for instance; placement and the tree use placement parasitics, global route its own.
STAGE ?= 3_place
PARASITICS_3_place := placement
PARASITICS_4_cts := placement
PARASITICS_5_1_grt := global_routing
PARASITICS_5_route := extraction
PARASITICS_6_final := extraction
timing:
	@for corner in slow fast; do \
	  libs="$(CHECK_LIB_FILES)"; [ $$corner = fast ] && libs="$(FAST_LIB_FILES)"; \
	  for sdc in $(MODE_SDCS); do \
	    mode=$$(basename $$sdc .sdc); report=$(FLOW_REPORTS)/$(STAGE)_timing_$${mode}_$$corner.rpt; \
	    MODE=$$mode TIMING_CORNER=$$corner LAYOUT_DB=$(FLOW_RESULTS)/$(STAGE).odb MODE_SDC=$(abspath $$sdc) \
	      CHECK_LIB_FILES="$$libs" PARASITICS=$(PARASITICS_$(STAGE)) CLOCK_TREE_BUILT=$(if $(filter 3_place,$(STAGE)),0,1) \
	      PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_TOOL) -exit $(abspath flow/report_timing.tcl) > $$report 2>&1 || \
	      { tail -5 $$report; exit 1; }; \
	    if [ $$corner = slow ]; then grep -E "^(worst slack|tns)" $$report; else grep -E "^(worst slack min|tns min)" $$report; fi | \
	      sed "s/^/$(STAGE) $$mode $$corner: /"; \
	  done; \
	done
