# Fill cells ahead of detailed routing

# Place the fill cells before the router runs, so that it routes around
# their rails; placed after it, they can break spacing to its wires.
filler_placement $::env(FILL_CELLS)
check_placement
