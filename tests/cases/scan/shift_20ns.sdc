# ============================================================================
# shift_20ns.sdc  Shift clocks at twice the harness period
# ============================================================================

create_clock -name clk     -period 20000 [get_ports clk]
create_clock -name axi_clk -period 20000 [get_ports axi_clk]
