# ============================================================================
# final.tcl  Final database, DEF and netlist
# ============================================================================

read_db $::env(INPUT)

global_connect
check_placement -verbose

# Where the ECO stage moved an output port to a buffer of its own, the net
# left behind keeps the port's name, and the netlist writer would join it
# to the port. Such a net is renamed.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    set name "final_port_net_[regsub -all {[\[\]]} [$bterm getName] _]"
    if {![$net rename $name]} {
      error "final: net [$net getName] could not be renamed to $name"
    }
    puts "final: net of [$bterm getName] renamed to $name"
  }
}

write_db  $::env(RESULT)
write_def $::env(RESULT_DEF)

# Fillers and taps have no Liberty view, so the netlist leaves them out
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(RESULT_VERILOG)
