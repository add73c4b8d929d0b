# ============================================================================
# unmatched_port.sdc  Constraint on a misspelt port, for the CI check
# ============================================================================

set_input_delay -clock clk -max 500 [get_ports drain_vaild]
