// ============================================================================
// reset_reg.sv  Registered copy of a synchronous reset pin
// ============================================================================

module reset_reg (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  always_ff @(posedge clk) begin
    reset <= ~reset_n;
  end

endmodule
