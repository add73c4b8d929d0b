# ============================================================================
# cts.tcl  Clock trees of equal depth, built from the gates up
# ============================================================================

source flow/load.tcl
source flow/clock_lib.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock wires are estimated and routed on M5 and above, whose resistance is a
# third of the platform's default clock figure
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The SRAM pins are hung on the finished tree, at the tap that gives their
# lead, so that they take no part in the balance of the registers
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Grouping and placement helpers
# ----------------------------------------------------------------------------

proc pin_xy {iterm} {
  lassign [centre [[$iterm getInst] getBBox]] x y
  list $iterm $x $y
}

# Recursive bisection across the longer side into groups of at most limit
# items and at most the given extent, as even in size as the count allows
proc split_even {items limit extent} {
  set count [llength $items]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= 1 || ($count <= $limit && max($width, $height) <= $extent)} {
    return [list $items]
  }
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set groups [expr {max(2, ($count + $limit - 1) / $limit)}]
  set cut    [expr {max(1, int(round(double($count) * ($groups / 2) / $groups)))}]
  concat [split_even [lrange $sorted 0 [expr {$cut - 1}]] $limit $extent] \
         [split_even [lrange $sorted $cut end] $limit $extent]
}

proc group_centre {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
       [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# A new net from a cell's output to a group of input pins
proc drive_pins {driver output name pins} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm $output] connect $net
  foreach item $pins {
    set iterm [lindex $item 0]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  return $net
}

proc new_buffer {master name pins} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  drive_pins $buffer Y $name $pins
  place_at $buffer {*}[group_centre $pins]
  return $buffer
}

# ----------------------------------------------------------------------------
# Tree construction
# ----------------------------------------------------------------------------

# Every register of a clock gets the same number of cells above it: trunk,
# tree levels, one gate-level cell and one leaf buffer. A clock gate takes
# the gate level, cloned once for each region of its registers. Ungated
# registers take a buffer there. Clones keep the gate's cell, enable and
# test enable.
set leaf_size      $::env(CLOCK_CLUSTER_SIZE)
set leaf_extent    $::env(CLOCK_CLUSTER_DIAMETER)
set gate_extent    $::env(CLOCK_GATE_DIAMETER)
set gate_fanout    $::env(CLOCK_GATE_FANOUT)
set tree_fanout    $::env(CLOCK_TREE_FANOUT)
set tree_extent    $::env(CLOCK_TREE_DIAMETER)
set trunk_step_um  $::env(CLOCK_TRUNK_STEP_UM)
set leaf_master    BUFx4_ASAP7_75t_L
set gate_master    BUFx3_ASAP7_75t_R
set tree_master    BUFx12_ASAP7_75t_L

