# ============================================================================
# detail_route.tcl  Detailed routing of signals on M2 to M7
# ============================================================================

read_db $::env(INPUT)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc $::env(REPORT_DIR)/route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter 64 \
  -verbose 1

check_antennas

write_db $::env(RESULT)
