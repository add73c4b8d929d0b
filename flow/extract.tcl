# ============================================================================
# extract.tcl  Parasitics of the routed database
# ============================================================================

read_db $::env(INPUT)

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
define_corners $::env(CORNER)
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner $::env(CORNER) $lib
}

# The kit has one set of extraction rules, which serves both corners
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The extractor only warns when it finds no wire, and then writes nothing
file delete $::env(SPEF)
write_spef $::env(SPEF)
if {![file exists $::env(SPEF)]} {
  error "no parasitics written to $::env(SPEF)"
}
