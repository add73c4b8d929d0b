# ============================================================================
# clock_report.tcl  Clock insertion, spread, domain match and macro lead
# ============================================================================

read_db $::env(INPUT)

source flow/clock_lib.tcl
source flow/one_corner.tcl

# One corner, the constraints, the SPEF or a named estimate, derates of 1,
# so that the figures compare with the tree's own. Arrivals are late ones:
# the early arrival of a pin lies a few ps before its late one even at a
# derate of 1, because early paths are loaded with the low end of the pin
# capacitance range that the ASAP7 Liberty gives every cell input.
load_one_corner CLOCK
set corner $::corner
set parasitics $::parasitics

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
proc rise_arrival {pin clock {min_max max}} {
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $min_max]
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
set register_arrival [dict create]
set register_clock_pin [dict create]
set register_clock [dict create]
foreach clock {clk axi_clk} {
  set arrivals {}
  set unclocked {}
  set registers($clock) {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_full_name [$pin instance]] in $macro_insts} {
      continue
    }
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    lappend registers($clock) $name
    dict set register_clock_pin $name $pin
    dict set register_clock $name $clock
    set arrival [rise_arrival $pin $clock]
    if {$arrival eq ""} {
      lappend unclocked [get_full_name $pin]
    } else {
      lappend arrivals $arrival
      dict set register_arrival $name $arrival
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
# Early input branch and input port registers
# ----------------------------------------------------------------------------

# The registers below the clock gates of the early branch, clones included,
# lead the other clk registers by the branch's setting and are left out of
# the spread. The other input port registers stay at the register mean.
set port_patterns  {drain_* node_* ks_*}
set port_branch    $::env(PORT_BRANCH_PS)
set port_tolerance [expr {double($::env(PORT_LEAD_TOLERANCE_PS))}]
set early_gates    $::env(CLOCK_EARLY_GATES)

proc port_fed {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      foreach pattern $::port_patterns {
        if {[string match $pattern [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
          return 1
        }
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set branch_registers [early_registers $early_gates]
set branch_arrivals {}
set main_arrivals   {}
foreach name $registers(clk) {
  if {![dict exists $register_arrival $name]} {
    continue
  }
  if {[dict exists $branch_registers $name]} {
    lappend branch_arrivals [dict get $register_arrival $name]
  } else {
    lappend main_arrivals [dict get $register_arrival $name]
  }
}
set main_mean [expr {[llength $main_arrivals] ? [mean $main_arrivals] : 0.0}]

if {$port_branch eq "none"} {
  puts $report "Early input branch: none stated"
  if {[llength $branch_arrivals]} {
    lappend failures "[llength $branch_arrivals] registers below early gates, but no branch is stated"
  }
} elseif {![llength $branch_arrivals]} {
  lappend failures "no register below the early gates ($early_gates)"
  puts $report "Early input branch: no register found  FAIL"
} else {
  set branch_lead [expr {$main_mean - [mean $branch_arrivals]}]
  set verdict [expr {abs($branch_lead - $port_branch) <= $port_tolerance ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    lappend failures [format "early branch leads by %.1f ps, not %.1f +/- %.1f ps" \
      $branch_lead $port_branch $port_tolerance]
  }
  puts $report [format "Early input branch (%s)" $early_gates]
  puts $report [format "registers %d  lead E over the other clk registers %.1f ps  (%.1f +/- %.1f ps)  %s" \
    [llength $branch_arrivals] $branch_lead $port_branch $port_tolerance $verdict]
}

set port_arrivals {}
foreach name $registers(clk) {
  set data [[$block findInst $name] findITerm D]
  if {$data ne "NULL" && ![dict exists $branch_registers $name] && [port_fed $data] \
        && [dict exists $register_arrival $name]} {
    lappend port_arrivals [dict get $register_arrival $name]
  }
}
puts $report [format "Input port registers (%s) off the branch, counted in the clk spread" $port_patterns]
if {[llength $port_arrivals]} {
  set port_lead [expr {$main_mean - [mean $port_arrivals]}]
  set verdict [expr {abs($port_lead) <= $port_tolerance ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    lappend failures [format "input port registers lead by %.1f ps, not 0 +/- %.1f ps" \
      $port_lead $port_tolerance]
  }
  puts $report [format "registers %d  lead over the other clk registers %.1f ps  (0 +/- %.1f ps)  %s" \
    [llength $port_arrivals] $port_lead $port_tolerance $verdict]
} else {
  lappend failures "no input port register found off the branch"
  puts $report "no input port register found  FAIL"
}
puts $report ""

# ----------------------------------------------------------------------------
# Spread of the clk registers
# ----------------------------------------------------------------------------

set spread_limit [expr {double($::env(SPREAD_PS))}]
set spread_arrivals {}
foreach name $registers(clk) {
  if {![dict exists $register_arrival $name]} {
    continue
  }
  if {[dict exists $branch_registers $name]} {
    continue
  }
  lappend spread_arrivals [dict get $register_arrival $name]
}
if {[llength $spread_arrivals]} {
  set low    [tcl::mathfunc::min {*}$spread_arrivals]
  set high   [tcl::mathfunc::max {*}$spread_arrivals]
  set spread [expr {$high - $low}]
  set verdict [expr {$spread <= $spread_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    lappend failures [format "clk spread %.1f ps over %d registers, over %.1f ps" \
      $spread [llength $spread_arrivals] $spread_limit]
  }
  puts $report [format "clk spread  %.1f ps over %d registers (%.1f to %.1f ps)  (limit %.1f ps)  %s" \
    $spread [llength $spread_arrivals] $low $high $spread_limit $verdict]
} else {
  lappend failures "no clk register for the spread"
  puts $report "clk spread  no register  FAIL"
}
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
# SRAM clock lead by pin group
# ----------------------------------------------------------------------------

# The lead of a pin group is taken over the registers that launch into it,
# traced back from its pins through logic alone
# Fastest clock-to-output of a register, in ps
proc clock_to_output {name} {
  set clock_pin [dict get $::register_clock_pin $name]
  set fastest ""
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set output [get_pins "$name/[[$iterm getMTerm] getName]"]
    foreach edge [get_timing_edges -from $clock_pin -to $output] {
      foreach transition {rise fall} {
        set delay [get_property $edge delay_min_$transition]
        if {$fastest eq "" || $delay < $fastest} {
          set fastest $delay
        }
      }
    }
  }
  return $fastest
}

# Output pins of the tree cells above a clock pin, nearest first. The walk
# stops at any cell other than a buffer or clock gate, which can only lose
# common-path credit.
proc tree_outputs {iterm} {
  set outputs {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    switch -glob -- [[$driver getMaster] getName] {
      BUF*    {lassign {A Y} input output}
      ICG*    {lassign {CLK GCLK} input output}
      default {break}
    }
    lappend outputs "[$driver getName]/$output"
    set net [[$driver findITerm $input] getNet]
  }
  return $outputs
}

# Largest hold constraint of each pin of each macro, in ps
proc macro_holds {libs} {
  set holds [dict create]
  foreach lib $libs {
    set stream [open $lib r]
    set scale 1000.0
    set cell ""
    set pin ""
    set type ""
    foreach line [split [read $stream] "\n"] {
      regexp {timing_type\s*:\s*"?(\w+)"?} $line -> type
      if {[regexp {time_unit\s*:\s*"1(ns|ps)"} $line -> unit]} {
        set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
      } elseif {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
        set pin ""
      } elseif {[regexp {^\s*(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
        set type ""
      } elseif {[regexp {^\s*(timing|internal_power)\s*\(} $line]} {
        set type ""
      } elseif {$type eq "hold_rising" && [regexp {^\s*(?:values\s*\(\s*)?"([-0-9.eE, ]+)"} $line -> row]} {
        foreach value [split $row ,] {
          set value [expr {[string trim $value] * $scale}]
          if {![dict exists $holds $cell $pin] || $value > [dict get $holds $cell $pin]} {
            dict set holds $cell $pin $value
          }
        }
      }
    }
    close $stream
  }
  return $holds
}

set group_setting $::env(SRAM_GROUP_LEAD_PS)
puts $report "SRAM clock lead by pin group, over the registers that launch into the group,"

# The report times at derates of 1, so the hold figures of the constraints
# are read from their text
if {$group_setting eq "hold"} {
  set stream [open $::env(SDC) r]
  set constraints [read $stream]
  close $stream
  set terms {}
  foreach {key pattern} {
    uncertainty  {^\s*set_clock_uncertainty\s+-hold\s+([0-9.]+)\s+\[all_clocks\]\s*$}
    early_cell   {^\s*set_timing_derate\s+-early\s+([0-9.]+)\s+-cell_delay\s*$}
    late_cell    {^\s*set_timing_derate\s+-late\s+([0-9.]+)\s+-cell_delay\s*$}
    early_net    {^\s*set_timing_derate\s+-early\s+([0-9.]+)\s+-net_delay\s*$}
    late_net     {^\s*set_timing_derate\s+-late\s+([0-9.]+)\s+-net_delay\s*$}
    early_macro  {^\s*set_timing_derate\s+-early\s+([0-9.]+)\s+-cell_delay\s+\[get_lib_cells\s+[^\]]*fakeram}
    late_macro   {^\s*set_timing_derate\s+-late\s+([0-9.]+)\s+-cell_delay\s+\[get_lib_cells\s+[^\]]*fakeram}
  } {
    if {[regexp -line $pattern $constraints -> value]} {
      dict set terms $key $value
    }
  }
  foreach key {uncertainty early_cell late_cell early_net late_net} {
    if {![dict exists $terms $key]} {
      lappend failures "the constraints give no $key figure for the SRAM hold lead"
      set group_setting "undefined"
    }
  }
  foreach side {early late} {
    if {[dict exists $terms ${side}_cell] && [dict exists $terms ${side}_net]
        && [dict get $terms ${side}_cell] != [dict get $terms ${side}_net]} {
      lappend failures "$side cell and net derates differ, which the SRAM hold lead does not cover"
    }
  }
  set holds [macro_holds $::env(MACRO_LIBS)]

  puts $report "lead against the least lead at which the macro input hold is met with no data-path"
  puts $report "delay, a figure; the bound at FF is that no hold buffer lies on an SRAM input"
  if {$group_setting eq "hold"} {
    set uncertainty [expr {double([dict get $terms uncertainty])}]
    set early [expr {double([dict get $terms early_cell])}]
    set late  [expr {double([dict get $terms late_cell])}]
    puts $report [format "hold uncertainty %.1f ps, derates %.2f early and %.2f late on cells and nets" \
      $uncertainty $early $late]
    if {[dict exists $terms early_macro] && [dict exists $terms late_macro]} {
      puts $report [format "SRAM derates %.2f and %.2f time the macros' own arcs, not their hold checks" \
        [dict get $terms early_macro] [dict get $terms late_macro]]
    }
    puts $report "needed = ((late - early) x (clock pin - common) + hold + uncertainty) / early - clock-to-Q + split"
    puts $report "split = late minus early arrival of the launch branch below the common cell"
    puts $report "margin = lead - needed, worst register of the group"
  }
  puts $report [format "%-38s %-10s %9s %10s %10s %11s %10s %9s %11s %11s %s" macro group registers \
    "mean lead" "worst lead" "common (ps)" "split (ps)" "hold (ps)" "needed (ps)" "margin (ps)" result]
} else {
  set group_target [expr {double($group_setting)}]
  puts $report [format "%.0f +/- %.0f ps" $group_target $lead_tolerance]
  puts $report [format "%-38s %-10s %9s %10s %10s %9s %s" macro group registers \
    "mean (ps)" "clock (ps)" "lead (ps)" result]
}

set clock_to_q [dict create]
set register_tree [dict create]
set early_arrival [dict create]
set output_arrival [dict create]
foreach name [lsort $macro_insts] {
  set macro [$block findInst $name]
  set pin [get_pins -quiet "$name/clk"]
  set clock_arrival [expr {[llength $pin] ? [rise_arrival $pin clk] : ""}]
  set sram_tree [dict create]
  foreach output [tree_outputs [$macro findITerm clk]] {
    dict set sram_tree $output 1
  }
  set groups [dict create]
  foreach iterm [$macro getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $pin_name eq "clk"} {
      continue
    }
    set group [pin_group $pin_name]
    if {$group eq ""} {
      lappend failures "$name/$pin_name is in no pin group"
      continue
    }
    dict lappend groups $group $iterm
  }

  foreach group {address "write data"} {
    if {![dict exists $groups $group]} {
      lappend failures "$name has no $group pins"
      continue
    }
    set launching {}
    foreach register [launching_registers [dict get $groups $group]] {
      if {[dict exists $register_arrival $register]} {
        lappend launching $register
      } else {
        lappend failures "$register launches into $name $group pins without a clock arrival"
      }
    }
    if {$clock_arrival eq "" || ![llength $launching]} {
      lappend failures "$name $group pins have no lead, with [llength $launching] launching registers"
      puts $report [format "%-38s %-10s %9d %10s %10s %9s %s" $name $group [llength $launching] - - - FAIL]
      continue
    }
    set group_mean 0.0
    foreach register $launching {
      set group_mean [expr {$group_mean + [dict get $register_arrival $register]}]
    }
    set group_mean [expr {$group_mean / [llength $launching]}]
    set mean_lead [expr {$group_mean - $clock_arrival}]

    if {$group_setting ni {hold undefined}} {
      set result [expr {abs($mean_lead - $group_target) <= $lead_tolerance ? "PASS" : "FAIL"}]
      if {$result eq "FAIL"} {
        lappend failures [format "%s %s pins lead their registers by %.1f ps" $name $group $mean_lead]
      }
      puts $report [format "%-38s %-10s %9d %10.1f %10.1f %9.1f %s" \
        $name $group [llength $launching] $group_mean $clock_arrival $mean_lead $result]
      continue
    }

    set hold ""
    set master [[$macro getMaster] getName]
    foreach iterm [dict get $groups $group] {
      set bus [regsub {\[\d+\]$} [[$iterm getMTerm] getName] ""]
      if {![dict exists $holds $master $bus]} {
        lappend failures "no hold constraint for $master $bus in the Liberty"
        continue
      }
      set hold [expr {$hold eq "" ? [dict get $holds $master $bus] : max($hold, [dict get $holds $master $bus])}]
    }

    # Hold at FF of each launching register with no data-path delay. Only
    # the branches below the last tree cell that the register shares with
    # the SRAM clock pin are derated, as in the pessimism removal of the
    # timer, and the launch branch is timed early.
    set worst ""
    foreach register $launching {
      if {$group_setting eq "undefined" || $hold eq ""} {
        break
      }
      if {![dict exists $clock_to_q $register]} {
        set clock_pin [dict get $register_clock_pin $register]
        dict set clock_to_q $register [clock_to_output $register]
        dict set register_tree $register [tree_outputs [sta::sta_to_db_pin $clock_pin]]
        dict set early_arrival $register [rise_arrival $clock_pin [dict get $register_clock $register] min]
      }
      lassign {0.0 0.0} common early_common
      foreach output [dict get $register_tree $register] {
        if {[dict exists $sram_tree $output]} {
          if {![dict exists $output_arrival $output]} {
            set output_pin [get_pins $output]
            dict set output_arrival $output \
              [list [rise_arrival $output_pin clk] [rise_arrival $output_pin clk min]]
          }
          lassign [dict get $output_arrival $output] common early_common
          break
        }
      }
      set clock_q [dict get $clock_to_q $register]
      set early_register [dict get $early_arrival $register]
      if {"" in [list $clock_q $early_register $common $early_common]} {
        lappend failures "$register has no clock-to-Q or early clock arrival for the $name $group hold lead"
        set worst ""
        break
      }
      set arrival [dict get $register_arrival $register]
      set lead [expr {$arrival - $clock_arrival}]
      set split [expr {($arrival - $common) - ($early_register - $early_common)}]
      set needed [expr {(($late - $early) * ($clock_arrival - $common) + $hold + $uncertainty) / $early
                        - $clock_q + $split}]
      if {$worst eq "" || $lead - $needed < [lindex $worst 0]} {
        set worst [list [expr {$lead - $needed}] $register $lead $common $split $needed]
      }
    }
    if {$worst eq ""} {
      puts $report [format "%-38s %-10s %9d %10.1f %10s %11s %10s %9s %11s %11s %s" \
        $name $group [llength $launching] $mean_lead - - - [expr {$hold eq "" ? "-" : $hold}] - - FAIL]
      continue
    }
    lassign $worst margin register lead common split needed
    set result [expr {$margin >= 0 ? "met" : "short"}]
    puts $report [format "%-38s %-10s %9d %10.1f %10.1f %11.1f %10.1f %9.1f %11.1f %11.1f %s" \
      $name $group [llength $launching] $mean_lead $lead $common $split $hold $needed $margin $result]
  }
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
