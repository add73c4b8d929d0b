# ============================================================================
# crossing_slack.tcl  Worst slack of the paths between clk and axi_clk
# ============================================================================
#
# Reads a routed database with the SPEF of one corner and the functional
# constraints as signed off (derates and uncertainties included), and prints
# the worst setup and hold slack of the paths from clk to axi_clk and from
# axi_clk to clk. The hold slack of a direction is the further phase of the
# two clock pins that those paths would still meet, on top of the phase that
# the constraints already apply. A direction with no path is an error.
#
#   INPUT=final.odb CORNER=fast CELL_LIBS=... MACRO_LIBS=... SPEF=... SDC=...
#   openroad -no_init -exit scripts/crossing_slack.tcl

read_db $::env(INPUT)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set corner $::env(CORNER)
define_corners $corner
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner $corner $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {![file exists $::env(SPEF)]} {
  error "crossing_slack: $::env(SPEF) is missing"
}
read_spef -corner $corner $::env(SPEF)

foreach {from to} {clk axi_clk axi_clk clk} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                 -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
      error "crossing_slack: no $check path from $from to $to"
    }
    set path [lindex $paths 0]
    set slack [expr {[$path slack] * 1e12}]
    set end [get_full_name [$path pin]]
    puts [format "crossing_slack: %-11s %-8s to %-8s %8.1f ps  at %s" \
            $corner/$check $from $to $slack $end]
  }
}
