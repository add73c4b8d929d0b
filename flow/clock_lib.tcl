# ============================================================================
# clock_lib.tcl  Clock arrival and tree walking procedures
# ============================================================================

# ----------------------------------------------------------------------------
# Arrival
# ----------------------------------------------------------------------------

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

# Late rising arrival of a propagated clock at a pin, the figure that the
# clock report times with the derates at 1
proc late_arrival {pin corner} {
  set arrival ""
  set paths [[lindex [[get_pins $pin] vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> name] && $name eq $corner} {
      set arrival [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $arrival
}

proc nominal_derates {} {
  foreach side {early late} {
    set_timing_derate -$side 1.0 -cell_delay
    set_timing_derate -$side 1.0 -net_delay
  }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc register_mean {clock corner} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match {fakeram*} [[[$pin instance] cell] name]]} {
      continue
    }
    set arrival [pin_arrival [get_full_name $pin] $corner]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  expr {$total / $count}
}

# Mean, earliest and latest arrival over the registers of a clock, clock
# gates and SRAMs aside
proc register_spread {clock corner {skip {}} {measure pin_arrival}} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [[$pin instance] cell]
    if {[string match {fakeram*} [get_name $cell]] || [string match {ICG*} [get_name $cell]]} {
      continue
    }
    if {[dict exists $skip [[sta::sta_to_db_inst [$pin instance]] getName]]} {
      continue
    }
    set arrival [$measure [get_full_name $pin] $corner]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  list [mean $arrivals] [lindex $arrivals 0] [lindex $arrivals end]
}

proc group_mean {registers corner} {
  set total 0.0
  set count 0
  foreach inst $registers {
    set arrival [pin_arrival "[$inst getName]/CLK" $corner]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  expr {$count ? $total / $count : ""}
}

# ----------------------------------------------------------------------------
# Tree walking
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_buffer {inst} {
  string match {BUF*} [[$inst getMaster] getName]
}

# Registers below a clock gate, through any buffers on its output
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
      if {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[$inst findITerm D] ne "NULL"} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

# Register clock pins below a tree cell, through buffers and clock gates,
# leaving out the SRAM pins and the cells named in skip
proc registers_below {cell {skip {}}} {
  set pins {}
  set output [expr {[string match {ICG*} [[$cell getMaster] getName]] ? "GCLK" : "Y"}]
  set nets [list [[$cell findITerm $output] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $skip [$inst getName]]} {
        continue
      }
      if {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match {ICG*} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[$inst findITerm D] ne "NULL"} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

# Branch balance on the registers. Level balance evens each level's outputs,
# but not the wires and loads below them, which left whole branches of the
# tree late at the registers. Here a cell whose registers' mean arrival lies
# more than the tolerance from the target steps one drive (two past three
# tolerances) up or down; a cell that turns back keeps the nearer of its two
# drives. The target at each corner is the mean of the registers in
# reference, less the offset given for that corner ({SS FF}). Wire delay
# does not scale between the corners as cell delay does, so branches even
# at SS lay 8 ps apart at FF: the error is the mean of the SS error and the
# FF error weighted by fast_weight, in ps at SS. Cells are taken in the
# order given, and the registers below the cells named in skip are left out.
proc register_balance {stage label cells reference offsets sizes tolerance parasitics {skip {}}} {
  set below [dict create]
  foreach cell $cells {
    dict set below $cell [registers_below $cell $skip]
  }
  set last [dict create]
  set settled [dict create]
  for {set round 0} {$round < 6} {incr round} {
    set targets {}
    foreach corner {slow fast} offset $offsets {
      lappend targets [expr {[mean [lmap pin $reference {pin_arrival $pin $corner}]] - $offset}]
    }
    set errors {}
    set resized 0
    foreach cell $cells {
      set pins [dict get $below $cell]
      if {![llength $pins]} {
        continue
      }
      set error_slow [expr {[mean [lmap pin $pins {pin_arrival $pin slow}]] - [lindex $targets 0]}]
      set error_fast [expr {[mean [lmap pin $pins {pin_arrival $pin fast}]] - [lindex $targets 1]}]
      set error [expr {($error_slow + $::env(BALANCE_FAST_WEIGHT) * $error_fast) / 2.0}]
      lappend errors $error
      set index [lsearch $sizes [[$cell getMaster] getName]]
      if {$index < 0 || abs($error) <= $tolerance || [dict exists $settled $cell]} {
        continue
      }
      # A cell that turns back lies between two drives around the target,
      # and keeps the nearer
      if {[dict exists $last $cell]} {
        lassign [dict get $last $cell] previous_index previous_error
        if {($previous_error > 0) != ($error > 0)} {
          dict set settled $cell 1
          if {abs($previous_error) < abs($error)} {
            $cell swapMaster [[ord::get_db] findMaster [lindex $sizes $previous_index]]
            incr resized
          }
          continue
        }
      }
      set steps [expr {abs($error) > 3 * $tolerance ? 2 : 1}]
      set next [expr {max(0, min([llength $sizes] - 1, $index + ($error > 0 ? $steps : -$steps)))}]
      if {$next != $index} {
        dict set last $cell [list $index $error]
        $cell swapMaster [[ord::get_db] findMaster [lindex $sizes $next]]
        incr resized
      }
    }
    if {![llength $errors]} {
      break
    }
    puts [format "%s: %-10s round %d, targets %.1f ps SS, %.1f ps FF, branch errors %+.1f to %+.1f ps, %d resized" \
      $stage $label $round {*}$targets [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors] $resized]
    if {!$resized} {
      break
    }
    estimate_parasitics -$parasitics
    sta::worst_slack_cmd max
  }
}

# ----------------------------------------------------------------------------
# SRAM pin groups
# ----------------------------------------------------------------------------

# The registers that launch into a group of SRAM input pins are traced back
# from the pins through logic alone
proc pin_group {pin} {
  switch -regexp -- $pin {
    {^(addr_in|ce_in|we_in)(\[\d+\])?$} {return "address"}
    {^wd_in(\[\d+\])?$}                 {return "write data"}
  }
  return ""
}

proc sequential_cells {} {
  if {![info exists ::sequential]} {
    set ::sequential [dict create]
    foreach cell [all_registers -cells] {
      dict set ::sequential [[sta::sta_to_db_inst $cell] getName] 1
    }
  }
  return $::sequential
}

proc launching_registers {iterms} {
  set sequential [sequential_cells]
  set found {}
  set seen [dict create]
  set nets {}
  foreach iterm $iterms {
    lappend nets [$iterm getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      continue
    }
    if {[dict exists $sequential [$driver getName]]} {
      lappend found [$driver getName]
      continue
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        lappend nets [$input getNet]
      }
    }
  }
  return $found
}

# Clock gates of the early branch, clones included, and their registers
proc early_cells {gates} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach gate $gates {
      if {[$inst getName] eq $gate || [string match "${gate}_clone_*" [$inst getName]]} {
        lappend cells $inst
      }
    }
  }
  return $cells
}

