# One-pipe blit engine on the asap7 platform: the blit engine's settings,
# with the derivative's own names, netlist, constraints, outline and pins

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export DESIGN_NAME = blit_engine_1p
export DESIGN_NICKNAME = blit_engine_1p

# Synthesis
export SYNTH_NETLIST_FILES = $(BLIT_BUILD)/synth/blit_engine_1p.v
export SDC_FILE = $(PROJECT_DIR)/constraints/blit_engine_1p.sdc

# Floorplan
# The outline follows the blit engine's rule from the layout flow's first
# synthesis of the derivative, 40,949 cells (floorplan document, one-pipe
# derivative), and is frozen at the derivative's RTL freeze.
export BLIT_DIE_WIDTH = 148.392
export BLIT_DIE_HEIGHT = 123.660
export BLIT_PIN_PLAN = $(FLOW_DIR)/pin_plan_1p.csv

# Placement
# Boxes of the control band and the encoder loop in the derivative's first
# placement (scripts/spare_cells.py --boxes), x1 y1 x2 y2 in um
export BLIT_SPARE_BOXES = 120.0 14.0 146.0 74.0 96.0 36.0 115.0 70.0
