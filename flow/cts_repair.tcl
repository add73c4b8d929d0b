# ============================================================================
# cts_repair.tcl  Setup and hold repair at both corners
# ============================================================================

source flow/load.tcl
source flow/hold.tcl

set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints with the tree built
# ----------------------------------------------------------------------------

# Port budgets now count from the mean register arrival of each clock
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

puts "repair: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_slew
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100

repair_hold $::env(HOLD_MARGIN_PS)

global_connect

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_db $::env(RESULT)

puts "repair: after"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

source flow/report_timing.tcl
