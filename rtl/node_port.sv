// ============================================================================
// node_port.sv  Node read and write-back port with fill buffer
// ============================================================================

module node_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_early,
  input  logic         node_reset,
  input  logic         scan_en,
  input  logic         stopped,

  input  logic         request_read,
  input  logic         request_write,
  input  logic [33:0]  request_address,
  input  logic [511:0] request_data,
  output logic         request_ready,
  output logic         read_ready,

  output logic         fill_valid,
  output logic [511:0] fill_data,
  output logic         port_idle,

  output logic         node_req_valid,
  output logic         node_req_write,
  output logic [33:0]  node_req_addr,
  output logic [511:0] node_req_data,
  input  logic         node_req_ready,
  input  logic         node_rsp_valid,
  input  logic [511:0] node_rsp_data,
  output logic         node_rsp_ready
);

  logic request_load;
  logic request_done;
  logic read_accept;
  logic response_accept;
  logic outstanding;
  logic outstanding_next;
  logic wanted;

  assign request_load    = (request_read | request_write) & ~stopped;
  assign request_done    = node_req_valid & node_req_ready;
  assign read_accept     = request_done & ~node_req_write;
  assign response_accept = node_rsp_valid & node_rsp_ready;

  assign request_ready = ~node_req_valid;
  assign read_ready    = ~node_req_valid & ~outstanding;
  assign port_idle     = ~node_req_valid & ~outstanding;

  // --------------------------------------------------------------------------
  // Request stage
  // --------------------------------------------------------------------------

  // A request already offered stays offered through an integrity stop
  always_ff @(posedge clk) begin
    if (reset_early) begin
      node_req_valid <= 1'b0;
    end else if (request_load) begin
      node_req_valid <= 1'b1;
    end else if (request_done) begin
      node_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_early) begin
      node_req_write <= 1'b0;
    end else if (request_load) begin
      node_req_write <= request_write;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      node_req_addr <= request_address;
    end
  end

  logic request_data_clk;

  clock_gate u_request_data_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_data_clk)
  );

  always_ff @(posedge request_data_clk) begin
    node_req_data <= request_write ? request_data : '0;
  end

  // --------------------------------------------------------------------------
  // Outstanding read
  // --------------------------------------------------------------------------

  // The flag follows every handshake, also while the core is in reset,
  // because the memory controller answers reads across a core reset.
  always_comb begin
    if (node_reset) begin
      outstanding_next = 1'b0;
    end else if (read_accept) begin
      outstanding_next = 1'b1;
    end else if (response_accept) begin
      outstanding_next = 1'b0;
    end else begin
      outstanding_next = outstanding;
    end
  end

  always_ff @(posedge clk) begin
    outstanding <= outstanding_next;
  end

  // A response to a read issued before a core reset is accepted and dropped
  always_ff @(posedge clk) begin
    if (reset) begin
      wanted <= 1'b0;
    end else if (read_accept) begin
      wanted <= 1'b1;
    end else if (response_accept) begin
      wanted <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    node_rsp_ready <= ~reset_early & ~stopped & outstanding_next;
  end

  // --------------------------------------------------------------------------
  // Fill buffer
  // --------------------------------------------------------------------------

  logic fill_load;
  logic fill_clk;

  assign fill_load = response_accept & wanted;

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_load),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data <= node_rsp_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= fill_load;
    end
  end

endmodule
