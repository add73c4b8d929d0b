# ============================================================================
# eco.tcl  Repair on the routed database by incremental routing
# ============================================================================

# ----------------------------------------------------------------------------
# Database and the three corners of sign-off
# ----------------------------------------------------------------------------

# The earlier stages time SS and FF. The routed database is also timed and
# repaired at TT, which sign-off checks too, so it loads its corners here.
read_db $::env(INPUT)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

define_corners slow typical fast
foreach corner {slow typical fast} libs [list $::env(SLOW_LIBS) $::env(TYPICAL_LIBS) $::env(FAST_LIBS)] {
  foreach lib [concat $libs $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}

read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Cells withheld by the approved list, and sequential cells that the repair
# must not choose
set dont_use {DFFHQx4_* SDF* ICG* DHL* DLL* DFFASRHQN* DFFLQ*}
set stream [open $::env(DONT_USE) r]
foreach line [split [read $stream] "\n"] {
  if {[llength $line]} {
    lappend dont_use [lindex $line 0]
  }
}
close $stream
set_dont_use [get_lib_cells $dont_use]
set_routing_layers -signal $::env(SIGNAL_LAYERS)

set block [ord::get_db_block]

# The parasitics come from sessions of their own, since extraction in this
# one would drop the router's patches from the database written below. They
# are read ahead of the constraints, whose port budgets take the register
# nearest the mean clock arrival, and again after them, because a load set
# later is timed wrongly until then.
foreach corner {slow typical fast} spef $::env(SPEF) {
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner {slow typical fast} spef $::env(SPEF) {
  read_spef -corner $corner $spef
}

# ----------------------------------------------------------------------------
# Violations on the routed database
# ----------------------------------------------------------------------------

proc violations {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  unset_case_analysis [get_ports scan_en]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 0 [get_ports scan_en]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  return [list $setup $hold $slew $capacitance]
}

lassign [violations] setup hold slew capacitance
puts [format "eco: before  setup %.1f ps  hold %.1f ps  slew %d  capacitance %d" \
  $setup $hold $slew $capacitance]

# Output ports whose net also feeds logic. The scan order stage joins each
# scan_out to the last flop of its chain, and where that flop's output also
# feeds logic the port buffer was lost.
proc unbuffered_outputs {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    set loads 0
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffered 1
      }
    }
    if {$loads > 0 || !$buffered} {
      lappend ports $bterm
    }
  }
  return $ports
}

set unbuffered [unbuffered_outputs]
puts "eco: [llength $unbuffered] output ports without a buffer of their own"

