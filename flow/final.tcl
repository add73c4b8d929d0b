# ============================================================================
# final.tcl  Final database, DEF and netlist
# ============================================================================

read_db $::env(INPUT)

global_connect
check_placement -verbose

write_db  $::env(RESULT)
write_def $::env(RESULT_DEF)

# Fillers and taps have no Liberty view, so the netlist leaves them out
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(RESULT_VERILOG)
