# ============================================================================
# cts.tcl  Clock trees, early macro branch and matched insertion
# ============================================================================

source flow/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock wires are estimated and routed on M5, whose resistance is a third of
# the platform's default clock figure
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well apart from the registers. Their pins are taken off before the tree and
# hung on a branch of the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Both clocks enter at the middle of the south edge. The builder's top level
# runs from the port to the centre of the sinks, and balances from there.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -apply_ndr none \
  -dont_use_dummy_load

set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Arrival helpers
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

proc tree_drivers {port} {
  set drivers {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![string match {BUF*} $master]} {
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

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

sta::worst_slack_cmd max
set clk_mean_slow [mean_clock_arrival clk slow]
set clk_mean_fast [mean_clock_arrival clk fast]
puts [format "cts: clk mean arrival %.1f ps slow, %.1f ps fast" $clk_mean_slow $clk_mean_fast]

# ----------------------------------------------------------------------------
# Early macro branch
# ----------------------------------------------------------------------------

# Each SRAM clock pin is driven by a buffer of its own, hung on the tree net
# whose arrival puts the pin about 60 ps ahead of the registers at SS. That
# meets the macros' 50 ps input hold without hold buffers.
set macro_lead_ps   60
set macro_target    [expr {$clk_mean_slow - $macro_lead_ps}]
set branch_master   [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffer_delay_ps 25

set candidates {}
foreach driver [tree_drivers clk] {
  set output [[$driver findITerm Y] getNet]
  set arrival [pin_arrival "[$driver getName]/Y" slow]
  if {$arrival ne ""} {
    lappend candidates [list $output $arrival [centre [$driver getBBox]]]
  }
}
puts "cts: [llength $candidates] buffers in the clk tree"

proc choose_net {candidates pin_x pin_y offset target dbu} {
  set best ""
  set best_score 1e9
  foreach candidate $candidates {
    lassign $candidate net arrival location
    set distance [expr {(abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)) / double($dbu)}]
    set predicted [expr {$arrival + $offset + 0.0016 * $distance * $distance}]
    set score [expr {abs($predicted - $target) + 0.2 * $distance}]
    if {$score < $best_score} {
      set best_score $score
      set best $net
    }
  }
  return $best
}

set branches {}
set index 0
foreach iterm $macro_clock_pins {
  lassign [centre [$iterm getBBox]] pin_x pin_y
  set buffer [odb::dbInst_create $block $branch_master "macro_clock_buffer_$index"]
  set branch [odb::dbNet_create $block "macro_clock_$index"]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  lappend branches [list $iterm $buffer $pin_x $pin_y]
  dict set offsets $index $buffer_delay_ps
  incr index
}

# Every branch is chosen, timed, and chosen again with the buffer's delay
# corrected by the error that its first choice measured
set open [lsort -integer [dict keys $offsets]]
for {set attempt 0} {$attempt < 3 && [llength $open]} {incr attempt} {
  foreach index $open {
    lassign [lindex $branches $index] iterm buffer pin_x pin_y
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [choose_net $candidates $pin_x $pin_y [dict get $offsets $index] $macro_target $dbu]
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set still_open {}
  foreach index $open {
    lassign [lindex $branches $index] iterm buffer
    set pin "[[$iterm getInst] getName]/clk"
    set arrival [pin_arrival $pin slow]
    if {$arrival eq ""} {
      error "cts: no clock reaches $pin"
    }
    set error [expr {$arrival - $macro_target}]
    if {abs($error) > 10} {
      dict set offsets $index [expr {[dict get $offsets $index] + $error}]
      lappend still_open $index
    }
  }
  set open $still_open
}

foreach branch $branches {
  lassign $branch iterm buffer
  set pin "[[$iterm getInst] getName]/clk"
  puts [format "cts: %-44s on %-28s %.1f ps slow (target %.1f)" \
    $pin [[[$buffer findITerm A] getNet] getName] [pin_arrival $pin slow] $macro_target]
}

global_connect
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Insertion of axi_clk matched to clk at FF
# ----------------------------------------------------------------------------

# The trees share no cell, so the derate covers their whole insertion, and
# matching at SS leaves axi_clk early at FF, where the transfers between the
# domains fail hold. A chain of buffers at the axi_clk root, walking north
# from the port, delays its tree to the clk tree's mean at FF.
set axi_port    [$block findBTerm axi_clk]
lassign [centre [[lindex [$axi_port getBPins] 0] getBBox]] port_x port_y
set core        [$block getCoreArea]
set chain_step  [expr {int(4.0 * $dbu)}]
set match_limit 5
set stages      0

set clk_mean_fast [register_mean clk fast]
set axi_mean_fast [register_mean axi_clk fast]
set stage_delay   0
set chain         {}

# The first stage mostly relieves the port's own driver, so each later
# round closes half the gap at the rate that the last round measured
while {$stages < 40 && $axi_mean_fast < $clk_mean_fast - $match_limit} {
  set gap [expr {$clk_mean_fast - $axi_mean_fast}]
  set count [expr {$stages ? max(1, int(0.5 * $gap / max($stage_delay, 8.0))) : 1}]
  for {set added 0} {$added < $count} {incr added} {
    set root [$axi_port getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$root getName] \
      -buffer_name axi_clock_delay -net_name axi_clock_delay
    set chain [linsert $chain 0 [[lindex [[$axi_port getNet] getITerms] 0] getInst]]
    incr stages
  }

  # The newest stage sits next to the port, so earlier stages step north
  set position 1
  foreach inst $chain {
    $inst setLocation $port_x [expr {[$core yMin] + $chain_step * $position}]
    $inst setPlacementStatus PLACED
    incr position
  }
  estimate_parasitics -placement
  set previous $axi_mean_fast
  set axi_mean_fast [register_mean axi_clk fast]
  set stage_delay [expr {($axi_mean_fast - $previous) / $count}]
}
puts [format "cts: axi_clk delayed by %d buffers, mean arrival at FF %.1f ps against clk %.1f ps" \
  $stages [mean_clock_arrival axi_clk fast] [mean_clock_arrival clk fast]]

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $::env(RESULT)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set stream [open $::env(REPORT_DIR)/cts_insertion.txt w]
puts $stream [format "%-10s %-8s %12s" clock corner "mean (ps)"]
foreach clock {clk axi_clk} {
  foreach corner {slow fast} {
    puts $stream [format "%-10s %-8s %12.1f" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
puts $stream ""
puts $stream [format "%-48s %10s %10s %10s" "macro clock pin" "slow (ps)" "fast (ps)" "lead fast"]
foreach iterm $macro_clock_pins {
  set pin "[[$iterm getInst] getName]/clk"
  set slow [pin_arrival $pin slow]
  set fast [pin_arrival $pin fast]
  puts $stream [format "%-48s %10.1f %10.1f %10.1f" $pin $slow $fast \
    [expr {[mean_clock_arrival clk fast] - $fast}]]
}
close $stream

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
