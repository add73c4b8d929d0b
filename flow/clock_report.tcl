# ============================================================================
# clock_report.tcl  Clock insertion, skew, domain match and macro lead
# ============================================================================

read_db $::env(INPUT)

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# One corner a session, since a second corner loaded beside it mixes the
# latencies of the two
set corner $::env(CORNER)
define_corners $corner
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner $corner $lib
}

set ::clock_tree_built 1
read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The SPEF is read after the constraints, because a load set later is timed
# wrongly until then. An estimate stands in only where it is asked for by
# name, so that a missing SPEF never passes unnoticed.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} {
    puts "CLOCK FAIL: $::env(SPEF) is missing"
    exit 1
  }
  read_spef $::env(SPEF)
  set parasitics "from [file tail $::env(SPEF)]"
} elseif {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) in {placement global_routing}} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -$::env(ESTIMATE)
  set parasitics "estimated from $::env(ESTIMATE), no SPEF"
} else {
  puts "CLOCK FAIL: no SPEF given"
  exit 1
}

# Arrivals are nominal. The derates of the constraints go to 1, so that each
# clock pin has one arrival and the figures compare with the tree's own.
foreach side {early late} {
  set_timing_derate -$side 1.0 -cell_delay
  set_timing_derate -$side 1.0 -net_delay
}

# ----------------------------------------------------------------------------
# Arrivals at clock pins
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_insts [$inst getName]
  }
}

# Rising arrival in ps of one clock at a pin, from a rising clock edge
proc rise_arrival {pin clock} {
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      set arrival [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $arrival
}

sta::worst_slack_cmd max

set failures {}
set report [open $::env(REPORT) w]
puts $report "Clock report, func mode, $corner corner, parasitics $parasitics"
puts $report ""

# ----------------------------------------------------------------------------
# Insertion and skew by clock
# ----------------------------------------------------------------------------

puts $report [format "%-8s %9s %10s %10s %10s %10s" clock registers "min (ps)" "max (ps)" "mean (ps)" "skew (ps)"]
foreach clock {clk axi_clk} {
  set arrivals {}
  set unclocked {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_full_name [$pin instance]] in $macro_insts} {
      continue
    }
    set arrival [rise_arrival $pin $clock]
    if {$arrival eq ""} {
      lappend unclocked [get_full_name $pin]
    } else {
      lappend arrivals $arrival
    }
  }
  if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] $clock register pins have no propagated arrival, such as [lindex $unclocked 0]"
  }
  if {![llength $arrivals]} {
    lappend failures "$clock reaches no register"
    set mean($clock) 0.0
    continue
  }
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean($clock) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $report [format "%-8s %9d %10.1f %10.1f %10.1f %10.1f" \
    $clock [llength $arrivals] $low $high $mean($clock) [expr {$high - $low}]]
}
puts $report ""

# ----------------------------------------------------------------------------
# Match of the two trees
# ----------------------------------------------------------------------------

# The trees are matched at the fast corner, where the transfers between the
# domains set hold. At the slow corner the difference is a figure only.
set match_limit [expr {double($::env(CLOCK_MATCH_PS))}]
set difference  [expr {$mean(axi_clk) - $mean(clk)}]
if {$corner eq "fast"} {
  set verdict [expr {abs($difference) <= $match_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    lappend failures [format "axi_clk mean lies %.1f ps from clk, over %.1f ps" $difference $match_limit]
  }
  set bound [format "limit %.1f ps" $match_limit]
} else {
  set verdict "figure"
  set bound "judged at the fast corner"
}
puts $report [format "axi_clk mean minus clk mean  %8.1f ps  (%s)  %s" $difference $bound $verdict]
puts $report ""

# ----------------------------------------------------------------------------
# Macro clock lead
# ----------------------------------------------------------------------------

# Lead is the clk register mean minus the arrival at the macro's clock pin
set lead_target    [expr {double($::env(MACRO_LEAD_PS))}]
set lead_tolerance [expr {double($::env(MACRO_LEAD_TOLERANCE_PS))}]
puts $report [format "Macro clock lead, %.0f +/- %.0f ps" $lead_target $lead_tolerance]
puts $report [format "%-46s %12s %10s %s" "macro clock pin" "arrival (ps)" "lead (ps)" result]
if {[llength $macro_insts] != 8} {
  lappend failures "[llength $macro_insts] macros, not 8"
}
foreach name [lsort $macro_insts] {
  set pin [get_pins -quiet "$name/clk"]
  set arrival [expr {[llength $pin] ? [rise_arrival $pin clk] : ""}]
  if {$arrival eq ""} {
    lappend failures "no clk arrival at $name/clk"
    puts $report [format "%-46s %12s %10s %s" "$name/clk" - - FAIL]
    continue
  }
  set lead [expr {$mean(clk) - $arrival}]
  set result [expr {abs($lead - $lead_target) <= $lead_tolerance ? "PASS" : "FAIL"}]
  if {$result eq "FAIL"} {
    lappend failures [format "%s/clk leads by %.1f ps" $name $lead]
  }
  puts $report [format "%-46s %12.1f %10.1f %s" "$name/clk" $arrival $lead $result]
}
puts $report ""

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts $report "CLOCK FAIL: $failure"
}
puts $report [expr {[llength $failures] ? "CLOCK FAIL" : "CLOCK PASS"}]
close $report

if {[llength $failures]} {
  exit 1
}
