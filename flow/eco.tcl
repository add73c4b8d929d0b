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
    set buffer [odb::dbInst_create $block $port_master "$::env(STAGE)_output_[regsub -all {[\[\]]} $name _]"]
    set output [odb::dbNet_create $block "$::env(STAGE)_output_net_[regsub -all {[\[\]]} $name _]"]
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

  # Cells and nets that an ECO pass adds carry the pass's name, since a
  # second pass runs on the first one's database
  set prefix $::env(STAGE)
  set added 0
  proc new_name {kind} {
    global prefix added
    incr added
    return "${prefix}_${kind}_$added"
  }

  # A buffer between a pin and the net that drives it
  proc insert_stage {iterm master kind} {
    set block [ord::get_db_block]
    set upstream [$iterm getNet]
    set name [new_name $kind]
    set stage [odb::dbInst_create $block $master $name]
    set stage_net [odb::dbNet_create $block "${name}_net"]
    $stage_net setSigType CLOCK
    $iterm disconnect
    [$stage findITerm A] connect $upstream
    [$stage findITerm Y] connect $stage_net
    $iterm connect $stage_net
    $stage setLocation {*}[[$iterm getInst] getLocation]
    $stage setPlacementStatus PLACED
    return $stage
  }

  proc remove_stage {iterm stage} {
    set upstream [[$stage findITerm A] getNet]
    set stage_net [[$stage findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $upstream
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $stage_net
  }

  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return ""
  }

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
      set arrival [pin_arrival "[$inst getName]/CLK" $corner]
      if {$arrival ne ""} {
        set first [expr {min($first, $arrival)}]
      }
    }
    return $first
  }

  # Registers that a port reaches, or that reach a port, through buffers and
  # inverters alone: the registers whose clock sign-off holds to the port
  # skew limit
  proc port_registers {} {
    set found [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
      set net [$bterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set nets [list $net]
      set input [expr {[$bterm getIoType] eq "INPUT"}]
      for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
          foreach iterm [$net getITerms] {
            if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
              continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
              lappend next [[$inst findITerm [expr {$input ? "Y" : "A"}]] getNet]
            } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL" && \
                        (!$input || [[$iterm getMTerm] getName] eq "D")} {
              dict set found [$inst getName] $inst
            }
          }
        }
        set nets [lsearch -all -inline -not $next NULL]
      }
    }
    return [dict values $found]
  }

  # The last pass repairs timing only, on the clock trees that the passes
  # before it left, so that no estimated clock wire is judged in its hold
  # repair
  if {$::env(ECO_CLOCK_EDITS)} {
    # 1. Clock slew. Clock nets whose register pins are slower than
    # CLOCK_SLEW_PS at SS: the driver is sized up, or at its largest the loads
    # are split in two halves, each behind a buffer at its centre. SRAM clock
    # pins are left out: their branches are set by their lead below, and
    # sign-off's clock slew counts register pins.
    set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    set split_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    for {set round 0} {$round < 3} {incr round} {
      sta::worst_slack_cmd max
      set slow_nets [dict create]
      foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $::env(CLOCK_SLEW_PS)} {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {[string match *dbITerm $iterm] && [$iterm getNet] ne "NULL" && \
              ![[[$iterm getInst] getMaster] isBlock]} {
          dict set slow_nets [[$iterm getNet] getName] [$iterm getNet]
        }
      }
      if {![dict size $slow_nets]} {
        break
      }
      set resized 0
      set split 0
      foreach net [dict values $slow_nets] {
        set driver [driver_of $net]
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
          set name [new_name clock_split]
          set buffer [odb::dbInst_create $block $split_master $name]
          set output [odb::dbNet_create $block "${name}_net"]
          $output setSigType CLOCK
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

    # 2. Early port registers. The port clock gates' early branches, tuned at
    # FF on placement parasitics, can leave port registers more than
    # sign-off's 62.5 ps ahead of the register mean at SS. A delay buffer goes
    # in front of such a gate until its earliest register is within
    # PORT_SKEW_PS of the mean. This runs after the clock slew step, whose
    # splits move both the registers and the mean.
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
    foreach gate $port_gates {
      set registers [gated_registers $gate]
      sta::worst_slack_cmd max
      set lead [expr {[mean_clock_arrival clk slow] - [earliest $registers slow]}]
      set stages 0
      while {$lead > $::env(PORT_SKEW_PS) && $stages < 6} {
        insert_stage [$gate findITerm CLK] $delay_master port_delay
        incr stages
        sta::worst_slack_cmd max
        set lead [expr {[mean_clock_arrival clk slow] - [earliest $registers slow]}]
      }
      puts [format "eco: %s, %d delay buffers, earliest register %.1f ps ahead of the mean at SS" \
        [$gate getName] $stages $lead]
    }

    # 3. Late port registers. The registers behind a clock gate sit within a
    # few ps of each other, so where a gate's port registers end up later than
    # PORT_SKEW_PS after the mean, at SS or at FF, the gate is moved up the
    # tree as a whole: the buffer chain that feeds its clock pin is joined to
    # the input of the tree buffer above it. The move is kept only if every
    # port register of the gate then lies within PORT_SKEW_PS of the mean.
    # Sizing up leaf buffers was tried first and moved nothing, since each
    # larger leaf slows the branch above it.
    proc skew_window {registers} {
      sta::worst_slack_cmd max
      set early 0
      set late 0
      foreach corner {slow fast} {
        set mean [mean_clock_arrival clk $corner]
        foreach inst $registers {
          set arrival [pin_arrival "[$inst getName]/CLK" $corner]
          if {$arrival ne ""} {
            set early [expr {max($early, $mean - $arrival)}]
            set late [expr {max($late, $arrival - $mean)}]
          }
        }
      }
      return [list $early $late]
    }

    set port_set [dict create]
    foreach inst [port_registers] {
      dict set port_set [$inst getName] 1
    }
    foreach gate [$block getInsts] {
      if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
      }
      set registers {}
      foreach inst [gated_registers $gate] {
        if {[dict exists $port_set [$inst getName]]} {
          lappend registers $inst
        }
      }
      if {![llength $registers]} {
        continue
      }
      lassign [skew_window $registers] early late
      if {$late <= $::env(PORT_SKEW_PS)} {
        continue
      }
      # The chain of single-load buffers above the gate, and the tree buffer
      # that drives it
      set pin [$gate findITerm CLK]
      set driver [driver_of [$pin getNet]]
      while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && \
               [llength [lsearch -all -inline -not [lmap iterm [[[$driver findITerm Y] getNet] getITerms] {$iterm isInputSignal}] 0]] == 1} {
        set pin [$driver findITerm A]
        set driver [driver_of [$pin getNet]]
      }
      set moved "unchanged"
      if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set from [$pin getNet]
        $pin disconnect
        $pin connect [[$driver findITerm A] getNet]
        lassign [skew_window $registers] new_early new_late
        if {$new_late <= $::env(PORT_SKEW_PS) && $new_early <= $::env(PORT_SKEW_PS)} {
          set moved "moved above [$driver getName]"
          set early $new_early
          set late $new_late
        } else {
          $pin disconnect
          $pin connect $from
          set moved [format "not moved (above %s: %.1f ps early, %.1f ps late)" [$driver getName] $new_early $new_late]
        }
      }
      puts [format "eco: %s, %d port registers, %s, %.1f ps early and %.1f ps late at most" \
        [$gate getName] [llength $registers] $moved $early $late]
    }
  } else {
    puts "eco: no clock edits in this pass but the SRAM branches"
  }

  # 4. SRAM clock leads. The SRAM branches were set 60 ps ahead of the
  # register mean at SS on placement parasitics, and the routed register
  # tree came out slower. The buffer of a branch that leads by more than
  # MACRO_LEAD_PS plus 8 ps is made weaker, one drive at a time, and then a
  # small buffer goes in front of the pin. A step that would bring the lead
  # under MACRO_LEAD_PS less 8 ps is undone. A branch that leads by less
  # than MACRO_LEAD_PS less 8 ps loses the small buffer that an earlier pass
  # put in front of its pin, or gets a stronger buffer, and at the largest
  # drive a stronger buffer above it. This step runs in every pass: a branch
  # drives one SRAM clock pin and no register, so its edits are judged on
  # the extracted wires of the rest of the tree.
  set macro_target $::env(MACRO_LEAD_PS)
  set weaker {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
              BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
  set stage_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

  # The next drive of a buffer, in its own threshold voltage
  proc stronger_buffer {master} {
    set drives {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
    if {![regexp {^BUFx([0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> drive flavour]} {
      return ""
    }
    set index [lsearch $drives $drive]
    if {$index < 0 || $index + 1 >= [llength $drives]} {
      return ""
    }
    return "BUFx[lindex $drives [expr {$index + 1}]]_$flavour"
  }

  # A buffer whose loads are buffers that each drive one SRAM clock pin
  proc feeds_srams_only {buffer} {
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {![string match BUF* [[$load getMaster] getName]]} {
        return 0
      }
      foreach pin [[[$load findITerm Y] getNet] getITerms] {
        if {[$pin isInputSignal] && ![[[$pin getInst] getMaster] isBlock]} {
          return 0
        }
      }
    }
    return 1
  }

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
      set driver [driver_of [$clock_pin getNet]]
      set index [lsearch $weaker [[$driver getMaster] getName]]
      if {$index >= 0 && $index + 1 < [llength $weaker]} {
        set old_master [$driver getMaster]
        $driver swapMaster [[ord::get_db] findMaster [lindex $weaker [expr {$index + 1}]]]
        set new_lead [macro_lead $pin]
        if {$new_lead < $macro_target - 8} {
          $driver swapMaster $old_master
          break
        }
        lappend steps "[[$driver getMaster] getName]"
      } else {
        set stage [insert_stage $clock_pin $stage_master macro_delay]
        set new_lead [macro_lead $pin]
        if {$new_lead < $macro_target - 8} {
          remove_stage $clock_pin $stage
          break
        }
        lappend steps "stage"
      }
      set lead $new_lead
    }
    while {$lead < $macro_target - 8 && [llength $steps] < 5} {
      set driver [driver_of [$clock_pin getNet]]
      set index [lsearch $weaker [[$driver getMaster] getName]]
      if {[string match *_macro_delay_* [$driver getName]]} {
        remove_stage $clock_pin $driver
        lappend steps "stage removed"
      } elseif {$index > 0} {
        $driver swapMaster [[ord::get_db] findMaster [lindex $weaker [expr {$index - 1}]]]
        lappend steps "[[$driver getMaster] getName]"
      } else {
        # At the largest drive, the buffer above is made stronger where it
        # drives SRAM branches alone
        set parent [driver_of [[$driver findITerm A] getNet]]
        if {$parent eq "" || ![feeds_srams_only $parent]} {
          break
        }
        set stronger [stronger_buffer [[$parent getMaster] getName]]
        if {$stronger eq ""} {
          break
        }
        $parent swapMaster [[ord::get_db] findMaster $stronger]
        lappend steps "[$parent getName] $stronger"
      }
      set lead [macro_lead $pin]
      if {$lead > $macro_target + 8} {
        break
      }
    }
    puts [format "eco: %s, %s, %.1f ps ahead of the mean at SS" $pin \
      [expr {[llength $steps] ? [join $steps ", "] : "unchanged"}] $lead]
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
