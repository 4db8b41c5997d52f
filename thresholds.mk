# The cell thresholds of the project: the one list from which every LEF and Liberty list of the build, the flow,
# the checks, the pictures, the drop analysis and the hand-off is made. The layout flow includes it too.

# LVT first, since the flow takes flops, clock buffers and tie, tap and fill cells from the first threshold. RVT
# for the kit cells that the RTL instantiates. SLVT only where repair puts it on a failing setup path.
CELL_VTS := LVT RVT SLVT
# Thresholds that synthesis, design and hold repair, the clock tree, spare cells and fill never take; the flow's
# setup repair alone may, after placement, after the tree and after routing.
SETUP_ONLY_VTS := SLVT
BASE_VTS := $(filter-out $(SETUP_ONLY_VTS),$(CELL_VTS))

# The kit's tag of a threshold in cell and file names: LVT L, RVT R, SLVT SL
vt_tag = $(patsubst %VT,%,$(1))
CELL_VT_TAGS := $(foreach vt,$(CELL_VTS),$(call vt_tag,$(vt)))
SETUP_ONLY_VT_TAGS := $(foreach vt,$(SETUP_ONLY_VTS),$(call vt_tag,$(vt)))

VT_PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
VT_LIB_DIR = $(VT_PLATFORM_DIR)/lib/NLDM

# Cell LEFs of the given thresholds
vt_cell_lefs = $(foreach vt,$(1),$(VT_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# Liberty files of the given thresholds at a corner (SS, TT or FF), one file a library
vt_cell_libs = $(foreach vt,$(1),$(foreach group,INVBUF_$(vt)_$(2)_nldm_220122.lib.gz SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz \
  AO_$(vt)_$(2)_nldm_211120.lib.gz OA_$(vt)_$(2)_nldm_211120.lib.gz SEQ_$(vt)_$(2)_nldm_220123.lib,\
  $(VT_LIB_DIR)/asap7sc7p5t_$(group)))

MACRO_LEF_FILES = $(VT_PLATFORM_DIR)/lef/fakeram7_64x256.lef $(VT_PLATFORM_DIR)/lef/fakeregfile_32x46.lef
MACRO_LIB_FILES = $(VT_LIB_DIR)/fakeram7_64x256.lib $(VT_LIB_DIR)/fakeregfile_32x46.lib

# The lists that the build hands on
CELL_LEFS = $(call vt_cell_lefs,$(CELL_VTS)) $(MACRO_LEF_FILES)
CHECK_LIB_FILES = $(call vt_cell_libs,$(CELL_VTS),SS) $(MACRO_LIB_FILES)
TYPICAL_LIB_FILES = $(call vt_cell_libs,$(CELL_VTS),TT) $(MACRO_LIB_FILES)
FAST_LIB_FILES = $(call vt_cell_libs,$(CELL_VTS),FF) $(MACRO_LIB_FILES)
