// ============================================================================
// counter_cache.sv  Two-way counter cache and pass pipeline
// ============================================================================

module counter_cache (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         read_valid,
  input  logic [5:0]   read_set,
  input  logic [27:0]  read_tag,
  input  logic         read_walk,
  input  logic         read_leaf,
  input  logic         read_force,
  input  logic         read_force_way,
  input  logic         read_clean,
  output logic         read_grant,

  input  logic [7:0]   s3_increment,

  input  logic         install_valid,
  input  logic [5:0]   install_set,
  input  logic         install_way,
  input  logic [27:0]  install_tag,
  input  logic         install_zero,
  input  logic [511:0] install_data,
  output logic         install_grant,

  input  logic         mac_write_valid,
  input  logic [5:0]   mac_write_set,
  input  logic         mac_write_way,
  input  logic [255:0] mac_write_data,
  output logic         mac_write_grant,

  output logic         s5_valid,
  output logic         s5_hit,
  output logic         s5_way,
  output logic [5:0]   s5_set,
  output logic [27:0]  s5_tag,
  output logic         s5_line_valid,
  output logic         s5_line_dirty,
  output logic [511:0] s5_node,

  output logic         version_valid,
  output logic [447:0] version_counters,

  output logic         dirty_found,
  output logic [5:0]   dirty_set,
  output logic         dirty_way,
  output logic         dirty_any
);

  // --------------------------------------------------------------------------
  // Line state
  // --------------------------------------------------------------------------

  logic [1:0]   line_valid [64];
  logic [1:0]   line_dirty [64];
  logic         line_lru   [64];

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------

  logic         s3_valid;
  logic [5:0]   s3_set;
  logic [27:0]  s3_tag;
  logic         s3_walk;
  logic         s3_leaf;
  logic         s3_force;
  logic         s3_force_way;
  logic         s3_clean;

  logic         s4_valid;
  logic [5:0]   s4_set;
  logic [27:0]  s4_tag;
  logic         s4_walk;
  logic         s4_leaf;
  logic         s4_force;
  logic         s4_force_way;
  logic         s4_clean;
  logic [7:0]   s4_increment;
  logic [1:0]   s4_line_valid;
  logic [1:0]   s4_line_dirty;
  logic         s4_lru;
  logic [27:0]  s4_way_tag  [2];
  logic [511:0] s4_way_node [2];

  logic         s5_walk;
  logic         s5_clean;

  // --------------------------------------------------------------------------
  // Macro port arbitration
  // --------------------------------------------------------------------------

  logic         s5_write;
  logic         install_go;
  logic         mac_go;
  logic         read_go;

  assign s5_write   = s5_valid & s5_walk & s5_hit;
  // MAC writes take the cycles that carry neither a read nor an S5 write
  assign install_go = install_valid & ~s5_write;
  assign read_go    = read_valid & ~s5_write & ~install_valid;
  assign mac_go     = mac_write_valid & ~s5_write & ~install_valid & ~read_valid;

  assign install_grant   = install_go;
  assign mac_write_grant = mac_go;
  assign read_grant      = read_go;

  // --------------------------------------------------------------------------
  // Macro inputs
  // --------------------------------------------------------------------------

  logic [5:0]   low_address;
  logic [5:0]   high_address;
  logic [5:0]   tag_address;
  logic [255:0] low_write_data;
  logic [255:0] high_write_data;
  logic [511:0] install_node;
  logic [1:0]   low_enable;
  logic [1:0]   high_enable;
  logic [1:0]   tag_enable;

  assign install_node = install_zero ? '0 : install_data;

  always_comb begin
    if (read_go) begin
      low_address  = read_set;
      high_address = read_set;
    end else if (s5_write) begin
      low_address  = s5_set;
      high_address = s5_set;
    end else if (install_valid) begin
      low_address  = install_set;
      high_address = install_set;
    end else begin
      low_address  = install_set;
      high_address = mac_write_set;
    end
  end

  assign tag_address = read_go ? read_set : install_set;

  always_comb begin
    if (s5_write) begin
      low_write_data  = s5_node[255:0];
      high_write_data = s5_node[511:256];
    end else if (install_valid) begin
      low_write_data  = install_node[255:0];
      high_write_data = install_node[511:256];
    end else begin
      low_write_data  = install_node[255:0];
      high_write_data = mac_write_data;
    end
  end

  for (genvar way = 0; way < 2; way++) begin : g_enable
    assign low_enable[way]  = read_go
                            | (s5_write & (s5_way == way))
                            | (install_go & (install_way == way));
    assign high_enable[way] = low_enable[way]
                            | (mac_go & (mac_write_way == way));
    assign tag_enable[way]  = read_go
                            | (install_go & (install_way == way));
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [255:0] low_read_data  [2];
  logic [255:0] high_read_data [2];
  logic [27:0]  tag_read_data  [2];

  sram_64x256 u_data_low0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (low_enable[0]),
    .write      (~read_go),
    .address    (low_address),
    .write_data (low_write_data),
    .read_data  (low_read_data[0])
  );

  sram_64x256 u_data_high0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (high_enable[0]),
    .write      (~read_go),
    .address    (high_address),
    .write_data (high_write_data),
    .read_data  (high_read_data[0])
  );

  sram_64x256 u_data_low1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (low_enable[1]),
    .write      (~read_go),
    .address    (low_address),
    .write_data (low_write_data),
    .read_data  (low_read_data[1])
  );

  sram_64x256 u_data_high1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (high_enable[1]),
    .write      (~read_go),
    .address    (high_address),
    .write_data (high_write_data),
    .read_data  (high_read_data[1])
  );

  sram_64x28 u_tag0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (tag_enable[0]),
    .write      (~read_go),
    .address    (tag_address),
    .write_data (install_tag),
    .read_data  (tag_read_data[0])
  );

  sram_64x28 u_tag1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (tag_enable[1]),
    .write      (~read_go),
    .address    (tag_address),
    .write_data (install_tag),
    .read_data  (tag_read_data[1])
  );

  // --------------------------------------------------------------------------
  // S3 control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      s3_set       <= read_set;
      s3_tag       <= read_tag;
      s3_walk      <= read_walk;
      s3_leaf      <= read_leaf;
      s3_force     <= read_force;
      s3_force_way <= read_force_way;
      s3_clean     <= read_clean;
    end
  end

  // --------------------------------------------------------------------------
  // S3 capture of the macro outputs
  // --------------------------------------------------------------------------

  logic s4_data_clk;

  clock_gate u_s4_data_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_data_clk)
  );

  always_ff @(posedge s4_data_clk) begin
    for (int way = 0; way < 2; way++) begin
      s4_way_tag[way]  <= tag_read_data[way];
      s4_way_node[way] <= {high_read_data[way], low_read_data[way]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_set        <= s3_set;
      s4_tag        <= s3_tag;
      s4_walk       <= s3_walk;
      s4_leaf       <= s3_leaf;
      s4_force      <= s3_force;
      s4_force_way  <= s3_force_way;
      s4_clean      <= s3_clean;
      s4_increment  <= s3_walk ? s3_increment : 8'd0;
      s4_line_valid <= line_valid[s3_set];
      s4_line_dirty <= line_dirty[s3_set];
      s4_lru        <= line_lru[s3_set];
    end
  end

  // --------------------------------------------------------------------------
  // S4 compare, increment and merge
  // --------------------------------------------------------------------------

  // Both ways are incremented beside the tag compare, so only the way
  // select lies after the compare on the critical path.
  logic [1:0]   way_hit;
  logic         victim_way;
  logic         select_way;
  logic [511:0] merged [2];

  for (genvar way = 0; way < 2; way++) begin : g_merge
    assign way_hit[way] = s4_line_valid[way] & (s4_way_tag[way] == s4_tag);

    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      logic [55:0] counter;

      assign counter = s4_way_node[way][56*slot +: 56];
      assign merged[way][56*slot +: 56] = s4_increment[slot] ? counter + 56'd1 : counter;
    end

    assign merged[way][511:448] = s4_way_node[way][511:448];
  end

  always_comb begin
    if (!s4_line_valid[0]) begin
      victim_way = 1'b0;
    end else if (!s4_line_valid[1]) begin
      victim_way = 1'b1;
    end else begin
      victim_way = s4_lru;
    end
  end

  assign select_way = s4_force ? s4_force_way : (way_hit[1] | (~way_hit[0] & victim_way));

  // --------------------------------------------------------------------------
  // S5 registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      s5_valid      <= 1'b0;
      version_valid <= 1'b0;
    end else begin
      s5_valid      <= s4_valid;
      version_valid <= s4_valid & s4_leaf & (|way_hit);
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_hit        <= |way_hit;
      s5_way        <= select_way;
      s5_set        <= s4_set;
      s5_walk       <= s4_walk;
      s5_clean      <= s4_clean;
      s5_tag        <= s4_way_tag[select_way];
      s5_line_valid <= s4_line_valid[select_way];
      s5_line_dirty <= s4_line_dirty[select_way];
    end
  end

  logic s5_data_clk;

  clock_gate u_s5_data_gate (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gated_clk   (s5_data_clk)
  );

  always_ff @(posedge s5_data_clk) begin
    s5_node <= select_way ? merged[1] : merged[0];
  end

  assign version_counters = s5_node[447:0];

  // --------------------------------------------------------------------------
  // Valid, dirty and LRU
  // --------------------------------------------------------------------------

  // line_lru names the least recently used way of a set
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int set = 0; set < 64; set++) begin
        line_valid[set] <= 2'b00;
        line_dirty[set] <= 2'b00;
        line_lru[set]   <= 1'b0;
      end
    end else begin
      if (s5_write) begin
        line_dirty[s5_set][s5_way] <= 1'b1;
        line_lru[s5_set]           <= ~s5_way;
      end
      if (mac_go) begin
        line_dirty[mac_write_set][mac_write_way] <= 1'b1;
      end
      if (s5_valid && s5_clean) begin
        line_dirty[s5_set][s5_way] <= 1'b0;
      end
      if (install_go) begin
        line_valid[install_set][install_way] <= 1'b1;
        line_dirty[install_set][install_way] <= 1'b0;
        line_lru[install_set]                <= ~install_way;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Dirty line scan
  // --------------------------------------------------------------------------

  logic [6:0]   scan_pointer;
  logic [127:0] dirty_flat;

  for (genvar set = 0; set < 64; set++) begin : g_dirty_flat
    assign dirty_flat[2*set +: 2] = line_dirty[set];
  end

  assign dirty_found = dirty_flat[scan_pointer];
  assign dirty_set   = scan_pointer[6:1];
  assign dirty_way   = scan_pointer[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_pointer <= 7'd0;
      dirty_any    <= 1'b0;
    end else begin
      if (!dirty_found) begin
        scan_pointer <= scan_pointer + 7'd1;
      end
      dirty_any <= |dirty_flat;
    end
  end

endmodule
