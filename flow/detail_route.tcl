# ============================================================================
# detail_route.tcl  Detailed routing of signals on M2 to M7
# ============================================================================

read_db $::env(INPUT)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router stops after a fixed number of iterations, so that a run whose
# last markers do not clear still writes its database for the checks
detailed_route \
  -output_drc $::env(REPORT_DIR)/route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter $::env(END_ITERATION) \
  -verbose 1

check_antennas

write_db $::env(RESULT)
