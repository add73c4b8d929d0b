# ============================================================================
# handoff_abstract.tcl  LEF abstract and netlist of the block
# ============================================================================

read_db $::env(INPUT)

# Each view is written under a partial name and renamed at the end, so that
# a session stopped while writing leaves no view for make to take as done
set views [list LEF VERILOG PHYSICAL_VERILOG]
foreach view $views {
  file delete $::env($view) $::env($view).part
}

write_abstract_lef -bloat_occupied_layers $::env(LEF).part

# Fillers and taps carry no signal, so the netlist leaves them out
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(VERILOG).part
write_verilog $::env(PHYSICAL_VERILOG).part

foreach view $views {
  if {![file exists $::env($view).part]} {
    error "no view written to $::env($view).part"
  }
}
foreach view $views {
  file rename $::env($view).part $::env($view)
}
