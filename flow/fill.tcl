# ============================================================================
# fill.tcl  Filler cells in every free site
# ============================================================================

read_db $::env(INPUT)

# Plain fillers only, since decap cells placed after routing can break the
# spacing to wires. The taps stay where the floorplan put them.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

write_db $::env(RESULT)
