# Tools of the flow and their command lines; the top Makefile includes this file.

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= /usr/local/bin/laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# Synthesis
SYNTH_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))synth.tcl)
SYNTH_CMD = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Cell count, register count and clock estimate from a synthesis log
synth_summary = grep -E "^Note: \[FLOW-040\]" $(1) || true

# Cells of each kept unit, from the cell report of a run with the units apart
synth_unit_counts = awk '/^=== / { unit = ($$2 == "design" ? "total" : $$2) } / cells$$/ { printf "%-18s %7d\n", unit, $$1 }' \
  $(1)/cells.rpt

# Place and route: the stock flow with the router as its OpenROAD
# The router's tree builder spends skew on timing unless -max_skew bounds it. After detailed routing the
# router's own repair command runs from a hook of this folder.
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_TOOL_VARS = OPENROAD_EXE=$(PNR_TOOL) CTS_TOOL_ARGS="-max_skew 40" POST_DETAIL_ROUTE_TCL=$(TOOLS_DIR)/post_route.tcl
ROUTE_TOOL_HOOKS = $(TOOLS_DIR)/post_route.tcl
