# ============================================================================
# global_place.tcl  Timing-driven global placement
# ============================================================================

source flow/load.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Timing-driven placement adds repair buffers, which need their supplies
global_connect

write_db $::env(RESULT)

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
