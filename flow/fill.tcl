# ============================================================================
# fill.tcl  Filler cells in every free site
# ============================================================================

read_db $::env(INPUT)

# Plain fillers only, since decap cells placed after routing can break the
# spacing to wires. The taps stay where the floorplan put them. Each flavour
# needs fillers of its own implant, or the placer stops with DPL-0050.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULT)
