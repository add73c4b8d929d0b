// ============================================================================
// gf64_mul.sv  Pipelined GF(2^64) multiplier
// ============================================================================

module gf64_mul (
  input  logic        clk,
  input  logic [63:0] operand_a,
  input  logic [63:0] operand_b,
  output logic [63:0] product
);

  // -------------------------------------------------------------------------
  // Field and stage split
  // -------------------------------------------------------------------------

  // Field polynomial x^64 + x^4 + x^3 + x + 1 without its leading term
  localparam logic [63:0] FIELD_LOW    = 64'h1B;

  localparam int          WIDTH        = 64;
  localparam int          FULL_WIDTH   = 2 * WIDTH - 1;
  localparam int          GROUP_BITS   = 8;
  localparam int          GROUP_COUNT  = WIDTH / GROUP_BITS;
  localparam int          GROUP_WIDTH  = WIDTH + GROUP_BITS - 1;

  // Bit p of a reduction column is the coefficient of x^position in x^p mod the field
  function automatic logic [FULL_WIDTH-1:0] reduction_column(input logic [5:0] position);
    logic [WIDTH-1:0]      residue;
    logic [FULL_WIDTH-1:0] column;

    residue = 1;
    column  = '0;

    for (int power = 0; power < FULL_WIDTH; power++) begin
      column[power] = residue[position];
      residue       = {residue[WIDTH-2:0], 1'b0} ^ (residue[WIDTH-1] ? FIELD_LOW : '0);
    end
    return column;
  endfunction

  logic [GROUP_COUNT-1:0][GROUP_WIDTH-1:0] group_sum;
  logic [GROUP_COUNT-1:0][GROUP_WIDTH-1:0] group_sum_q;
  logic [FULL_WIDTH-1:0]                   full_product;
  logic [FULL_WIDTH-1:0]                   full_product_q;
  logic [WIDTH-1:0]                        reduced;

  // -------------------------------------------------------------------------
  // Stage 1: partial products of each group of eight multiplier bits
  // -------------------------------------------------------------------------

  // Group g holds operand_a times operand_b[8g+7:8g], before its shift by 8g
  for (genvar group = 0; group < GROUP_COUNT; group++) begin : g_group
    for (genvar column = 0; column < GROUP_WIDTH; column++) begin : g_column
      localparam int FIRST = (column < WIDTH) ? 0 : column - WIDTH + 1;
      localparam int LAST  = (column < GROUP_BITS) ? column : GROUP_BITS - 1;

      logic [LAST-FIRST:0] terms;

      for (genvar offset = FIRST; offset <= LAST; offset++) begin : g_term
        assign terms[offset - FIRST] = operand_a[column - offset] & operand_b[GROUP_BITS * group + offset];
      end

      assign group_sum[group][column] = ^terms;
    end
  end

  always_ff @(posedge clk) begin
    group_sum_q <= group_sum;
  end

  // -------------------------------------------------------------------------
  // Stage 2: sum of the shifted groups
  // -------------------------------------------------------------------------

  for (genvar column = 0; column < FULL_WIDTH; column++) begin : g_full
    localparam int FIRST = (column < GROUP_WIDTH) ? 0 : (column - GROUP_WIDTH + GROUP_BITS) / GROUP_BITS;
    localparam int LAST  = (column / GROUP_BITS < GROUP_COUNT) ? column / GROUP_BITS : GROUP_COUNT - 1;

    logic [LAST-FIRST:0] terms;

    for (genvar group = FIRST; group <= LAST; group++) begin : g_term
      assign terms[group - FIRST] = group_sum_q[group][column - GROUP_BITS * group];
    end

    assign full_product[column] = ^terms;
  end

  always_ff @(posedge clk) begin
    full_product_q <= full_product;
  end

  // -------------------------------------------------------------------------
  // Stage 3: reduction
  // -------------------------------------------------------------------------

  for (genvar position = 0; position < WIDTH; position++) begin : g_reduce
    localparam logic [FULL_WIDTH-1:0] COLUMN = reduction_column(position);

    assign reduced[position] = ^(full_product_q & COLUMN);
  end

  always_ff @(posedge clk) begin
    product <= reduced;
  end

endmodule
