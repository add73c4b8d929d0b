# ============================================================================
# handoff_check.tcl  Hand-off LEF and Liberty read back by their users
# ============================================================================

# ----------------------------------------------------------------------------
# LEF abstract in OpenROAD
# ----------------------------------------------------------------------------

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_lef $::env(BLOCK_LEF)

set master [[ord::get_db] findMaster $::env(DESIGN)]
if {$master eq "NULL"} {
  error "handoff_check: $::env(BLOCK_LEF) holds no macro $::env(DESIGN)"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set signal_pins 0
set supply_layers {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  } else {
    incr signal_pins
  }
}
set supply_layers [lsort -unique $supply_layers]
puts [format "handoff_check: LEF %s %.3f x %.3f um, %d signal pins, supply pins on %s" \
  [$master getName] [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
  $signal_pins $supply_layers]
if {"M9" ni $supply_layers} {
  error "handoff_check: the LEF has no supply pin on M9"
}

# ----------------------------------------------------------------------------
# Liberty at SS in OpenSTA, through a wrapper of one instance
# ----------------------------------------------------------------------------

read_liberty $::env(BLOCK_LIB)
# The wrapper's ports follow the LEF pins, buses by their highest bit
set buses [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set base $name
  set index -1
  regexp {^(.*)\[(\d+)\]$} $name -> base index
  dict set buses $base [expr {max($index, [dict exists $buses $base] ? [dict get $buses $base] : -1)}]
  dict set directions $base [expr {[$mterm getIoType] eq "INPUT" ? "input" : "output"}]
}

set wrapper [file join $::env(WORK_DIR) wrapper.v]
set stream [open $wrapper w]
puts $stream "module wrapper ([join [dict keys $buses] {, }]);"
dict for {base high} $buses {
  set direction [dict get $directions $base]
  puts $stream [expr {$high < 0 ? "  $direction $base;" : "  $direction \[$high:0\] $base;"}]
}
set connections [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}]
puts $stream "  $::env(DESIGN) block ([join $connections {, }]);"
puts $stream "endmodule"
close $stream

read_verilog $wrapper
link_design wrapper
# The model holds the block's clock insertion in its arcs, which count only
# with a propagated clock, and the parent adds the uncertainty of the block's
# own constraints
create_clock -name clk -period 1250 [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 40 [all_clocks]
set_input_delay 0 -clock clk [get_ports $::env(CHECK_PORT)]
set model_slack [get_property [lindex [find_timing_paths -from [get_ports $::env(CHECK_PORT)] -path_delay max] 0] slack]
puts [format "handoff_check: Liberty path from %s at SS, slack %.1f ps" $::env(CHECK_PORT) $model_slack]

set stream [open $::env(RESULT) w]
puts $stream "model_slack_ps $model_slack"
puts $stream "lef_pins $signal_pins"
close $stream