proc early_registers {gates} {
  set registers [dict create]
  foreach cell [early_cells $gates] {
    foreach inst [gated_registers $cell] {
      dict set registers [$inst getName] 1
    }
  }
  return $registers
}

# Buffers reachable from a clock port through buffers alone
proc tree_drivers {port} {
  set drivers {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer $inst]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend drivers $inst
        lappend nets $output
      }
    }
  }
  return $drivers
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Level balance
# ----------------------------------------------------------------------------

# A cell whose output lies more than the tolerance from the mean output of
# the reference cells at SS steps one drive up or down, two when far off
# Drives from slowest to fastest at each level of the tree. The gate-level
# buffers and the leaves end in LVT drives of 8 to 12, for the branches far
# from their parent (on a trial tree stage, the root_counters registers lay
# 19 ps after the median at FF with every cell above them at the largest
# RVT or leaf drive)
set ::tree_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set ::gate_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set ::leaf_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L}

proc output_arrival {cell corner} {
  set output [expr {[string match {ICG*} [[$cell getMaster] getName]] ? "GCLK" : "Y"}]
  pin_arrival "[$cell getName]/$output" $corner
}

proc level_balance {stage label cells reference sizes tolerance parasitics} {
  for {set round 0} {$round < 6} {incr round} {
    set target [mean [lmap cell $reference {output_arrival $cell slow}]]
    set arrivals [lmap cell $cells {output_arrival $cell slow}]
    set resized 0
    foreach cell $cells arrival $arrivals {
      set index [lsearch $sizes [[$cell getMaster] getName]]
      set error [expr {$arrival - $target}]
      if {$index < 0 || abs($error) <= $tolerance} {
        continue
      }
      set steps [expr {abs($error) > 3 * $tolerance ? 2 : 1}]
      set index [expr {max(0, min([llength $sizes] - 1, $index + ($error > 0 ? $steps : -$steps)))}]
      if {[lindex $sizes $index] ne [[$cell getMaster] getName]} {
        $cell swapMaster [[ord::get_db] findMaster [lindex $sizes $index]]
        incr resized
      }
    }
    puts [format "%s: %-10s round %d, mean %.1f ps at SS, outputs %.1f to %.1f ps, %d resized" $stage $label $round \
      $target [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $resized]
    if {!$resized} {
      break
    }
    estimate_parasitics -$parasitics
    sta::worst_slack_cmd max
  }
}
