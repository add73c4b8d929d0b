// ============================================================================
// gf64_mul_check.sv  Pipelined multiplier against the reference, 3 cycles late
// ============================================================================

module gf64_mul_check (
  input  logic        clk,
  input  logic [63:0] operand_a,
  input  logic [63:0] operand_b
);

  logic [63:0]      product;
  logic [63:0]      expected;
  logic [2:0][63:0] expected_delay;
  logic [1:0]       filled = 2'd0;

  gf64_mul dut (
    .clk       (clk),
    .operand_a (operand_a),
    .operand_b (operand_b),
    .product   (product)
  );

  gf64_mul_reference reference (
    .operand_a (operand_a),
    .operand_b (operand_b),
    .product   (expected)
  );

  // Reference delayed to the pipeline latency
  always_ff @(posedge clk) begin
    expected_delay[0] <= expected;
    expected_delay[1] <= expected_delay[0];
    expected_delay[2] <= expected_delay[1];
  end

  // The pipeline has no reset, so the comparison starts once three pairs have entered
  always_ff @(posedge clk) begin
    if (filled != 2'd3) begin
      filled <= filled + 2'd1;
    end
  end

  always_comb begin
    if (filled == 2'd3) begin
      assert (product == expected_delay[2]);
    end
  end

endmodule
