# ============================================================================
# one_corner.tcl  One corner, constraints and parasitics for a report session
# ============================================================================

# Sourced after read_db by the reports that time the clock trees. One corner
# a session, since a second corner loaded beside it mixes the latencies of
# the two. The SPEF is read after the constraints, because a load set later
# is timed wrongly until then. An estimate stands in only where it is asked
# for by name, so that a missing SPEF never passes unnoticed. Arrivals are
# taken at derates of 1, so that the figures compare with the tree's own.
# Leaves the corner in ::corner and the source of the parasitics in
# ::parasitics; a missing SPEF stops the session with "<tag> FAIL: ...".
proc load_one_corner {tag} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  set ::corner $::env(CORNER)
  define_corners $::corner
  foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner $::corner $lib
  }

  set ::clock_tree_built 1
  read_sdc $::env(SDC)

  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file exists $::env(SPEF)]} {
      puts "$tag FAIL: $::env(SPEF) is missing"
      exit 1
    }
    read_spef $::env(SPEF)
    set ::parasitics "from [file tail $::env(SPEF)]"
  } elseif {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) in {placement global_routing}} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -$::env(ESTIMATE)
    set ::parasitics "estimated from $::env(ESTIMATE), no SPEF"
  } else {
    puts "$tag FAIL: no SPEF given and no estimate named"
    exit 1
  }

  foreach side {early late} {
    set_timing_derate -$side 1.0 -cell_delay
    set_timing_derate -$side 1.0 -net_delay
  }
}