# The clock edits below are judged inside the repair, so every repair run
# goes through it
set violated [expr {$setup < 0 || $hold < 0 || $slew > 0 || $capacitance > 0 || [llength $unbuffered] || $::env(ECO_REPAIR)}]
if {!$violated} {
  puts "eco: nothing violates, no edit"
} elseif {!$::env(ECO_REPAIR)} {
  puts "eco: report only, no edit"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Pins of a net, to find the nets whose connections the repair changed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

if {$violated && $::env(ECO_REPAIR)} {
  # Place, master and status of every cell, and the pins of every net
  set before {}
  set status {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    dict set status [$inst getName] [$inst getPlacementStatus]
  }
  set connections {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set connections [$net getName] [net_pins $net]
    }
  }

  remove_fillers
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  global_route -start_incremental

  # Each such port gets a buffer beside its pin, as the placement stage gave
  # every port
  set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set core [$block getCoreArea]
  foreach bterm $unbuffered {
    set net [$bterm getNet]
    set name [$bterm getName]
    set buffer [odb::dbInst_create $block $port_master "eco_output_[regsub -all {[\[\]]} $name _]"]
    set output [odb::dbNet_create $block "eco_output_net_[regsub -all {[\[\]]} $name _]"]
    $bterm disconnect
    $bterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco: output buffer for $name"
  }
  global_connect

  # Changed nets are estimated from Steiner trees and the rest keep their
  # extracted parasitics. Buffer trees built from the global routes stored
  # with the database can miss pins (RSZ-0074). repair_timing itself switches
  # to the routes on a routed database.
  est::set_parasitics_src placement

  # --------------------------------------------------------------------------
  # Clock edits
  # --------------------------------------------------------------------------

  # The port clock gates' early branches, tuned at FF on placement
  # parasitics, left some port registers more than sign-off's 62.5 ps ahead
  # of the register mean at SS. A delay buffer goes in front of such a gate
  # until its earliest register is within PORT_SKEW_PS of the mean.
  proc pin_arrival {pin corner} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise 1]
    foreach clock [dict keys $found] {
      if {[dict exists $found $clock $corner]} {
        return [sta::time_sta_ui [dict get $found $clock $corner]]
      }
    }
    return ""
  }

  proc gated_registers {gate} {
    set registers {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match {BUF*} [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[$inst findITerm D] ne "NULL"} {
          lappend registers $inst
        }
      }
    }
    return $registers
  }

  proc earliest {registers corner} {
    set first 1e9
    foreach inst $registers {
      set pin "[$inst getName]/CLK"
      set arrival [pin_arrival $pin $corner]
      if {$arrival ne ""} {
        set first [expr {min($first, $arrival)}]
      }
    }
    return $first
  }

  set port_gates {}
  foreach inst [$block getInsts] {
    if {![string match port_clock_buffer_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    while {$net ne "NULL"} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq "" || [string match ICG* [[$next getMaster] getName]]} {
        if {$next ne ""} {
          lappend port_gates $next
        }
        break
      }
      set net [[$next findITerm Y] getNet]
    }
  }

  set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set delay_count 0
  foreach gate $port_gates {
    set registers [gated_registers $gate]
    sta::worst_slack_cmd max
    set lead [expr {[mean_clock_arrival clk slow] - [earliest $registers slow]}]
    set stages 0
    while {$lead > $::env(PORT_SKEW_PS) && $stages < 6} {
      set clock_pin [$gate findITerm CLK]
      set stage [odb::dbInst_create $block $delay_master "eco_port_delay_$delay_count"]
      set stage_net [odb::dbNet_create $block "eco_port_delay_net_$delay_count"]
      $stage_net setSigType CLOCK
      incr delay_count
      set upstream [$clock_pin getNet]
      $clock_pin disconnect
      [$stage findITerm A] connect $upstream
      [$stage findITerm Y] connect $stage_net
      $clock_pin connect $stage_net
      $stage setLocation {*}[$gate getLocation]
      $stage setPlacementStatus PLACED
      incr stages
      sta::worst_slack_cmd max
      set lead [expr {[mean_clock_arrival clk slow] - [earliest $registers slow]}]
    }
    puts [format "eco: %s, %d delay buffers, earliest register %.1f ps ahead of the mean at SS" \
      [$gate getName] $stages $lead]
  }

  # The SRAM branches were set 60 ps ahead of the register mean at SS on
  # placement parasitics, and the routed register tree came out slower. The
  # buffer of a branch that leads by more than MACRO_LEAD_PS plus 8 ps is
  # made weaker, one drive at a time, and then a small buffer goes in front
  # of the pin. A step that would bring the lead under MACRO_LEAD_PS less
  # 12 ps is undone.
  set macro_target $::env(MACRO_LEAD_PS)
  set weaker {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
              BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
  set stage_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

  proc macro_lead {pin} {
    sta::worst_slack_cmd max
    expr {[mean_clock_arrival clk slow] - [pin_arrival $pin slow]}
  }

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set clock_pin [$inst findITerm clk]
    set pin "[$inst getName]/clk"
    set lead [macro_lead $pin]
    set steps {}
    while {$lead > $macro_target + 8 && [llength $steps] < 5} {
      set branch_net [$clock_pin getNet]
      set driver ""
      foreach iterm [$branch_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set index [lsearch $weaker [[$driver getMaster] getName]]
      if {$index >= 0 && $index + 1 < [llength $weaker]} {
        set old_master [$driver getMaster]
        $driver swapMaster [[ord::get_db] findMaster [lindex $weaker [expr {$index + 1}]]]
        set new_lead [macro_lead $pin]
        if {$new_lead < $macro_target - 12} {
          $driver swapMaster $old_master
          break
        }
        lappend steps "[[$driver getMaster] getName]"
      } else {
        set stage [odb::dbInst_create $block $stage_master "eco_macro_delay_$delay_count"]
        set stage_net [odb::dbNet_create $block "eco_macro_delay_net_$delay_count"]
        $stage_net setSigType CLOCK
        incr delay_count
        $clock_pin disconnect
        [$stage findITerm A] connect $branch_net
        [$stage findITerm Y] connect $stage_net
        $clock_pin connect $stage_net
        $stage setLocation {*}[$driver getLocation]
        $stage setPlacementStatus PLACED
        set new_lead [macro_lead $pin]
        if {$new_lead < $macro_target - 12} {
          $clock_pin disconnect
          $clock_pin connect $branch_net
          odb::dbInst_destroy $stage
          odb::dbNet_destroy $stage_net
          break
        }
        lappend steps "stage"
      }
      set lead $new_lead
    }
    puts [format "eco: %s, %s, %.1f ps ahead of the mean at SS" $pin \
      [expr {[llength $steps] ? [join $steps ", "] : "unchanged"}] $lead]
  }

  # Clock nets whose register pins are slower than CLOCK_SLEW_PS at SS on the
  # extracted wires: the driver is sized up, or at its largest the loads are
  # split in two halves, each behind a buffer at its centre.
  set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  set split_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set split_count 0
  for {set round 0} {$round < 3} {incr round} {
    sta::worst_slack_cmd max
    set slow_nets [dict create]
    foreach pin [all_registers -clock_pins] {
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $::env(CLOCK_SLEW_PS)} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {[string match *dbITerm $iterm] && [$iterm getNet] ne "NULL"} {
        dict set slow_nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
    if {![dict size $slow_nets]} {
      break
    }
    set resized 0
    set split 0
    foreach net [dict values $slow_nets] {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        continue
      }
      set index [lsearch $sizes [[$driver getMaster] getName]]
      if {$index >= 0 && $index + 1 < [llength $sizes]} {
        $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
        incr resized
        continue
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set box [[$iterm getInst] getBBox]
          lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
      set xs [lmap load $loads {lindex $load 1}]
      set ys [lmap load $loads {lindex $load 2}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set loads [lsort -integer -index $axis $loads]
      set middle [expr {[llength $loads] / 2}]
      foreach part [list [lrange $loads 0 [expr {$middle - 1}]] [lrange $loads $middle end]] {
        if {![llength $part]} {
          continue
        }
        set buffer [odb::dbInst_create $block $split_master "eco_clock_split_$split_count"]
        set output [odb::dbNet_create $block "eco_clock_split_net_$split_count"]
        $output setSigType CLOCK
        incr split_count
        foreach load $part {
          [lindex $load 0] disconnect
          [lindex $load 0] connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        set x [expr {int([tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / [llength $part])}]
        set y [expr {int([tcl::mathop::+ {*}[lmap load $part {lindex $load 2}]] / [llength $part])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
      }
      incr split
    }
    puts "eco: clock slew round $round, [dict size $slow_nets] nets over $::env(CLOCK_SLEW_PS) ps, $resized drivers sized up, $split nets split"
  }
  global_connect

  if {$slew > 0 || $capacitance > 0} {
    repair_design
  }
  if {$setup < 0} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
  }
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -allow_setup_violations
  set_case_analysis 0 [get_ports scan_en]
  global_connect

  # New and resized cells move, the rest stay
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq \
          [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
    } else {
      dict set changed $name 1
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name] && ![dict exists $changed $name]} {
      $inst setPlacementStatus [dict get $status $name]
    }
  }
  puts "eco: [dict size $changed] cells added, resized or moved"

  # A net is routed again when its pins changed or one of its cells did
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set reroute [expr {![dict exists $connections [$net getName]] || \
      [dict get $connections [$net getName]] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set reroute 1
      }
    }
    if {$reroute} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "eco: $touched nets to route again"

  global_route -end_incremental

  # The router can stop with DRT-1231 on a pin of a net that was not touched.
  # The wires of the nets named are then destroyed, and the route is run once
  # more.
  set route_args [list -output_drc $::env(REPORT_DIR)/eco_drc.rpt -droute_end_iter $::env(END_ITERATION) -verbose 1]
  if {[catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
    set retry 0
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $route_log] {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        odb::dbWire_destroy [[$iterm getNet] getWire]
        incr retry
      }
    }
    if {!$retry} {
      error $message
    }
    puts "eco: $retry more nets to route again after DRT-1231"
    detailed_route {*}$route_args
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  # Changed nets are timed from their estimates until the next extraction
  lassign [violations] setup hold slew capacitance
  puts [format "eco: after   setup %.1f ps  hold %.1f ps  slew %d  capacitance %d" \
    $setup $hold $slew $capacitance]
}

write_db $::env(RESULT)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

source flow/report_timing.tcl