proc build_tree {port} {
  global block dbu leaf_size leaf_extent gate_extent gate_fanout tree_fanout tree_extent trunk_step_um
  global leaf_master gate_master tree_master upper_nets leaf_buffers gate_cells tree_cells
  global early_gates early_cells early_leaves

  set root_net [[$block findBTerm $port] getNet]
  set ungated {}
  set gates {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match {ICG*} [[$inst getMaster] getName]]} {
      lappend gates $inst
    } else {
      lappend ungated [pin_xy $iterm]
    }
  }

  # Leaf clusters and gate-level cells
  set level {}
  set early {}
  set count 0
  set leaves_built 0
  set gates_built 0
  set groups [list [list "" $ungated]]
  foreach gate $gates {
    set pins {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [pin_xy $iterm]
      }
    }
    lappend groups [list $gate $pins]
  }
  foreach group $groups {
    lassign $group gate pins
    if {![llength $pins]} {
      continue
    }
    set leaves {}
    foreach cluster [split_even $pins $leaf_size [expr {$leaf_extent * $dbu}]] {
      set buffer [new_buffer $leaf_master "${port}_leaf_$count" $cluster]
      lappend leaf_buffers $buffer
      if {$gate ne "" && [$gate getName] in $early_gates} {
        lappend early_leaves $buffer
      }
      lassign [centre [$buffer getBBox]] x y
      lappend leaves [list [$buffer findITerm A] $x $y]
      incr count
      incr leaves_built
    }
    set clone 0
    foreach region [split_even $leaves $gate_fanout [expr {$gate_extent * $dbu}]] {
      if {$gate eq ""} {
        set cell [new_buffer $gate_master "${port}_gate_$count" $region]
        lappend level [list [$cell findITerm A] {*}[centre [$cell getBBox]]]
      } else {
        if {$clone == 0} {
          set cell $gate
          set net [[$gate findITerm GCLK] getNet]
          foreach item $region {
            set iterm [lindex $item 0]
            if {[$iterm getNet] ne "NULL"} {
              $iterm disconnect
            }
            $iterm connect $net
          }
        } else {
          set cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$clone"]
          foreach pin {ENA SE} {
            [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
          }
          drive_pins $cell GCLK "[$gate getName]_clone_$clone" $region
        }
        place_at $cell {*}[group_centre $region]
        set clock_pin [$cell findITerm CLK]
        if {[$clock_pin getNet] ne "NULL"} {
          $clock_pin disconnect
        }
        if {[$gate getName] in $early_gates} {
          lappend early [pin_xy $clock_pin]
          lappend early_cells $cell
        } else {
          lappend level [pin_xy $clock_pin]
        }
        incr clone
      }
      lappend gate_cells $cell
      lappend upper_nets [[$cell findITerm [expr {$gate eq "" ? "Y" : "GCLK"}]] getNet]
      incr count
      incr gates_built
    }
  }

  # Tree levels up to one root buffer
  set depth 0
  while {[llength $level] > 1} {
    incr depth
    set next {}
    set extent [expr {$tree_extent * $dbu * (1 << ($depth - 1))}]
    foreach group [split_even $level $tree_fanout $extent] {
      set buffer [new_buffer $tree_master "${port}_tree_${depth}_$count" $group]
      lappend upper_nets [[$buffer findITerm Y] getNet]
      dict lappend tree_cells "$port $depth" $buffer
      lappend next [list [$buffer findITerm A] {*}[centre [$buffer getBBox]]]
      incr count
    }
    # The early gates join the tree one level up, which puts their
    # registers one stage ahead of the rest
    if {$depth == 1} {
      set next [concat $next $early]
    }
    set level $next
  }

  # Trunk from the port, north and then across to the root
  lassign [lindex $level 0] root_input root_x root_y
  set bpin [lindex [[$block findBTerm $port] getBPins] 0]
  lassign [centre [$bpin getBBox]] x y
  set step [expr {int($trunk_step_um * $dbu)}]
  set points {}
  set core [$block getCoreArea]
  set y [expr {max($y, [$core yMin])}]
  while {abs($root_y - $y) > $step} {
    set y [expr {$y + ($root_y > $y ? $step : -$step)}]
    lappend points [list $x $y]
  }
  while {abs($root_x - $x) > $step} {
    set x [expr {$x + ($root_x > $x ? $step : -$step)}]
    lappend points [list $x $y]
  }
  set load $root_input
  set stage 0
  foreach point [lreverse $points] {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tree_master] "${port}_trunk_$stage"]
    set net [drive_pins $buffer Y "${port}_trunk_$stage" [list [list $load]]]
    lappend upper_nets $net
    place_at $buffer {*}$point
    set load [$buffer findITerm A]
    incr stage
  }
  $load connect $root_net
  puts [format "cts: %s tree of %d leaf clusters, %d gate-level cells, %d tree levels, %d trunk buffers" \
    $port $leaves_built $gates_built $depth $stage]
}

set early_gates  $::env(CLOCK_EARLY_GATES)
set early_cells  {}
set early_leaves {}
set upper_nets   {}
set leaf_buffers {}
set gate_cells   {}
set tree_cells   [dict create]
build_tree clk
set clk_gate_cells   $gate_cells
set clk_leaf_buffers $leaf_buffers
build_tree axi_clk

global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Wide rule above the leaves
# ----------------------------------------------------------------------------

# Double spacing on M5 to M7 for every clock net above the leaf clusters,
# so that the routed delay of the upper tree follows the estimate. The width
# stays the default: the width tables of M5 to M7 hold no double width (M5
# goes from 0.024 to 0.12 um), and a 0.048 um wire joined to a via of the
# default width breaks the layers' rect-only rule. The rule is set before
# the balance, so that it is timed with it.
create_ndr -name clock_1w2s \
  -width   {M5 0.024 M6 0.032 M7 0.032} \
  -spacing {M5 0.048 M6 0.064 M7 0.064}
set rule [$block findNonDefaultRule clock_1w2s]
foreach net $upper_nets {
  $net setNonDefaultRule $rule
}
estimate_parasitics -placement
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Level balance
# ----------------------------------------------------------------------------

