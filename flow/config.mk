# Layout settings of mxiq for OpenROAD-flow-scripts

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
MACRO_LEF_DIR = $(PLATFORM_DIR)/lef
MACRO_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# Design
export PLATFORM = asap7
export DESIGN_NAME = mxiq
export DESIGN_NICKNAME = mxiq
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC = $(SDC_FILE)
# The shift mode's constraints, for the repairs of the paths that only test mode opens
export SHIFT_SDC = $(PROJECT_DIR)/constraints/shift.sdc
export NUM_CORES = 8

# Libraries
# The thresholds come from the project's one list (thresholds.mk): LVT first, so flops, clock buffers and tie, tap
# and fill cells are LVT; RVT for the kit cells that the RTL instantiates; SLVT for setup repair alone.
include $(PROJECT_DIR)/thresholds.mk
export ASAP7_USE_VT = $(CELL_VTS)
export CORNER = WC
export ADDITIONAL_LEFS = $(MACRO_LEF_DIR)/fakeram7_64x256.lef $(MACRO_LEF_DIR)/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(MACRO_LIB_DIR)/fakeram7_64x256.lib $(MACRO_LIB_DIR)/fakeregfile_32x46.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# DFFHQx4 has no scan twin, so it is barred beside the platform's own list, which would otherwise replace this one.
# The clock gates may be sized, but not to the twice as large DC cells. Synthesis puts in the smallest gate, which
# drives its dozen flops only through buffers, and with every gate barred from sizing the tree builder hung 2,037 of
# its 2,743 buffers behind the 1,436 gates (run r14).
# SLVT is barred too, and only the setup repairs after placement, after the tree and after routing free it
# (flow/setup_vts.tcl), so that design repair, hold repair and the tree never take it.
export BASE_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*DC_ASAP7* DFFHQx4*
export SETUP_ONLY_DONT_USE = $(foreach tag,$(SETUP_ONLY_VT_TAGS),*_ASAP7_75t_$(tag))
override export DONT_USE_CELLS = $(BASE_DONT_USE_CELLS) $(SETUP_ONLY_DONT_USE)

# Floorplan
export OUTLINE_UTILIZATION = 48
# Utilization that the layout may fill, which make check-floorplan holds the placed layout to: the area goal of the
# speed grade, at which releases 1.0 and 1.1 routed and signed off in this outline
export PLACED_UTILIZATION_LIMIT = 49.1
export OUTLINE_ASPECT = 1.6
# The core outline fixed at RTL freeze, width and height in um: what the two settings above gave for the frozen
# netlist. The floorplan uses it and still prints the derived outline beside it.
export FROZEN_CORE = 356.400 224.640
export LAYOUT_CELL_GROWTH = 0.12
export NORTH_BAND_SHARE = 0.38
export SOUTH_BAND_SHARE = 0.28
export MACRO_PIN_HALO = 0.54
export MACRO_BACK_HALO = 1.08
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 1.08
export CHANNEL_MOUTH_DEPTH = 4.32
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20
export COLLAR_REACH = 9.0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/fences.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Clock tree
# A BUFx12-class tree. The port registers must stay within 46.9 ps (5% of the period) of the mean arrival, so the tool include adds
# its tree builder's bound on skew (CTS_TOOL_ARGS). Port budgets follow the built tree, so timing repair waits
# for the SDC to be read again.
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# Hold repair at the tree and at global route aims 10 ps past the 8 ps of hold uncertainty that the constraints
# hold, because estimated wires read hold at FF better than the routed layout: a scan link into the APB flops,
# repaired on the tree's placement, lost 10.2 ps by the routed layout in run r15. The repair after routing, on
# extracted wires, aims 5 ps (tools hook).
export HOLD_SLACK_MARGIN = 10
# Scan chains stitched again after the tree, in the order of its leaves, ahead of hold repair (flow/scan_restitch.tcl).
# Stitched by place before the tree, neighbours on a chain hang on branches that part 130 ps up the tree, and shift
# hold repair padded 3,976 of their links (run r14).
export SCAN_RESTITCH = 1

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl
