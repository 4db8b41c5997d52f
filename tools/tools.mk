# Tools of the flow and their command lines; the top Makefile includes this file.

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= /usr/local/bin/laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# Synthesis
SYNTH_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))synth.tcl)
SYNTH_CMD = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Place and route: the stock flow with the router as its OpenROAD
FLOW_TOOL_VARS = OPENROAD_EXE=$(PNR_TOOL)