# Level by level from the root down, a cell whose output lies more than the
# tolerance from the level's mean at SS steps one drive up or down. Clock
# gates keep their cell, so at the gate level only the buffers of the
# ungated regions move, towards the mean of the gates.
set tolerance  $::env(CLOCK_LEVEL_TOLERANCE_PS)

set depths [lsort -integer -decreasing [lmap key [dict keys $tree_cells] {
  expr {[lindex $key 0] eq "clk" ? [lindex $key 1] : 0}
}]]
set gates {}
foreach cell $clk_gate_cells {
  if {[string match {ICG*} [[$cell getMaster] getName]] && $cell ni $early_cells} {
    lappend gates $cell
  }
}
set main_leaves {}
foreach buffer $clk_leaf_buffers {
  if {$buffer ni $early_leaves} {
    lappend main_leaves $buffer
  }
}
for {set sweep 0} {$sweep < 2} {incr sweep} {
  foreach depth $depths {
    if {$depth > 0} {
      set cells [dict get $tree_cells "clk $depth"]
      level_balance cts "level $depth" $cells $cells $::tree_sizes $tolerance placement
    }
  }
  level_balance cts "gates" $clk_gate_cells $gates $::gate_sizes $tolerance placement
  level_balance cts "leaves" $main_leaves $main_leaves $::leaf_sizes $tolerance placement
  if {[llength $early_leaves]} {
    level_balance cts "early" $early_leaves $early_leaves $::leaf_sizes $tolerance placement
  }
}

# Then branch by branch on the registers, from the root's children down to
# the leaves, and the early branch to its lead E over the other registers.
# This runs again once the SRAM branches hang on the tree, whose input loads
# made a whole branch late at the registers.
set skip [dict create]
foreach cell $early_cells {
  dict set skip [$cell getName] 1
}
set main_registers {}
foreach cell [dict get $tree_cells "clk 1"] {
  lappend main_registers {*}[registers_below $cell $skip]
}
set ungated_gates {}
foreach cell $clk_gate_cells {
  if {$cell ni $gates && $cell ni $early_cells} {
    lappend ungated_gates $cell
  }
}
proc balance_registers {} {
  global depths tree_cells main_registers ungated_gates main_leaves early_leaves tolerance skip
  foreach depth $depths {
    if {$depth == 0 || [llength [dict get $tree_cells "clk $depth"]] < 2} {
      continue
    }
    register_balance cts "branch $depth" [dict get $tree_cells "clk $depth"] $main_registers {0 0} \
      $::tree_sizes $tolerance placement $skip
  }
  register_balance cts "gate bufs" $ungated_gates $main_registers {0 0} $::gate_sizes $tolerance placement
  register_balance cts "leaf regs" $main_leaves $main_registers {0 0} $::leaf_sizes $tolerance placement
  if {[llength $early_leaves]} {
    register_balance cts "early regs" $early_leaves $main_registers \
      [list $::env(CLOCK_EARLY_LEAD_PS) $::env(CLOCK_EARLY_LEAD_FAST_PS)] $::leaf_sizes $tolerance placement
  }
}
balance_registers

if {[llength $early_leaves]} {
  foreach corner {slow fast} {
    set lead [expr {[mean [lmap cell $main_leaves {output_arrival $cell $corner}]] - \
                    [mean [lmap cell $early_leaves {output_arrival $cell $corner}]]}]
    puts [format "cts: early branch leads the other leaves by %.1f ps at %s" $lead $corner]
  }
}

set clk_mean_slow [register_mean clk slow]
set clk_mean_fast [register_mean clk fast]
puts [format "cts: clk mean arrival %.1f ps slow, %.1f ps fast" $clk_mean_slow $clk_mean_fast]

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# The slew bar holds at the register clock pins at every corner, and is met
# here at SS, the slowest, with room left for routed parasitics. A buffer
# whose net is over it steps to the next drive, a few times over. Clock
# gates keep their cell. The SRAM branches are sized for slew with their
# lead, below.
set clock_slew_ps $::env(CLOCK_SLEW_PS)

proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {![string match {fakeram*} [get_name [[$pin instance] cell]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc slow_drivers {limit} {
  set drivers [dict create]
  foreach pin [register_clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {![string match *dbITerm $iterm] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver ne "" && [is_buffer $driver]} {
      dict set drivers [$driver getName] $driver
    }
  }
  return [dict values $drivers]
}

proc fix_clock_slew {} {
  global clock_slew_ps db
  for {set round 0} {$round < 4} {incr round} {
    set resized 0
    foreach inst [slow_drivers $clock_slew_ps] {
      foreach sizes [list $::leaf_sizes $::gate_sizes $::tree_sizes] {
        set index [lsearch $sizes [[$inst getMaster] getName]]
        if {$index >= 0 && $index + 1 < [llength $sizes]} {
          $inst swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]]
          incr resized
          break
        }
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
  foreach pin [register_clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne ""} {
      set worst_slew [expr {max($worst_slew, $slew)}]
      if {$slew > $clock_slew_ps} {
        incr over
      }
    }
  }
  puts [format "cts: clock slew at SS at most %.1f ps, %d register clock pins over %d ps" $worst_slew $over $clock_slew_ps]
}
fix_clock_slew

# ----------------------------------------------------------------------------
# Macro branches
# ----------------------------------------------------------------------------

# Each SRAM clock pin is driven by a buffer of its own, hung on the tree net
# whose arrival puts the pin about 60 ps ahead of the registers that launch
# into its pin groups, at SS. The target is the mean of the groups' means,
# so that a group fed from the early branch stays in the band too. The lead
# is timed as the clock report times it, on late arrivals with the derates
# at 1.
set macro_lead_ps   $::env(MACRO_LEAD_PS)
nominal_derates
sta::worst_slack_cmd max
proc launching_groups {iterm} {
  set groups [dict create]
  foreach pin [[$iterm getInst] getITerms] {
    set group [pin_group [[$pin getMTerm] getName]]
    if {$group ne "" && [$pin getNet] ne "NULL"} {
      dict lappend groups $group $pin
    }
  }
  set launching {}
  dict for {group pins} $groups {
    lappend launching [lsort -unique [launching_registers $pins]]
  }
  return $launching
}

# The branch buffers load the tree nets they hang on and move the registers
# below them, so the target is timed again in every round. Every group must
# also lie inside the clock report's band at SS: the aim is clamped to 5 ps
# inside it, or set to its middle where the groups' means leave less room.
# The band's lower edge is raised by the guard that extraction takes off the
# lead of the early-branch groups.
proc macro_target {launching lead} {
  lassign $::env(MACRO_BAND_PS) centre tolerance
  set means {}
  foreach names $launching {
    set arrivals {}
    foreach name $names {
      set arrival [late_arrival "$name/CLK" slow]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals]} {
      lappend means [mean $arrivals]
    }
  }
  set target [expr {[mean $means] - $lead}]
  set earliest [expr {[tcl::mathfunc::max {*}$means] - $centre - $tolerance}]
  set latest   [expr {[tcl::mathfunc::min {*}$means] - $centre + $tolerance - $::env(MACRO_GUARD_PS)}]
  if {$latest - $earliest < 10} {
    set target [expr {($earliest + $latest) / 2.0}]
  } else {
    set target [expr {min(max($target, $earliest + 5), $latest - 5)}]
  }
  list $target $earliest
}
set branch_master   [$db findMaster BUFx4_ASAP7_75t_L]
set buffer_delay_ps 25

# Taps are the outputs of the first three tree levels, whose arrivals lie
# one branch buffer ahead of the target
set candidates {}
foreach driver [tree_drivers clk] {
  if {![regexp {^clk_tree_[123]_} [$driver getName]]} {
    continue
  }
  set output [[$driver findITerm Y] getNet]
  set arrival [late_arrival "[$driver getName]/Y" slow]
  if {$arrival ne ""} {
    lappend candidates [list $output $arrival [centre [$driver getBBox]]]
  }
}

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

set index 0
foreach iterm $macro_clock_pins {
  dict set launching $index [launching_groups $iterm]
  lassign [macro_target [dict get $launching $index] $macro_lead_ps] target first
  dict set targets $index $target
  dict set earliest $index $first
  incr index
}

proc retarget {} {
  global targets earliest launching macro_lead_ps
  foreach index [dict keys $targets] {
    lassign [macro_target [dict get $launching $index] $macro_lead_ps] target first
    dict set targets $index $target
    dict set earliest $index $first
  }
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
    $input connect [choose_net $candidates $pin_x $pin_y [dict get $offsets $index] [dict get $targets $index] $dbu]
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  retarget
  set still_open {}
  foreach index $open {
    lassign [lindex $branches $index] iterm buffer
    set pin "[[$iterm getInst] getName]/clk"
    set arrival [late_arrival $pin slow]
    if {$arrival eq ""} {
      error "cts: no clock reaches $pin"
    }
    set error [expr {$arrival - [dict get $targets $index]}]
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

# The branch buffer's drive then trims each pin to within 3 ps of its
# target. A step down that breaks the slew bar is taken back, and the drive
# stays there. Once a branch has a delay stage (below), the newest stage is
# the one trimmed, and the branch buffer only steps up for the slew bar.
proc trim_cell {index buffer} {
  global delay_stages block
  if {[dict exists $delay_stages $index]} {
    return [$block findInst [lindex [dict get $delay_stages $index] end]]
  }
  return $buffer
}

proc trim_branches {} {
  global branches targets clock_slew_ps db stage_floor
  set top      [expr {[llength $::tree_sizes] - 1}]
  set floor    [dict create]
  set last     [dict create]
  set previous [dict create]
  set settled  [dict create]
  for {set round 0} {$round < 16} {incr round} {
    set resized 0
    retarget
    foreach branch $branches index [lsort -integer [dict keys $targets]] {
      lassign $branch iterm buffer
      set cell [trim_cell $index $buffer]
      set name [$buffer getName]
      set pin "[[$iterm getInst] getName]/clk"
      set error [expr {[late_arrival $pin slow] - [dict get $targets $index]}]
      set slew [get_property [get_pins $pin] slew_max]
      set size [lsearch $::tree_sizes [[$buffer getMaster] getName]]
      if {$slew > $clock_slew_ps && $size < $top} {
        $buffer swapMaster [$db findMaster [lindex $::tree_sizes [expr {$size + 1}]]]
        dict set floor $name [expr {$size + 1}]
        incr resized
        continue
      }
      if {[dict exists $settled $name]} {
        continue
      }
      set lowest [expr {[dict exists $floor $name] ? [dict get $floor $name] : 0}]

      # Without a stage the buffer is trimmed. With one, the drives form a
      # ladder: the stage steps up first and the buffer after it, and down
      # in the reverse order, the buffer no lower than where the stage came.
      if {$cell eq $buffer} {
        set ladder [list $buffer $size $lowest]
        set ladder_down $ladder
      } else {
        set lowest [expr {max($lowest, [dict get $stage_floor $index])}]
        set stage_size [lsearch $::tree_sizes [[$cell getMaster] getName]]
        if {$stage_size < $top} {
          set ladder [list $cell $stage_size 0]
        } else {
          set ladder [list $buffer $size $lowest]
        }
        if {$size > $lowest} {
          set ladder_down [list $buffer $size $lowest]
        } else {
          set ladder_down [list $cell $stage_size 0]
        }
      }
      if {$error > 3 && [lindex $ladder 1] < $top} {
        lassign $ladder target size
        incr size
        set step 1
      } elseif {$error < -3 && [lindex $ladder_down 1] > [lindex $ladder_down 2]} {
        lassign $ladder_down target size
        incr size -1
        set step -1
      } else {
        continue
      }

      # A branch that turns back has found the two drives around its target,
      # and keeps the nearer
      if {[dict exists $last $name] && [dict get $last $name] != $step} {
        dict set settled $name 1
        if {abs([dict get $previous $name]) < abs($error)} {
          $target swapMaster [$db findMaster [lindex $::tree_sizes $size]]
          incr resized
        }
        continue
      }
      dict set last $name $step
      dict set previous $name $error
      $target swapMaster [$db findMaster [lindex $::tree_sizes $size]]
      incr resized
    }
    if {!$resized} {
      break
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }
}

# A branch still early once its buffer is at the smallest drive that meets
# the slew bar gets a delay stage between the tap and the branch buffer, next
# to the buffer. The stage comes at the largest drive and is then trimmed in
# the buffer's place. A stage adds about 15 to 20 ps at SS even at its
# largest drive, so it is added only where the
# branch is more than half that early, or where a pin group leads by more
# than the band. A branch whose stage is at the smallest drive and still
# that early gets another, up to three.
set delay_stages [dict create]
set stage_floor  [dict create]
set delay_master [$db findMaster [lindex $::tree_sizes end]]
trim_branches
for {set pass 0} {$pass < 3} {incr pass} {
  retarget
  set added 0
  foreach branch $branches index [lsort -integer [dict keys $targets]] {
    lassign $branch iterm buffer pin_x pin_y
    set pin "[[$iterm getInst] getName]/clk"
    set arrival [late_arrival $pin slow]
    set error [expr {$arrival - [dict get $targets $index]}]
    if {$error >= -10 && $arrival >= [dict get $earliest $index] + 1} {
      continue
    }
    set cell [trim_cell $index $buffer]
    if {$cell ne $buffer && [[$cell getMaster] getName] ne [lindex $::tree_sizes 0]} {
      continue
    }
    set input [$buffer findITerm A]
    set tap [$input getNet]
    set stage_name "macro_clock_delay_${index}_$pass"
    set stage [odb::dbInst_create $block $delay_master $stage_name]
    set stage_net [odb::dbNet_create $block $stage_name]
    $stage_net setSigType CLOCK
    $input disconnect
    [$stage findITerm A] connect $tap
    [$stage findITerm Y] connect $stage_net
    $input connect $stage_net
    $stage setLocation $pin_x $pin_y
    $stage setPlacementStatus PLACED
    if {![dict exists $stage_floor $index]} {
      dict set stage_floor $index [lsearch $::tree_sizes [[$buffer getMaster] getName]]
    }
    dict lappend delay_stages $index $stage_name
    puts [format "cts: %-44s %.1f ps early, delay stage %s" $pin [expr {-$error}] $stage_name]
    incr added
  }
  if {!$added} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  trim_branches
}

# The registers once more with the branches in place, and the branches
# trimmed to their new targets
balance_registers
global_connect
detailed_placement
estimate_parasitics -placement
fix_clock_slew
sta::worst_slack_cmd max
trim_branches

retarget
foreach branch $branches index [lsort -integer [dict keys $targets]] {
  lassign $branch iterm buffer
  set pin "[[$iterm getInst] getName]/clk"
  set first $buffer
  set stages 0
  if {[dict exists $delay_stages $index]} {
    set stages [llength [dict get $delay_stages $index]]
    set first [$block findInst [lindex [dict get $delay_stages $index] 0]]
  }
  puts [format "cts: %-44s %-20s %d delay stages on %-20s %.1f ps slow (target %.1f), slew %.1f ps" \
    $pin [[$buffer getMaster] getName] $stages [[[$first findITerm A] getNet] getName] [late_arrival $pin slow] \
    [dict get $targets $index] [get_property [get_pins $pin] slew_max]]
}

global_connect
detailed_placement

# The constraints' derates come back for what follows
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Insertion of axi_clk matched to clk at FF
# ----------------------------------------------------------------------------

# The trees share no cell, so the derate covers their whole insertion, and
# matching at SS leaves axi_clk early at FF, where the transfers between the
# domains fail hold. A chain of buffers at the axi_clk trunk, walking north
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
foreach inst $chain {
  [[$inst findITerm Y] getNet] setNonDefaultRule $rule
}
puts [format "cts: axi_clk delayed by %d buffers, mean arrival at FF %.1f ps against clk %.1f ps" \
  $stages [register_mean axi_clk fast] [register_mean clk fast]]

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $::env(RESULT)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set stream [open $::env(REPORT_DIR)/cts_insertion.txt w]
puts $stream [format "%-10s %-8s %12s %12s %12s" clock corner "mean (ps)" "min (ps)" "max (ps)"]
foreach corner {slow fast} {
  foreach clock {clk axi_clk} {
    lassign [register_spread $clock $corner] average low high
    puts $stream [format "%-10s %-8s %12.1f %12.1f %12.1f" $clock $corner $average $low $high]
    puts [format "cts: %s registers at %s mean %.1f ps, spread %.1f ps" $clock $corner $average [expr {$high - $low}]]
  }
}
puts $stream ""
puts $stream [format "%-48s %10s %10s %10s" "macro clock pin" "slow (ps)" "fast (ps)" "lead fast"]
foreach iterm $macro_clock_pins {
  set pin "[[$iterm getInst] getName]/clk"
  set fast [pin_arrival $pin fast]
  puts $stream [format "%-48s %10.1f %10.1f %10.1f" $pin [pin_arrival $pin slow] $fast \
    [expr {[register_mean clk fast] - $fast}]]
}
close $stream

report_worst_slack -max
report_worst_slack -min
