# ============================================================================
# todi_itdb_shift.sdc  Scan shift mode constraints
# ============================================================================

# Times in ps and loads in fF, as in the ASAP7 Liberty.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives axi_clk in phase with clk and bypasses the divider, so
# axi_clk is a clock of its own port here. A divided clock would run at 20 ns.
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The flow sets clock_tree_built before it reads this file again after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds scan_en high: every flop takes SI, every clock gate is open and
# every macro enable is forced low.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock  [at_mean_arrival axi_clk]

# Chain 15 and the AXI4-Lite ports belong to axi_clk, every other port to clk
set axi_inputs  [get_ports [list s_axi_* axi_rst_n {scan_in[15]}] -filter "direction == input"]
set axi_outputs [get_ports [list s_axi_* irq {scan_out[15]}] -filter "direction == output"]

set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $axi_inputs $port] < 0} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  if {[lsearch -exact $axi_outputs $port] < 0} {
    lappend core_outputs $port
  }
}

set_input_delay  {*}$core_clock -max 4000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

set_input_delay  {*}$axi_clock  -max 4000 $axi_inputs
set_input_delay  {*}$axi_clock  -min 0    $axi_inputs
set_output_delay {*}$axi_clock  -max 4000 $axi_outputs
set_output_delay {*}$axi_clock  -min 0    $axi_outputs
