# ============================================================================
# clock_tree_table.tcl  clk arrivals by gate, level and branch
# ============================================================================

read_db $::env(INPUT)

source flow/one_corner.tcl

# One corner, the constraints, the SPEF or a named estimate, and derates of
# 1, as in the clock report
load_one_corner "CLOCK TABLE"
set corner $::corner
set parasitics $::parasitics
sta::worst_slack_cmd max

# The late arrival is taken, as in the clock report. The early one, and so
# the midpoint that the port budgets use, lies 3 to 4% lower even at a
# derate of 1, because the cell Liberty gives pin capacitance as a range.
proc late_arrival {pin} {
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq "clk"} {
      set arrival [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $arrival
}

# ----------------------------------------------------------------------------
# Tree walk from the clk port
# ----------------------------------------------------------------------------

# Every sink is labelled with its level (cells between the port and its
# pin), its clock gate, its tree (the cell below the first net that fans
# out) and its branch (the cell below the second such net, which is the
# builder's root buffer of that tree). Sinks are keyed by database id,
# since database and timing names escape brackets differently.
set block [ord::get_db_block]
set failures {}
set gates [dict create]
set nets [list [list [[$block findBTerm clk] getNet] 0 ungated - - 0]]
while {[llength $nets]} {
  lassign [lindex $nets 0] net level gate tree branch splits
  set nets [lrange $nets 1 end]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set fans [expr {[llength $loads] > 1}]
  foreach iterm $loads {
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      set sink([$inst getId]) [list $level $gate $tree $branch]
      continue
    }
    if {[$inst findITerm D] ne "NULL"} {
      set sink([$inst getId]) [list $level $gate $tree $branch]
      continue
    }
    set output ""
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        set output [$term getNet]
      }
    }
    if {$output eq ""} {
      lappend failures "$name ($master) ends the clk tree without an output"
      continue
    }
    set below_tree $tree
    set below_branch $branch
    if {$fans && $splits == 0} {
      set below_tree $name
    } elseif {$fans && $splits == 1} {
      set below_branch $name
    }
    set below_gate $gate
    if {[string match ICG* $master]} {
      set below_gate [string map {\\ {}} $name]
      dict set gates $below_gate [list $level [get_pins "$name/CLK"]]
    }
    lappend nets [list $output [expr {$level + 1}] $below_gate $below_tree $below_branch \
      [expr {$splits + $fans}]]
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

set registers {}
set macros {}
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set name [get_full_name $pin]
  if {![info exists sink([$inst getId])]} {
    lappend failures "$name is not reached by the walk from the clk port"
    continue
  }
  set arrival [late_arrival $pin]
  if {$arrival eq ""} {
    lappend failures "$name has no propagated clk arrival"
    continue
  }
  set row [concat [list $name $arrival] $sink([$inst getId])]
  if {[string match fakeram* [[[$pin instance] cell] name]]} {
    lappend macros $row
  } else {
    lappend registers $row
  }
}
if {![llength $registers]} {
  lappend failures "clk reaches no register"
}

