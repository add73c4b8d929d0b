# ============================================================================
# eco.tcl  Repair on the routed database by incremental routing
# ============================================================================

source flow/load.tcl

set block [ord::get_db_block]

# The parasitics come from a session of their own, since extraction in this
# one would drop the router's patches from the database written below
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(SDC)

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

set repair [expr {$::env(ECO_REPAIR) && ($setup < 0 || $hold < 0 || $slew > 0 || $capacitance > 0)}]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if {$repair} {
  # Place and master of every cell, to find what the repair touched
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }

  remove_fillers
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  global_route -start_incremental

  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -allow_setup_violations
  set_case_analysis 0 [get_ports scan_en]
  global_connect

  # New and resized cells move, the rest stay
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq \
          [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }

  # The wires of every net on a changed cell are routed again
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq \
          [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  puts "eco: $touched nets to route again"

  global_route -end_incremental
  detailed_route \
    -output_drc $::env(REPORT_DIR)/eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
  global_connect
  check_placement -verbose
} else {
  puts "eco: no edit"
}

write_db $::env(RESULT)
