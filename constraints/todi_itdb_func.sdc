# ============================================================================
# todi_itdb_func.sdc  Functional mode constraints
# ============================================================================

# Times in ps and loads in fF, as in the ASAP7 Liberty.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period 1250 [get_ports clk]

# axi_clk is divided from clk outside the block, and every rising edge of
# axi_clk falls on a rising edge of clk. The transfers between the two are
# synchronous and timed.
create_generated_clock -name axi_clk -source [get_ports clk] -master_clock clk \
  -divide_by 2 [get_ports axi_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The parent's divider may put an axi_clk edge at its pin up to 30 ps before
# or after the matching clk edge at the clk pin. Paths between the two clocks
# take that phase on top of the common uncertainty, in both directions.
set_clock_uncertainty -from clk     -to axi_clk -setup 70
set_clock_uncertainty -from clk     -to axi_clk -hold  38
set_clock_uncertainty -from axi_clk -to clk     -setup 70
set_clock_uncertainty -from axi_clk -to clk     -hold  38

# The flow sets clock_tree_built before it reads this file again after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds scan_en low, which keeps every scan flop on its D pin
# and lets the clock gates and macro enables follow the logic.
set_case_analysis 0 [get_ports scan_en]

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
# Port budgets, clk domain
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock  [at_mean_arrival axi_clk]

# Drain port, west edge
set_input_delay  {*}$core_clock -max 500 [get_ports -filter "direction == input" drain_*]
set_input_delay  {*}$core_clock -min 0   [get_ports -filter "direction == input" drain_*]
set_output_delay {*}$core_clock -max 500 [get_ports -filter "direction == output" drain_*]
set_output_delay {*}$core_clock -min 0   [get_ports -filter "direction == output" drain_*]

# Line out, east edge of the south band
set_input_delay  {*}$core_clock -max 625 [get_ports -filter "direction == input" line_*]
set_input_delay  {*}$core_clock -min 0   [get_ports -filter "direction == input" line_*]
set_output_delay {*}$core_clock -max 625 [get_ports -filter "direction == output" line_*]
set_output_delay {*}$core_clock -min 0   [get_ports -filter "direction == output" line_*]

# Node port and node_rst_n, east edge of the north band
set_input_delay  {*}$core_clock -max 550 [get_ports -filter "direction == input" node_*]
set_input_delay  {*}$core_clock -min 0   [get_ports -filter "direction == input" node_*]
set_output_delay {*}$core_clock -max 600 [get_ports -filter "direction == output" node_*]
set_output_delay {*}$core_clock -min 0   [get_ports -filter "direction == output" node_*]

# Keystream, north edge
set_input_delay  {*}$core_clock -max 600 [get_ports -filter "direction == input" ks_*]
set_input_delay  {*}$core_clock -min 0   [get_ports -filter "direction == input" ks_*]
set_output_delay {*}$core_clock -max 560 [get_ports -filter "direction == output" ks_*]
set_output_delay {*}$core_clock -min 0   [get_ports -filter "direction == output" ks_*]

# Core reset
set_input_delay  {*}$core_clock -max 500 [get_ports rst_n]
set_input_delay  {*}$core_clock -min 0   [get_ports rst_n]

# ----------------------------------------------------------------------------
# Port budgets, axi_clk domain
# ----------------------------------------------------------------------------

# AXI4-Lite registers and interrupt
set_input_delay  {*}$axi_clock -max 1000 [get_ports -filter "direction == input" s_axi_*]
set_input_delay  {*}$axi_clock -min 0    [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$axi_clock -max 1000 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi_clock -min 0    [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi_clock -max 1000 [get_ports irq]
set_output_delay {*}$axi_clock -min 0    [get_ports irq]

# AXI reset
set_input_delay  {*}$axi_clock -max 1000 [get_ports axi_rst_n]
set_input_delay  {*}$axi_clock -min 0    [get_ports axi_rst_n]

# ----------------------------------------------------------------------------
# Port budgets, test ports
# ----------------------------------------------------------------------------

# Chain 15 holds the axi_clk registers and chains 0 to 14 the clk registers,
# so each scan port takes the clock of its own chain.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$core_clock -max 625 [get_ports [concat scan_en $core_scan_in]]
set_input_delay  {*}$core_clock -min 0   [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core_clock -max 625 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0   [get_ports $core_scan_out]

set_input_delay  {*}$axi_clock  -max 625 [get_ports {scan_in[15]}]
set_input_delay  {*}$axi_clock  -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$axi_clock  -max 625 [get_ports {scan_out[15]}]
set_output_delay {*}$axi_clock  -min 0   [get_ports {scan_out[15]}]
