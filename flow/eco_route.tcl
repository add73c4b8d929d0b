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

set block [ord::get_db_block]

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

  # As in the ECO stage, a stop with DRT-1231 on a pin destroys the wires of
  # its net, and the route runs again, up to ROUTE_RETRIES more times
  set route_args [list -output_drc $report -droute_end_iter $::env(END_ITERATION) -verbose 1]
  set attempt 0
  while {[catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
    incr attempt
    set retry 0
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $route_log] {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        odb::dbWire_destroy [[$iterm getNet] getWire]
        incr retry
      }
    }
    if {!$retry || $attempt > $::env(ROUTE_RETRIES)} {
      error $message
    }
    puts "eco_route: route attempt $attempt stopped with DRT-1231, $retry more wires destroyed"
  }
  puts "eco_route: [count_markers $report] routing markers after routing again"
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

write_db $::env(RESULT)
