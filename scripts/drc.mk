# DRC on every window of the die
# The drc check judges 84 of the die's 418 windows in one run, and the seed
# fixes the draw for a layout. These seeds reached 382 of the 418 windows on
# the release 1.1 layout (runs/drc_windows.rst); on a new layout they draw
# other windows, and the union is a record of what was judged, not a target.
# Each draw takes two cores, so `make -j 2 -k drc-windows` keeps to four.
# DRC_DEFAULT=$(B)/signoff/blit_engine reuses the default draw of a whole run.
# DRC_CONFIG=signoff/blit_engine.toml draws with the 1.0 GHz grade; the layout is the same.

DRC_SEEDS ?= 26 4 32 13 27 31 19 6 7 9 205 1 3 8 10 11 16
DRC_CONFIG ?= signoff/blit_engine_1g2.toml
DRC_DIR ?= $(B)/signoff/drc_windows
DRC_DEFAULT ?= $(DRC_DIR)/default
DRC_DRAWS := $(DRC_DEFAULT)/report.json $(foreach seed,$(DRC_SEEDS),$(DRC_DIR)/seed$(seed)/report.json)

.PHONY: drc-windows

drc-windows: $(DRC_DRAWS)
	$(PYTHON) scripts/drc_windows.py --brief --passed --json $(DRC_DIR)/windows.json \
	    default=$(DRC_DEFAULT) $(foreach seed,$(DRC_SEEDS),$(seed)=$(DRC_DIR)/seed$(seed))

$(DRC_DIR)/default/report.json:
	signoff run $(DRC_CONFIG) --only drc -j 2 -D build=$(BUILD_DIR) --out $(DRC_DIR)/default

$(DRC_DIR)/seed%/report.json:
	signoff run $(DRC_CONFIG) --only drc --seed $* -j 2 -D build=$(BUILD_DIR) --out $(DRC_DIR)/seed$*
