// ============================================================================
// root_counters.sv  Eight 56-bit root counters in flops
// ============================================================================

module root_counters (
  input  logic         clk,
  input  logic         reset,
  input  logic         increment,
  input  logic [2:0]   index,
  output logic [447:0] counters
);

  logic [55:0] root [8];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int slot = 0; slot < 8; slot++) begin
        root[slot] <= 56'd0;
      end
    end else if (increment) begin
      root[index] <= root[index] + 56'd1;
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_counters
    assign counters[56*slot +: 56] = root[slot];
  end

endmodule
