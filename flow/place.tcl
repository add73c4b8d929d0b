# ============================================================================
# place.tcl  Port buffers, electrical repair and detailed placement
# ============================================================================

source flow/load.tcl

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers and repair
# ----------------------------------------------------------------------------

# scan_en is set free for the repairs. Under the case analysis of the mode,
# buffer_ports passes it over and repair_design leaves its 15,000 loads on
# one driver, whose slew then reaches every gate that it enables.
unset_case_analysis [get_ports scan_en]

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
repair_design
global_connect

set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_db $::env(RESULT)
write_def $::env(RESULT_DEF)
write_verilog $::env(RESULT_VERILOG)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

source flow/report_timing.tcl
