# ============================================================================
# handoff_abstract.tcl  LEF abstract and netlist of the block
# ============================================================================

read_db $::env(INPUT)

write_abstract_lef -bloat_occupied_layers $::env(LEF)

# Fillers and taps carry no signal, so the netlist leaves them out
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(VERILOG)
write_verilog $::env(PHYSICAL_VERILOG)
