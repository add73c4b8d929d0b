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
  -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) \
  -balance_levels \
  -apply_ndr none \
  -dont_use_dummy_load

set_propagated_clock [all_clocks]

# The wire from each clock pin to the root buffer at the centre of its sinks
# is buffered every 40 um. The default length (151 um here) left 246 ps of
# slew at the clk root buffer's input.
repair_clock_nets -max_wire_length 40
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
set best_error [dict create]
set best_net [dict create]
for {set attempt 0} {$attempt < 5 && [llength $open]} {incr attempt} {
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
    if {![dict exists $best_error $index] || abs($error) < abs([dict get $best_error $index])} {
      dict set best_error $index $error
      dict set best_net $index [[$buffer findITerm A] getNet]
    }
    if {abs($error) > 5} {
      dict set offsets $index [expr {[dict get $offsets $index] + $error}]
      lappend still_open $index
    }
  }
  set open $still_open
}

# A branch that never came within 5 ps keeps the tap with the smallest error
foreach index $open {
  set input [[lindex [lindex $branches $index] 1] findITerm A]
  $input disconnect
  $input connect [dict get $best_net $index]
}
estimate_parasitics -placement
sta::worst_slack_cmd max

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
# Early branch of the port clock gates
# ----------------------------------------------------------------------------

# An input port's min delay of 0 counts from the register mean, and the 5%
# derate on the whole insertion leaves a register at the mean 20 to 45 ps
# short of hold at FF behind a short port path. The clock gates that load
# only port registers are hung on a branch that puts those registers ahead
# of the mean at FF. The lead is bounded by sign-off's limit on port
# registers, 62.5 ps from the mean at every corner, which a lead of 40 ps at
# FF broke at SS (80 ps), and by the hold of the paths that the same
# registers launch.
set port_lead_ps $::env(PORT_LEAD_PS)
set port_patterns {drain_* node_* ks_*}

