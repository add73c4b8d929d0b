# ============================================================================
# eco_route.tcl  Detailed routing of the ECO database again, in a new session
# ============================================================================

# The ECO stage routes its changed nets in the session that repaired them.
# When that route stopped with DRT-1231 and was run again in the same
# session, the router left markers that its later passes no longer worked
# on (run route_release: 147 markers, unchanged from the fifth pass to the
# twentieth). A router in a new session, which reads every wire from the
# database, works on them again. The stage routes only when the ECO stage's
# report holds a marker, and otherwise writes the database unchanged.

read_db $::env(INPUT)

proc count_markers {report} {
  if {![file exists $report]} {
    error "eco_route: no $report"
  }
  set stream [open $report r]
  set markers [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $markers
}

set markers [count_markers $::env(ECO_DRC)]
puts "eco_route: $markers routing markers after the ECO stage"

if {$markers > 0} {
  remove_fillers
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  set report $::env(REPORT_DIR)/eco_route_drc.rpt
  file delete $report
  detailed_route -output_drc $report -droute_end_iter $::env(END_ITERATION) -verbose 1
  puts "eco_route: [count_markers $report] routing markers after routing again"
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

write_db $::env(RESULT)
