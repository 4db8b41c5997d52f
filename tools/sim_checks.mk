# Simulator command lines of the project's own checks; checks.mk includes this file.

SIM_TOOL ?= poppy

# Four-state run of a file list: $(1) file list, $(2) top, $(3) threads, $(4) log
sim_check_rtl = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 --threads $(3) > $(4) 2>&1

# The same on a netlist with the cell models, whose timing is left out
sim_check_netlist = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 --threads $(3) -nospecify > $(4) 2>&1