proc port_fed {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      foreach pattern $::port_patterns {
        if {[string match $pattern [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
          return 1
        }
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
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

proc gated_mean {registers corner} {
  set total 0.0
  foreach inst $registers {
    set total [expr {$total + [pin_arrival "[$inst getName]/CLK" $corner]}]
  }
  expr {$total / [llength $registers]}
}

set port_gates {}
foreach inst [$block getInsts] {
  if {![string match {ICG*} [[$inst getMaster] getName]]} {
    continue
  }
  set registers [gated_registers $inst]
  set fed 0
  foreach register $registers {
    incr fed [port_fed [$register findITerm D]]
  }
  if {[llength $registers] && $fed >= 0.9 * [llength $registers]} {
    lappend port_gates [list $inst $registers]
  }
}

# Each branch is a BUFx12 placed beside its tap, so that the tap sees one
# short load. A buffer at the gate would hang the long wire on the tap, and
# on the root net that made the clk mean 24 ps later at SS.
sta::worst_slack_cmd max
set port_target [expr {[mean_clock_arrival clk fast] - $port_lead_ps}]
set port_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set fast_candidates {}
foreach driver [tree_drivers clk] {
  set arrival [pin_arrival "[$driver getName]/Y" fast]
  if {$arrival ne "" && ![string match macro_clock_buffer_* [$driver getName]]} {
    lappend fast_candidates [list [[$driver findITerm Y] getNet] $arrival [centre [$driver getBBox]]]
  }
}

proc tap_location {candidates net} {
  foreach candidate $candidates {
    if {[lindex $candidate 0] eq $net} {
      return [lindex $candidate 2]
    }
  }
}

proc hang_branch {buffer net candidates} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  lassign [tap_location $candidates $net] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set port_branches {}
set built_tap [dict create]
set index 0
foreach entry $port_gates {
  lassign $entry gate registers
  set clock_pin [$gate findITerm CLK]
  set offset [expr {[gated_mean $registers fast] - [pin_arrival "[$gate getName]/CLK" fast] + 10}]
  lassign [centre [$gate getBBox]] pin_x pin_y
  dict set built_tap [$gate getName] [list [$clock_pin getNet] [expr {[gated_mean $registers fast] - $port_target}]]
  set buffer [odb::dbInst_create $block $port_master "port_clock_buffer_$index"]
  set branch [odb::dbNet_create $block "port_clock_$index"]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  $clock_pin disconnect
  $clock_pin connect $branch
  lappend port_branches [list $gate $registers $buffer $pin_x $pin_y $offset "" 1e9]
  incr index
}

# Chosen, timed and chosen again as for the macro branch, at FF. The tap
# with the smallest error is kept.
for {set attempt 0} {$attempt < 4} {incr attempt} {
  foreach branch $port_branches {
    lassign $branch gate registers buffer pin_x pin_y offset
    hang_branch $buffer [choose_net $fast_candidates $pin_x $pin_y $offset $port_target $dbu] $fast_candidates
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set corrected {}
  foreach branch $port_branches {
    lassign $branch gate registers buffer pin_x pin_y offset best best_error
    set error [expr {[gated_mean $registers fast] - $port_target}]
    if {abs($error) < abs($best_error)} {
      set best [[$buffer findITerm A] getNet]
      set best_error $error
    }
    lappend corrected [list $gate $registers $buffer $pin_x $pin_y [expr {$offset + $error}] $best $best_error]
  }
  set port_branches $corrected
}

# A branch that is still early gets delay buffers beside its gate, one at a
# time, until its registers come within 5 ps of the target. A gate further
# off than on the tree's own tap goes back to that tap.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set delay_count 0
set kept {}
foreach branch $port_branches {
  lassign $branch gate registers buffer pin_x pin_y offset best best_error
  lassign [dict get $built_tap [$gate getName]] built_net built_error
  if {$best_error < -5} {
    hang_branch $buffer $best $fast_candidates
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set stages 0
    while {$stages < 8 && $best_error < -5} {
      set clock_pin [$gate findITerm CLK]
      set stage [odb::dbInst_create $block $delay_master "port_clock_delay_$delay_count"]
      set stage_net [odb::dbNet_create $block "port_clock_delay_$delay_count"]
      $stage_net setSigType CLOCK
      incr delay_count
      set upstream [$clock_pin getNet]
      $clock_pin disconnect
      [$stage findITerm A] connect $upstream
      [$stage findITerm Y] connect $stage_net
      $clock_pin connect $stage_net
      $stage setLocation $pin_x $pin_y
      $stage setPlacementStatus PLACED
      incr stages
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set best_error [expr {[gated_mean $registers fast] - $port_target}]
    }
    puts [format "cts: %-44s %d delay buffers, %.1f ps from target" [$gate getName] $stages $best_error]
  }
  if {abs($built_error) <= abs($best_error)} {
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $built_net
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set upstream [expr {$driver ne "" && $driver ne $buffer ? [[$driver findITerm A] getNet] : "NULL"}]
      if {$driver ne ""} {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $net
      set net $upstream
    }
    puts [format "cts: %-44s stays on the tree's tap (best branch %.1f ps, tree %.1f ps from target)" \
      [$gate getName] $best_error $built_error]
    continue
  }
  if {[[$buffer findITerm A] getNet] ne $best} {
    hang_branch $buffer $best $fast_candidates
  }
  lappend kept $branch
}
set port_branches $kept
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach branch $port_branches {
  lassign $branch gate registers buffer
  puts [format "cts: %-44s %4d port registers on %-24s %.1f ps fast (target %.1f), %.1f ps slow" \
    [$gate getName] [llength $registers] [[[$buffer findITerm A] getNet] getName] \
    [gated_mean $registers fast] $port_target [gated_mean $registers slow]]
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

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# The slew bar holds at the register and macro clock pins at every corner,
# and is met here at SS, the slowest, with room left for routed parasitics.
# A driver whose net is over it is sized up, a buffer to the next drive and a
# clock gate one step, a few times over.
set clock_slew_ps $::env(CLOCK_SLEW_PS)
set buffer_sizes  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

proc clock_sinks {} {
  return [all_registers -clock_pins]
}

proc slow_drivers {limit} {
  set drivers [dict create]
  foreach pin [clock_sinks] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {![string match *dbITerm $iterm] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach term [[$iterm getNet] getITerms] {
      if {[$term isOutputSignal]} {
        dict set drivers [[$term getInst] getName] [$term getInst]
      }
    }
  }
  return [dict values $drivers]
}

proc next_size {master sizes} {
  set index [lsearch $sizes $master]
  if {$index >= 0 && $index + 1 < [llength $sizes]} {
    return [lindex $sizes [expr {$index + 1}]]
  }
  if {[regexp {^ICGx(\d)_ASAP7_75t_(.)$} $master -> drive flavour] && $drive < 4} {
    return "ICGx[expr {$drive + 1}]_ASAP7_75t_$flavour"
  }
  return ""
}

for {set round 0} {$round < 4} {incr round} {
  set resized 0
  foreach inst [slow_drivers $clock_slew_ps] {
    set larger [next_size [[$inst getMaster] getName] $buffer_sizes]
    if {$larger ne "" && [[ord::get_db] findMaster $larger] ne "NULL"} {
      $inst swapMaster [[ord::get_db] findMaster $larger]
      incr resized
    }
  }
  if {!$resized} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

set worst_slew 0.0
set over 0
foreach pin [clock_sinks] {
  set slew [get_property $pin slew_max]
  if {$slew ne ""} {
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {$slew > $clock_slew_ps} {
      incr over
    }
  }
}
puts [format "cts: clock slew at SS at most %.1f ps, %d register and macro clock pins over %d ps" $worst_slew $over $clock_slew_ps]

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
puts $stream ""
puts $stream [format "%-48s %10s %10s %10s" "port clock gate, register mean" "slow (ps)" "fast (ps)" "lead fast"]
foreach branch $port_branches {
  lassign $branch gate registers
  set fast [gated_mean $registers fast]
  puts $stream [format "%-48s %10.1f %10.1f %10.1f" [$gate getName] [gated_mean $registers slow] $fast \
    [expr {[mean_clock_arrival clk fast] - $fast}]]
}
close $stream

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
