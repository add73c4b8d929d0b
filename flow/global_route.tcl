# ============================================================================
# global_route.tcl  Global routing, congestion and antennas
# ============================================================================

source flow/load.tcl
source flow/hold.tcl
source flow/clock_lib.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# A reserve of 15% on every layer. The platform's 25%, and more on M2 and M3
# for the macro pins, left overflow at the node port pins and the drain port
# pins that did not clear.
set_global_routing_layer_adjustment M2-M7 0.15

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

file delete $::env(REPORT_DIR)/congestion.rpt
global_route -congestion_iterations 100 \
  -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The technology LEF holds no antenna rule, so the check is expected to be
# empty. A jumper repair runs only where it finds something.
set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
  repair_antennas -jumper_only -iterations 5
  check_antennas
}

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# Placement estimates leave long nets short of their routed load, and the
# first routed database had 206 pins over the Liberty slew limit at SS.
# Slew and capacitance are repaired here with a margin for detailed routing,
# then setup and hold, each followed by legalization and an incremental route
# of the nets that moved.
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -global_routing

puts "global_route: before repair"
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental

repair_slew -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
repair_hold $::env(HOLD_MARGIN_PS)
# Hold buffers load the nets they split, and in a trial of the branch
# balance eight pins behind them ended 16 to 35 ps over the 320 ps limit:
# slew is repaired once more after them
repair_slew -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_incremental.rpt

set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
  repair_antennas -jumper_only -iterations 5
  check_antennas
}
estimate_parasitics -global_routing

puts "global_route: after repair"
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Clock tree and timing ahead of detailed routing
# ----------------------------------------------------------------------------

# Detailed routing starts only from a tree that meets its spread, SRAM lead
# and slew bounds on the routed estimate, and from timing that is nearly met.
# The spread bounds are the clock report's less the growth that extraction
# adds, and the SRAM lead may exceed the report's band by the amount that
# the routed estimate adds to it (both set in the flow's settings). The slew
# is held at SS to the sign-off limit, which applies at TT.
# The clock figures are timed as the clock report times them, on late
# arrivals with the derates at 1.
set misses {}
set report [open $::env(REPORT_DIR)/global_route_clock.txt w]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $report [format "setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup < -$::env(ROUTE_SETUP_LIMIT_PS) || $hold < -$::env(ROUTE_HOLD_LIMIT_PS)} {
  lappend misses [format "setup %.1f ps, hold %.1f ps" $setup $hold]
}
set worst_slew 0.0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew ne ""} {
    set worst_slew [expr {max($worst_slew, $slew)}]
  }
}
puts $report [format "clock slew at SS at most %.1f ps, bound %s ps" $worst_slew $::env(CLOCK_SLEW_LIMIT_PS)]
if {$worst_slew > $::env(CLOCK_SLEW_LIMIT_PS)} {
  lappend misses "clock slew [format %.1f $worst_slew] ps"
}

# Pins over the Liberty slew and capacitance limits, counted with scan_en
# free, since sign-off times both modes
unset_case_analysis [get_ports scan_en]
set slew_pins [sta::max_slew_violation_count]
set capacitance_pins [sta::max_capacitance_violation_count]
set_case_analysis 0 [get_ports scan_en]
puts $report "pins over the slew limit $slew_pins, over the capacitance limit $capacitance_pins"
# A few signal pins over the limit are left to the ECO stage, which splits
# their nets on the extracted wires
if {$slew_pins > $::env(ROUTE_SLEW_PINS) || $capacitance_pins > 0} {
  lappend misses "$slew_pins pins over the slew limit, $capacitance_pins over the capacitance limit"
}

nominal_derates
set block [ord::get_db_block]
set skip [early_registers $::env(CLOCK_EARLY_GATES)]
foreach corner {slow fast} limit [list $::env(CLOCK_SPREAD_SS_PS) $::env(CLOCK_SPREAD_FF_PS)] {
  lassign [register_spread clk $corner $skip late_arrival] average low high
  puts $report [format "clk registers %-5s mean %6.1f ps  spread %5.1f ps  bound %5.1f ps" \
    $corner $average [expr {$high - $low}] $limit]
  if {$high - $low > $limit} {
    lappend misses "clk spread at $corner [format %.1f [expr {$high - $low}]] ps"
  }
}
set average [lindex [register_spread clk slow {} late_arrival] 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set lead [expr {$average - [late_arrival "[$inst getName]/clk" slow]}]
    puts $report [format "%-44s lead %5.1f ps at SS" [$inst getName] $lead]
    if {$lead < $::env(MACRO_LEAD_PS) - $::env(MACRO_LEAD_TOLERANCE_PS) ||
        $lead > $::env(MACRO_LEAD_PS) + $::env(MACRO_LEAD_TOLERANCE_PS) + $::env(ROUTE_LEAD_GAP_PS)} {
      lappend misses "[$inst getName] lead [format %.1f $lead] ps"
    }
  }
}
close $report

if {[llength $misses]} {
  puts "global_route: not ready for detailed routing: [join $misses {; }]"
  write_db [file rootname $::env(RESULT)]_failed.odb
  exit 1
}
write_db $::env(RESULT)

# ----------------------------------------------------------------------------
# Congestion by region
# ----------------------------------------------------------------------------

# The overflow left in the congestion report is summed in front of each
# macro's pin edge and along the east edge of the north band, where the node
# port's pins are. The routing heat map cannot be dumped without the GUI.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set regions {}
set north_band 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin [[$inst findITerm clk] getBBox]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
    set x1 [expr {[$box xMin] / double($dbu)}]
    set x0 [expr {$x1 - 5}]
  } else {
    set x0 [expr {[$box xMax] / double($dbu)}]
    set x1 [expr {$x0 + 5}]
  }
  lappend regions [list "[$inst getName] pins" $x0 $y0 $x1 $y1]
  set north_band [expr {max($north_band, $y1)}]
}
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
lappend regions [list "north band, east edge" [expr {$die_x1 - 10}] $north_band $die_x1 $die_y1]
lappend regions [list "whole die" 0 0 $die_x1 $die_y1]

set tiles {}
if {[file exists $::env(REPORT_DIR)/congestion.rpt]} {
  set stream [open $::env(REPORT_DIR)/congestion.rpt r]
  set text [read $stream]
  close $stream
  foreach {match overflow x0 y0 x1 y1} [regexp -all -inline \
      {overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    lappend tiles [list $x0 $y0 $x1 $y1 $overflow]
  }
}

set report [open $::env(REPORT_DIR)/congestion_regions.txt w]
puts $report [format "%-50s %10s %10s %12s" region "gcells over" "overflow" "max a gcell"]
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  set count 0
  set total 0.0
  set worst 0.0
  foreach tile $tiles {
    lassign $tile tx0 ty0 tx1 ty1
    set value [lindex $tile end]
    if {$tx1 <= $x0 || $tx0 >= $x1 || $ty1 <= $y0 || $ty0 >= $y1} {
      continue
    }
    incr count
    set total [expr {$total + $value}]
    set worst [expr {max($worst, $value)}]
  }
  puts $report [format "%-50s %10d %10d %12d" $name $count [expr {int($total)}] [expr {int($worst)}]]
}
close $report

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -global_routing

source flow/report_timing.tcl
