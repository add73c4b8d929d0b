# ============================================================================
# hold.tcl  Hold repair with the slowest buffer flavour, and slew repair
# ============================================================================

# Hold buffers come from the RVT buffers alone, the slowest approved flavour,
# so that each buffer buys the most delay. Scan enable is left free, so that
# the shift paths between scan neighbours are repaired too.
proc repair_hold {margin} {
  set withheld [lmap cell [get_lib_cells $::dont_use] {get_name $cell}]
  set faster {}
  foreach cell [get_lib_cells {*/BUF*_ASAP7_75t_L */BUF*_ASAP7_75t_SL}] {
    if {[get_name $cell] ni $withheld} {
      lappend faster $cell
    }
  }
  set_dont_use $faster
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $margin -allow_setup_violations
  set_case_analysis 0 [get_ports scan_en]
  unset_dont_use $faster
}

# Slew and capacitance are repaired with scan_en free of the mode's case
# analysis, as at placement. Under it the scan-enable nets are constant and
# repair_design passes them over. The clock-gate clones of the tree stage
# add about 930 test-enable pins to those nets, and in run route_release
# 951 of them ended over the slew limit on the routed database.
proc repair_slew {args} {
  unset_case_analysis [get_ports scan_en]
  repair_design {*}$args
  set_case_analysis 0 [get_ports scan_en]
}
