# ============================================================================
# handoff_mode.tcl  Constraints of one mode with the tree built
# ============================================================================

read_db $::env(INPUT)

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

define_corners slow
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
read_spef -corner slow $::env(SPEF)

# Port delays are written against the register nearest the mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(RESULT)
