// ============================================================================
// withheld_netlist.v  Netlist with one fractional-drive cell
// ============================================================================

module withheld_netlist (input a, input b, input clk, output q);
  wire n1;
  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n1), .QN(q));
endmodule
