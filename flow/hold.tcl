# ============================================================================
# hold.tcl  Hold repair with the slowest buffer flavour, and slew repair
# ============================================================================

# Hold buffers come from the RVT buffers alone, the slowest approved flavour,
# so that each buffer buys the most delay. Scan enable is left free, so that
# the shift paths between scan neighbours are repaired too.
proc repair_hold {margin} {
  set withheld [lmap cell [get_lib_cells $::dont_use] {get_name $cell}]
  set faster {}
  foreach cell [get_lib_cells {*/BUF*_ASAP7_75t_L */BUF*_ASAP7_75t_SL}] {
    if {[get_name $cell] ni $withheld} {
      lappend faster $cell
    }
  }
  set_dont_use $faster
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $margin -allow_setup_violations
  set_case_analysis 0 [get_ports scan_en]
  unset_dont_use $faster
}

# Slew and capacitance are repaired with scan_en free of the mode's case
# analysis, as at placement. Under it the scan-enable nets are constant and
# repair_design passes them over. The clock-gate clones of the tree stage
# add about 930 test-enable pins to those nets, and in run route_release
# 951 of them ended over the slew limit on the routed database.
proc repair_slew {args} {
  unset_case_analysis [get_ports scan_en]
  repair_design {*}$args
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Slew on extracted wires
# ----------------------------------------------------------------------------

# Pins over the slew limit at any corner on the parasitics now loaded, with
# scan_en free. A line of the timer's report that is not understood stops
# the stage.
proc slew_violators {} {
  unset_case_analysis [get_ports scan_en]
  set pins {}
  foreach corner $::env(CORNERS) {
    tee -quiet -variable text [list report_check_types -max_slew -violators -corner $corner]
    foreach line [split $text "\n"] {
      if {[regexp {^\s*$} $line] || [regexp {^max slew} $line] || [regexp {^-+$} $line]
          || [regexp {^Pin\s+Limit\s+Slew\s+Slack} $line]} {
        continue
      }
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
        set_case_analysis 0 [get_ports scan_en]
        error "slew_violators: unread line of the slew report at $corner: $line"
      }
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  return $pins
}

# Each net with a pin over the limit gets a buffer halfway from its driver to
# the centre of its failing loads, driving the loads nearer to that centre
# than to the driver, so that each half of the long wire has a driver of its
# own. The estimates that repair_design uses after routing can miss the
# resistance of a long routed net, so these nets are split on the extracted
# wires.
proc split_slew_nets {pins stage} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  # The timer prints instance names without the escapes that the database
  # keeps in them, so the pins are looked up through the timer
  set nets [dict create]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      puts "split_slew_nets: $name is not a cell pin"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] ne "NULL"} {
      dict lappend nets [[$iterm getNet] getName] $iterm
    }
  }

  set added 0
  dict for {name failing} $nets {
    set net [$block findNet $name]
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || ![llength $loads]} {
      puts "split_slew_nets: $name left alone, [llength $loads] loads"
      continue
    }
    set failing_loads {}
    foreach iterm $failing {
      if {[$iterm isInputSignal]} {
        lappend failing_loads $iterm
      }
    }
    if {![llength $failing_loads]} {
      set failing_loads $loads
    }

    # Centre of the failing loads
    set sum_x 0
    set sum_y 0
    foreach iterm $failing_loads {
      lassign [centre [[$iterm getInst] getBBox]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $failing_loads]}]
    set centre_y [expr {$sum_y / [llength $failing_loads]}]
    lassign [centre [[$driver getInst] getBBox]] driver_x driver_y

    set group {}
    foreach iterm $loads {
      lassign [centre [[$iterm getInst] getBBox]] x y
      set to_centre [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      set to_driver [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$to_centre < $to_driver || $iterm in $failing_loads} {
        lappend group [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    set cell [expr {[llength $group] > 16 ? "BUFx8_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]
    set location [list [expr {($centre_x + $driver_x) / 2.0 / $micron}] [expr {($centre_y + $driver_y) / 2.0 / $micron}]]
    if {[catch {insert_buffer -load_pins $group -net $name -buffer_cell $cell -location $location \
                  -buffer_name ${stage}_slew -net_name ${stage}_slew_net} message]} {
      puts "split_slew_nets: $name not split: $message"
      continue
    }
    puts "split_slew_nets: $name, [llength $failing] failing pins, $cell for [llength $group] of [llength $loads] loads"
    incr added
  }
  return $added
}
