# ============================================================================
# eco.tcl  Timing repair on the extracted routed database
# ============================================================================

# ----------------------------------------------------------------------------
# Database, corners and parasitics
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/hold.tcl
source flow/clock_lib.tcl

set block [ord::get_db_block]

if {[llength $::env(SPEF)] != [llength $::env(CORNERS)]} {
  error "eco: [llength $::env(SPEF)] parasitics files for the corners $::env(CORNERS)"
}

# The parasitics come from sessions of their own, since extraction in this
# one would drop the router's patches from the database written below. They
# are read ahead of the constraints, whose port budgets take the register
# nearest the mean clock arrival, and again after them, because a load set
# later is timed wrongly until then.
foreach corner $::env(CORNERS) spef $::env(SPEF) {
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner $::env(CORNERS) spef $::env(SPEF) {
  read_spef -corner $corner $spef
}

# ----------------------------------------------------------------------------
# Violations on the routed database
# ----------------------------------------------------------------------------

# Hold, slew and capacitance are timed with scan_en free, so that shift paths
# and the scan-enable nets count as well
proc violations {label} {
  foreach corner $::env(CORNERS) {
    dict set setup $corner [worst_slack -max -corner $corner]
  }
  unset_case_analysis [get_ports scan_en]
  foreach corner $::env(CORNERS) {
    dict set hold $corner [worst_slack -min -corner $corner]
  }
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set_case_analysis 0 [get_ports scan_en]

  foreach corner $::env(CORNERS) {
    puts [format "eco: %-6s %-7s  setup %6.1f ps  hold %6.1f ps" \
      $label $corner [dict get $setup $corner] [dict get $hold $corner]]
  }
  puts [format "eco: %-6s slew %d  capacitance %d" $label $slew $capacitance]
  list [tcl::mathfunc::min {*}[dict values $setup]] \
    [tcl::mathfunc::min {*}[dict values $hold]] $slew $capacitance
}

# Signal nets with two pins or more and no wire
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && \
          [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

lassign [violations before] setup hold slew capacitance
set slew_pins [slew_violators]
puts "eco: [llength $slew_pins] pins over the slew limit on the extracted wires"
puts "eco: [llength [unrouted_nets]] signal nets without wires on the routed database"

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
      } elseif {[is_buffer [$iterm getInst]]} {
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

set violated [expr {$setup < 0 || $hold < 0 || $slew > 0 || $capacitance > 0 || [llength $unbuffered]}]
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
    set buffer [odb::dbInst_create $block $port_master "$::env(STAGE)_output_[regsub -all {[\[\]]} $name _]"]
    set output [odb::dbNet_create $block "$::env(STAGE)_output_net_[regsub -all {[\[\]]} $name _]"]
    $bterm disconnect
    $bterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [centre [[lindex [$bterm getBPins] 0] getBBox]] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco: output buffer for $name"
  }
  global_connect

  set split [split_slew_nets $slew_pins $::env(STAGE)]
  puts "eco: $split nets split for slew"

  # Changed nets are estimated from Steiner trees and the rest keep their
  # extracted parasitics. Buffer trees built from the global routes stored
  # with the database can miss pins (RSZ-0074). repair_timing itself switches
  # to the routes on a routed database.
  est::set_parasitics_src placement

  if {$slew > 0 || $capacitance > 0} {
    repair_slew
  }
  if {$setup < 0} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
  }
  repair_hold $::env(HOLD_MARGIN_PS)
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
  set added 0
  set resized 0
  foreach name [dict keys $changed] {
    if {![dict exists $before $name]} {
      incr added
    } elseif {[lindex [dict get $before $name] 2] ne [[[$block findInst $name] getMaster] getName]} {
      incr resized
    }
  }
  puts "eco: $added cells added, $resized resized, [expr {[dict size $changed] - $added - $resized}] moved"

  # A net loses its wire when its pins changed or one of its cells did. The
  # repair has already removed the wires of many such nets.
  set destroyed 0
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
      incr destroyed
    }
  }
  puts "eco: $destroyed more wires destroyed on changed nets"

  global_route -end_incremental

  # --------------------------------------------------------------------------
  # Detailed route
  # --------------------------------------------------------------------------

  set pending {}
  foreach name [unrouted_nets] {
    dict set pending $name 1
  }
  puts "eco: [dict size $pending] signal nets without wires before detailed route"

  # The router can stop with DRT-1231 on a pin of a net that was not touched,
  # at any of its iterations. The wires of the nets named are then destroyed,
  # and the route is run again, up to ROUTE_RETRIES more times. A stop on a
  # pin whose net has no wire left ends the stage.
  set drc_report $::env(REPORT_DIR)/eco_drc.rpt
  file delete $drc_report
  set route_args [list -output_drc $drc_report -droute_end_iter $::env(END_ITERATION) -verbose 1]
  set attempt 0
  while {[catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
    incr attempt
    set retry 0
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $route_log] {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        dict set pending [[$iterm getNet] getName] 1
        odb::dbWire_destroy [[$iterm getNet] getWire]
        incr retry
      }
    }
    if {!$retry || $attempt > $::env(ROUTE_RETRIES)} {
      error $message
    }
    puts "eco: route attempt $attempt stopped with DRT-1231, $retry more wires destroyed"
  }

  set routed 0
  foreach name [dict keys $pending] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      incr routed
    }
  }
  puts "eco: $routed nets routed again"
  puts "eco: [llength [unrouted_nets]] signal nets without wires after detailed route"

  if {![file exists $drc_report]} {
    error "eco: the router wrote no $drc_report"
  }
  set stream [open $drc_report r]
  set markers [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  puts "eco: $markers routing markers"

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  # Changed nets are timed from their estimates until the next extraction
  violations after
}

write_db $::env(RESULT)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

source flow/report_timing.tcl
