// ============================================================================
// gf64_mul_reference.sv  Shift-and-add GF(2^64) multiply for the proof
// ============================================================================

module gf64_mul_reference (
  input  logic [63:0] operand_a,
  input  logic [63:0] operand_b,
  output logic [63:0] product
);

  logic [127:0] wide;

  always_comb begin
    wide = '0;

    // Carry-less product
    for (int index = 0; index < 64; index++) begin
      if (operand_b[index]) begin
        wide = wide ^ ({64'b0, operand_a} << index);
      end
    end

    // Fold from the top bit down with x^64 = x^4 + x^3 + x + 1
    for (int index = 126; index >= 64; index--) begin
      if (wide[index]) begin
        wide = wide ^ (128'b1 << index) ^ (128'h1B << (index - 64));
      end
    end

    product = wide[63:0];
  end

endmodule
