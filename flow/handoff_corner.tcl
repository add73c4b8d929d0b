# ============================================================================
# handoff_corner.tcl  Parasitics and timing model of one corner
# ============================================================================

read_db $::env(INPUT)

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# One corner a session, since a second corner loaded beside it mixes the
# clock-to-output of the two in the model
set corner $::env(CORNER)
define_corners $corner
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner $corner $lib
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The extractor only warns when it finds no wire, and then writes nothing.
# Both views are written under partial names and renamed at the end, so that
# a session stopped while writing leaves no view for make to take as done.
set spef_part $::env(SPEF).part
set liberty_part $::env(LIBERTY).part
file delete $::env(SPEF) $::env(LIBERTY) $spef_part $liberty_part
write_spef $spef_part
if {![file exists $spef_part]} {
  error "no parasitics written to $spef_part"
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The constraints have no driving cell on the ports, which would otherwise be
# counted into every arc of the model. The SPEF is read again after them,
# because a load set later is timed wrongly until then.
read_spef -corner $corner $spef_part
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef -corner $corner $spef_part

write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $liberty_part
if {![file exists $liberty_part]} {
  error "no timing model written to $liberty_part"
}
file rename $liberty_part $::env(LIBERTY)
file rename $spef_part $::env(SPEF)