if {[info exists ::env(PINS)] && $::env(PINS) ne ""} {
  set stream [open $::env(PINS) w]
  puts $stream "pin\tarrival_ps\tlevel\tgate\ttree\tbranch"
  foreach row [concat $registers $macros] {
    puts $stream [join $row "\t"]
  }
  close $stream
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

proc summary {arrivals} {
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  list [llength $arrivals] $low $mean $high [expr {$high - $low}]
}

proc grouped {rows column} {
  set groups [dict create]
  foreach row $rows {
    dict lappend groups [lindex $row $column] [lindex $row 1]
  }
  return $groups
}

set report [open $::env(REPORT) w]
puts $report "clk tree table, [file tail $::env(INPUT)], $corner corner, parasitics $parasitics, derates 1"
puts $report ""

set heading [format "%-48s %6s %9s %9s %9s %9s" group count "min (ps)" "mean (ps)" "max (ps)" "spread"]
set all {}
foreach row $registers {
  lappend all [lindex $row 1]
}
if {[llength $all]} {
  lassign [summary $all] count low mean high spread
  puts $report "Registers without SRAM pins"
  puts $report $heading
  puts $report [format "%-48s %6d %9.1f %9.1f %9.1f %9.1f" all $count $low $mean $high $spread]
  puts $report ""

  # By clock gate, latest mean first. Gate level and arrival are those of
  # the gate's own clock pin.
  puts $report "By clock gate"
  puts $report [format "%-48s %6s %5s %7s %9s %9s %9s %9s %9s" group count gate levels \
    "gate (ps)" "min (ps)" "mean (ps)" "max (ps)" "spread"]
  set rows {}
  dict for {gate arrivals} [grouped $registers 3] {
    set depths {}
    foreach row $registers {
      if {[lindex $row 3] eq $gate} {
        lappend depths [lindex $row 2]
      }
    }
    set levels "[tcl::mathfunc::min {*}$depths]-[tcl::mathfunc::max {*}$depths]"
    if {[dict exists $gates $gate]} {
      lassign [dict get $gates $gate] level pin
      set clock_pin [format "%9.1f" [late_arrival $pin]]
    } else {
      set level -
      set clock_pin [format "%9s" -]
    }
    lappend rows [concat [list $gate] [summary $arrivals] [list $level $levels $clock_pin]]
  }
  foreach row [lsort -real -decreasing -index 3 $rows] {
    lassign $row gate count low mean high spread level levels clock_pin
    puts $report [format "%-48s %6d %5s %7s %s %9.1f %9.1f %9.1f %9.1f" \
      $gate $count $level $levels $clock_pin $low $mean $high $spread]
  }
  puts $report ""

  puts $report "By level"
  puts $report [format "%-48s %6s %9s %9s %9s %9s %9s" level count ungated "min (ps)" "mean (ps)" "max (ps)" "spread"]
  set ungated [dict create]
  foreach row $registers {
    if {[lindex $row 3] eq "ungated"} {
      dict incr ungated [lindex $row 2]
    }
  }
  set levels [grouped $registers 2]
  foreach level [lsort -integer [dict keys $levels]] {
    lassign [summary [dict get $levels $level]] count low mean high spread
    set free [expr {[dict exists $ungated $level] ? [dict get $ungated $level] : 0}]
    puts $report [format "%-48s %6d %9d %9.1f %9.1f %9.1f %9.1f" $level $count $free $low $mean $high $spread]
  }
  puts $report ""

  puts $report "By tree and branch"
  puts $report $heading
  set trees [grouped $registers 4]
  foreach tree [lsort [dict keys $trees]] {
    puts $report [format "%-48s %6d %9.1f %9.1f %9.1f %9.1f" $tree {*}[summary [dict get $trees $tree]]]
    set branches [dict create]
    foreach row $registers {
      if {[lindex $row 4] eq $tree} {
        dict lappend branches [lindex $row 5] [lindex $row 1]
      }
    }
    foreach branch [lsort [dict keys $branches]] {
      puts $report [format "  %-46s %6d %9.1f %9.1f %9.1f %9.1f" $branch {*}[summary [dict get $branches $branch]]]
    }
  }
  puts $report ""
}

puts $report "SRAM clock pins"
puts $report [format "%-48s %9s %6s %-24s %s" pin "arrival" level tree branch]
foreach row [lsort -index 0 $macros] {
  lassign $row name arrival level gate tree branch
  puts $report [format "%-48s %9.1f %6d %-24s %s" $name $arrival $level $tree $branch]
}
puts $report ""

foreach failure $failures {
  puts $report "CLOCK TABLE FAIL: $failure"
}
close $report

if {[llength $failures]} {
  puts "CLOCK TABLE FAIL: [llength $failures] problems, see $::env(REPORT)"
  exit 1
}
puts "clock_tree_table: [llength $registers] registers, [llength $macros] SRAM pins"
