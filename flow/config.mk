# Blit engine on the asap7 platform

export DESIGN_NAME = blit_engine
export DESIGN_NICKNAME = blit_engine
export PLATFORM = asap7

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Libraries
# LVT is the main flavour and SLVT the fast one. The RVT sequential library is
# read for ICGx1_ASAP7_75t_R, the one clock gate that synthesis uses.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
NLDM_DIR = $(PLATFORM_DIR)/lib/NLDM
MACRO_LIBS = $(NLDM_DIR)/fakeregfile_128x64.lib $(NLDM_DIR)/fakeregfile_64x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(NLDM_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(NLDM_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib $(MACRO_LIBS)
export ADDITIONAL_LIBS = $(NLDM_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(MACRO_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
# The netlist comes from the project's own synthesis step.
export SYNTH_NETLIST_FILES = $(BLIT_BUILD)/synth/blit_engine.v
export SDC_FILE = $(PROJECT_DIR)/constraints/blit_engine.sdc
export BLIT_SDC = $(SDC_FILE)
export BLIT_MODE = flow

# Floorplan
# The outline is frozen at RTL freeze (16ce929): a 219.672 x 183.060 um die
# with a 2.16 um core ring. flow/floorplan.tcl sets DIE_AREA and CORE_AREA
# from these and prints the outline that the utilization and aspect below
# would derive from the netlist at hand.
export BLIT_DIE_WIDTH = 219.672
export BLIT_DIE_HEIGHT = 183.060
export BLIT_UTILIZATION = 0.53
export BLIT_ASPECT = 1.2
export BLIT_CORE_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
# Spare cell groups are placed as fixed cells before global placement
# (floorplan document, section Spare cells).
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/spares.tcl
# Control band and the encoder loops of pipes 0 and 1 in the routed release
# 1.2 layout, x1 y1 x2 y2 in um, where the groups also stand at tile corners
export BLIT_SPARE_BOXES = 182.0 81.0 217.0 112.0 134.0 146.0 162.0 173.0 134.0 10.0 162.0 37.0
export PLACE_DENSITY = 0.62
# Every port gets a BUFx2 from placement's port buffering, and
# flow/global_place.tcl gives the outputs a BUFx4 once they are placed.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl

# Reports
export SKIP_REPORT_METRICS = 1

# Later stages
# Each stage after placement keeps its settings in a file of its own, so the
# build redoes only the stages whose settings changed.
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/final.mk
