# Routing settings

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_detail_route.tcl

# Fillers
# The clock gates come from the RVT library, and a gap beside an RVT cell
# takes an RVT filler, so fillers of all three flavours are offered.
export FILL_CELLS = $(foreach flavour,L SL R,$(addsuffix $(flavour),$(FILL_CELLS_T)))
