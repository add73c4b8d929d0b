// ============================================================================
// reset_reg.sv  Two-stage registered copy of a reset pin
// ============================================================================

module reset_reg (
  input  logic clk,
  input  logic reset_n,
  output logic reset_early,
  output logic reset
);

  // Port valid and ready flops take reset_early so that they fall in the same
  // cycle in which the logic behind them enters reset
  always_ff @(posedge clk) begin
    reset_early <= ~reset_n;
    reset       <= reset_early;
  end

endmodule
