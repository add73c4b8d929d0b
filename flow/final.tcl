# ============================================================================
# final.tcl  Final database, DEF and netlist
# ============================================================================

read_db $::env(INPUT)

global_connect
check_placement -verbose

write_db      $::env(RESULT)
write_def     $::env(RESULT_DEF)
write_verilog $::env(RESULT_VERILOG)
