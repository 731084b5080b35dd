# Filler cells ahead of detailed routing
# Decap and filler cells placed after routing can break the spacing to wires
# that are already drawn, so every row is filled before the router runs.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
