// ============================================================================
// mac_engine.sv  Hash lanes, key powers and parked result
// ============================================================================

module mac_engine #(
  parameter int NUM_MULTIPLIERS = 1
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  input  logic [63:0]                      key,
  input  logic                             key_load,
  output logic                             keys_ready,

  input  logic                             snapshot_load,
  input  logic                             snapshot_lane,
  input  logic [511:0]                     snapshot_node,
  input  logic [33:0]                      snapshot_address,
  input  logic [5:0]                       snapshot_set,
  input  logic                             snapshot_way,

  input  logic                             check_start,
  input  logic [511:0]                     check_node,
  input  logic [33:0]                      check_address,
  output logic                             check_done,
  output logic                             check_pass,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                      ks_pad,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [NUM_MULTIPLIERS-1:0]       pad_load_lane,
  input  logic                             pad_load_parked,

  input  logic                             park_request,
  input  logic                             park_lane,
  input  logic [18:0]                      park_offset,
  output logic                             park_done,
  output logic                             parked_valid,

  output logic [NUM_MULTIPLIERS-1:0]       lane_ready,
  output logic                             lanes_idle,
  output logic [2*NUM_MULTIPLIERS:0]       pending_valid,
  output logic [2*NUM_MULTIPLIERS:0][18:0] pending_offset,

  output logic                             mac_write_valid,
  output logic [5:0]                       mac_write_set,
  output logic                             mac_write_way,
  output logic [255:0]                     mac_write_data,
  input  logic                             mac_write_grant
);

  localparam int LANES = NUM_MULTIPLIERS;

  // --------------------------------------------------------------------------
  // Key powers
  // --------------------------------------------------------------------------

  // key_power[n] holds K^(n+1)
  logic [63:0] key_power [8];
  logic        keygen_active;
  logic [2:0]  keygen_index;
  logic [3:0]  keygen_pipe;
  logic        keygen_issue;
  logic        keygen_store;
  logic [63:0] lane0_product;
  logic        key_power_clk;

  assign keygen_issue = keygen_active & (keygen_pipe == 4'd0) & ~key_load;
  assign keygen_store = keygen_pipe[3];

  always_ff @(posedge clk) begin
    if (reset) begin
      keygen_active <= 1'b0;
      keygen_index  <= 3'd0;
      keygen_pipe   <= 4'd0;
      keys_ready    <= 1'b0;
    end else if (key_load) begin
      keygen_active <= 1'b1;
      keygen_index  <= 3'd1;
      keygen_pipe   <= 4'd0;
      keys_ready    <= 1'b0;
    end else begin
      keygen_pipe <= {keygen_pipe[2:0], keygen_issue};
      if (keygen_store) begin
        keygen_index <= keygen_index + 3'd1;
        if (keygen_index == 3'd7) begin
          keygen_active <= 1'b0;
          keys_ready    <= 1'b1;
        end
      end
    end
  end

  clock_gate u_key_power_gate (
    .clk         (clk),
    .enable      (key_load | keygen_store),
    .test_enable (scan_en),
    .gated_clk   (key_power_clk)
  );

  always_ff @(posedge key_power_clk) begin
    if (key_load) begin
      key_power[0] <= key;
    end else begin
      key_power[keygen_index] <= lane0_product;
    end
  end

  // --------------------------------------------------------------------------
  // Hash lanes
  // --------------------------------------------------------------------------

  logic         lane_snap_busy  [LANES];
  logic         lane_wb_busy    [LANES];
  logic [255:0] lane_wb_high    [LANES];
  logic [33:0]  lane_wb_address [LANES];
  logic [5:0]   lane_wb_set     [LANES];
  logic         lane_wb_way     [LANES];
  logic [55:0]  lane_wb_pad     [LANES];
  logic [55:0]  lane_result     [LANES];
  logic         lane_mac_ready  [LANES];
  logic [55:0]  lane_mac_value  [LANES];
  logic         lane_grant      [LANES];
  logic         lane_park       [LANES];
  logic         lane_check      [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic         load_walk;
    logic         load_fill;
    logic         load;
    logic         last_feed;
    logic         move;
    logic         release_wb;
    logic         pad_to_wb;
    logic         pad_to_snap;
    logic [63:0]  block;
    logic [63:0]  power;
    logic [63:0]  operand_a;
    logic [63:0]  operand_b;
    logic         operand_valid;
    logic         operand_first;
    logic         operand_last;
    logic [2:0]   product_valid;
    logic [2:0]   product_first;
    logic [2:0]   product_last;
    logic [63:0]  product;
    logic [63:0]  accumulator;
    logic [63:0]  hash;
    logic         snap_clk;
    logic         wb_clk;

    logic         snap_busy;
    logic [2:0]   feed_count;
    logic [511:0] snap_node;
    logic [33:0]  snap_address;
    logic [5:0]   snap_set;
    logic         snap_way;
    logic         snap_fill;
    logic [55:0]  snap_pad;
    logic         snap_pad_valid;

    logic [255:0] wb_high;
    logic [33:0]  wb_address;
    logic [5:0]   wb_set;
    logic         wb_way;
    logic         wb_fill;
    logic         wb_busy;
    logic [55:0]  wb_pad;
    logic         wb_pad_valid;

    logic [55:0]  result;
    logic         result_valid;

    assign load_walk = snapshot_load & (snapshot_lane == 1'(lane));
    assign load_fill = check_start & (lane == 0);
    assign load      = load_walk | load_fill;
    assign last_feed = snap_busy & (feed_count == 3'd7);
    assign move      = last_feed;

    assign lane_check[lane] = wb_busy & wb_fill & result_valid & wb_pad_valid;
    assign lane_park[lane]  = park_request & (park_lane == 1'(lane)) & ~parked_valid
                            & wb_busy & ~wb_fill & result_valid & ~wb_pad_valid
                            & (wb_address[18:0] == park_offset);
    assign release_wb       = lane_grant[lane] | lane_check[lane] | lane_park[lane];

    // Pads of one lane arrive in node order, so a pad belongs to the write-back
    // node if that one still lacks its pad, and otherwise to the snapshot.
    assign pad_to_wb   = pad_load_lane[lane] & wb_busy & ~wb_pad_valid;
    assign pad_to_snap = pad_load_lane[lane] & ~pad_to_wb;

    // Snapshot
    clock_gate u_snap_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (snap_clk)
    );

    always_ff @(posedge snap_clk) begin
      snap_node <= load_fill ? check_node : snapshot_node;
    end

    always_ff @(posedge clk) begin
      if (load) begin
        snap_address <= load_fill ? check_address : snapshot_address;
        snap_set     <= snapshot_set;
        snap_way     <= snapshot_way;
        snap_fill    <= load_fill;
      end
      if (pad_to_snap) begin
        snap_pad <= ks_pad[55:0];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        snap_busy      <= 1'b0;
        feed_count     <= 3'd0;
        snap_pad_valid <= 1'b0;
      end else if (load) begin
        snap_busy      <= 1'b1;
        feed_count     <= 3'd0;
        snap_pad_valid <= 1'b0;
      end else begin
        if (last_feed) begin
          snap_busy      <= 1'b0;
          snap_pad_valid <= 1'b0;
        end else if (pad_to_snap) begin
          snap_pad_valid <= 1'b1;
        end
        if (snap_busy) begin
          feed_count <= feed_count + 3'd1;
        end
      end
    end

    // Block feed
    always_comb begin
      if (feed_count == 3'd7) begin
        block = {30'd0, snap_address};
      end else begin
        block = snap_node[64*feed_count +: 64];
      end
      power = key_power[3'd7 - feed_count];
    end

    always_ff @(posedge clk) begin
      if (lane == 0 && keygen_issue) begin
        operand_a <= key_power[keygen_index - 3'd1];
        operand_b <= key_power[0];
      end else begin
        operand_a <= block;
        operand_b <= power;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        operand_valid <= 1'b0;
        operand_first <= 1'b0;
        operand_last  <= 1'b0;
        product_valid <= 3'd0;
        product_first <= 3'd0;
        product_last  <= 3'd0;
      end else begin
        operand_valid <= snap_busy;
        operand_first <= snap_busy & (feed_count == 3'd0);
        operand_last  <= last_feed;
        product_valid <= {product_valid[1:0], operand_valid};
        product_first <= {product_first[1:0], operand_first};
        product_last  <= {product_last[1:0], operand_last};
      end
    end

    gf64_mul u_multiplier (
      .clk       (clk),
      .operand_a (operand_a),
      .operand_b (operand_b),
      .product   (product)
    );

    // Accumulator
    assign hash = accumulator ^ product;

    always_ff @(posedge clk) begin
      if (product_valid[2]) begin
        accumulator <= product_first[2] ? product : hash;
      end
      if (product_valid[2] && product_last[2]) begin
        result <= hash[55:0];
      end
    end

    // Write-back register
    clock_gate u_wb_gate (
      .clk         (clk),
      .enable      (move),
      .test_enable (scan_en),
      .gated_clk   (wb_clk)
    );

    always_ff @(posedge wb_clk) begin
      wb_high <= snap_node[511:256];
    end

    always_ff @(posedge clk) begin
      if (move) begin
        wb_address <= snap_address;
        wb_set     <= snap_set;
        wb_way     <= snap_way;
        wb_fill    <= snap_fill;
      end
      if (move) begin
        wb_pad <= pad_to_snap ? ks_pad[55:0] : snap_pad;
      end else if (pad_to_wb) begin
        wb_pad <= ks_pad[55:0];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        wb_busy      <= 1'b0;
        wb_pad_valid <= 1'b0;
        result_valid <= 1'b0;
      end else begin
        if (release_wb) begin
          wb_busy      <= 1'b0;
          wb_pad_valid <= 1'b0;
          result_valid <= 1'b0;
        end else begin
          if (pad_to_wb) begin
            wb_pad_valid <= 1'b1;
          end
          if (product_valid[2] && product_last[2]) begin
            result_valid <= 1'b1;
          end
        end
        if (move) begin
          wb_busy      <= 1'b1;
          wb_pad_valid <= pad_to_snap | snap_pad_valid;
        end
      end
    end

    assign lane_ready[lane] = ~snap_busy | (feed_count >= 3'd4);

    assign pending_valid[2*lane]      = snap_busy;
    assign pending_offset[2*lane]     = snap_address[18:0];
    assign pending_valid[2*lane + 1]  = wb_busy;
    assign pending_offset[2*lane + 1] = wb_address[18:0];

    assign lane_snap_busy[lane]    = snap_busy;
    assign lane_wb_high[lane]      = wb_high;
    assign lane_wb_address[lane]   = wb_address;
    assign lane_wb_set[lane]       = wb_set;
    assign lane_wb_way[lane]       = wb_way;
    assign lane_wb_busy[lane]      = wb_busy;
    assign lane_wb_pad[lane]       = wb_pad;
    assign lane_result[lane]       = result;
    assign lane_mac_ready[lane]    = wb_busy & ~wb_fill & result_valid & wb_pad_valid;
    assign lane_mac_value[lane]    = result ^ wb_pad;

    if (lane == 0) begin : g_keygen_product
      assign lane0_product = product;
    end
  end

  always_comb begin
    lanes_idle = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_snap_busy[lane] || lane_wb_busy[lane]) begin
        lanes_idle = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fill check result
  // --------------------------------------------------------------------------

  logic [55:0] check_mac;

  assign check_mac = lane_result[0] ^ lane_wb_pad[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      check_done <= 1'b0;
      check_pass <= 1'b0;
    end else begin
      check_done <= lane_check[0];
      check_pass <= (check_mac == lane_wb_high[0][247:192]) & (lane_wb_high[0][255:248] == 8'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Parked result
  // --------------------------------------------------------------------------

  logic         park_any;
  logic         park_source;
  logic [55:0]  parked_hash;
  logic [191:0] parked_high;
  logic [18:0]  parked_offset;
  logic [5:0]   parked_set;
  logic         parked_way;
  logic [55:0]  parked_pad;
  logic         parked_pad_valid;
  logic         parked_mac_ready;
  logic [55:0]  parked_mac_value;

  assign parked_mac_ready = parked_valid & parked_pad_valid;
  assign parked_mac_value = parked_hash ^ parked_pad;
  logic         parked_grant;
  logic         parked_clk;

  always_comb begin
    park_any    = 1'b0;
    park_source = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_park[lane]) begin
        park_any    = 1'b1;
        park_source = lane[0];
      end
    end
  end

  clock_gate u_parked_gate (
    .clk         (clk),
    .enable      (park_any),
    .test_enable (scan_en),
    .gated_clk   (parked_clk)
  );

  always_ff @(posedge parked_clk) begin
    parked_high <= lane_wb_high[park_source][191:0];
  end

  always_ff @(posedge clk) begin
    if (park_any) begin
      parked_hash   <= lane_result[park_source];
      parked_offset <= lane_wb_address[park_source][18:0];
      parked_set    <= lane_wb_set[park_source];
      parked_way    <= lane_wb_way[park_source];
    end
    if (pad_load_parked) begin
      parked_pad <= ks_pad[55:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      parked_valid     <= 1'b0;
      parked_pad_valid <= 1'b0;
      park_done        <= 1'b0;
    end else begin
      park_done <= park_any;
      if (park_any) begin
        parked_valid     <= 1'b1;
        parked_pad_valid <= 1'b0;
      end else if (parked_grant) begin
        parked_valid     <= 1'b0;
        parked_pad_valid <= 1'b0;
      end else if (pad_load_parked) begin
        parked_pad_valid <= 1'b1;
      end
    end
  end

  assign pending_valid[2*LANES]  = parked_valid;
  assign pending_offset[2*LANES] = parked_offset;

  // --------------------------------------------------------------------------
  // MAC write requests
  // --------------------------------------------------------------------------

  // Fixed priority: parked register, then lanes in order
  logic         lane_selected;
  logic         lane_source;

  always_comb begin
    lane_selected = 1'b0;
    lane_source   = 1'b0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_mac_ready[lane]) begin
        lane_selected = 1'b1;
        lane_source   = lane[0];
      end
    end
  end

  assign mac_write_valid = parked_mac_ready | lane_selected;
  assign parked_grant    = mac_write_grant & parked_mac_ready;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_grant
    assign lane_grant[lane] = mac_write_grant & ~parked_mac_ready & (lane_source == 1'(lane)) & lane_mac_ready[lane];
  end

  always_comb begin
    if (parked_mac_ready) begin
      mac_write_set  = parked_set;
      mac_write_way  = parked_way;
      mac_write_data = {8'd0, parked_mac_value, parked_high};
    end else begin
      mac_write_set  = lane_wb_set[lane_source];
      mac_write_way  = lane_wb_way[lane_source];
      mac_write_data = {8'd0, lane_mac_value[lane_source], lane_wb_high[lane_source][191:0]};
    end
  end

endmodule
