# ============================================================================
# handoff_flat.tcl  Flat timing of one port path for the view check
# ============================================================================

read_db $::env(INPUT)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# The same port budget of 0 as the wrapper of the timing model
set_input_delay 0 -clock clk [get_ports $::env(CHECK_PORT)]
set flat_slack [get_property [lindex [find_timing_paths -from [get_ports $::env(CHECK_PORT)] -path_delay max] 0] slack]
puts [format "handoff_check: flat path from %s at SS, slack %.1f ps" $::env(CHECK_PORT) $flat_slack]

set stream [open $::env(RESULT) w]
puts $stream "flat_slack_ps $flat_slack"
set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
puts $stream "ports $ports"
close $stream
