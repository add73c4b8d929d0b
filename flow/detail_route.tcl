# ============================================================================
# detail_route.tcl  Detailed routing of signals on M2 to M7
# ============================================================================

read_db $::env(INPUT)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc $::env(REPORT_DIR)/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

check_antennas

write_db $::env(RESULT)
