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
# Written under a partial name and renamed, so that a session stopped while
# writing leaves no view for make to take as done
file delete $::env(RESULT) $::env(RESULT).part
write_sdc -no_timestamp $::env(RESULT).part
file rename $::env(RESULT).part $::env(RESULT)
