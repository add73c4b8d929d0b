// ============================================================================
// drain_ingress.sv  Drain port and input register
// ============================================================================

module drain_ingress (
  input  logic         clk,
  input  logic         reset_early,
  input  logic         reset,
  input  logic         scan_en,

  // Drain port
  input  logic         drain_valid,
  input  logic [511:0] drain_data,
  input  logic [39:0]  drain_addr,
  output logic         drain_ready,

  // Acceptance control
  input  logic         accept_enable,
  input  logic [12:0]  prot_base,
  input  logic [5:0]   entry_count,
  input  logic         read_blocked,
  input  logic         write_hold,
  output logic         region_error_set,

  // Input register
  output logic         input_valid,
  output logic         input_in_region,
  output logic [511:0] input_data,
  output logic [39:0]  input_addr,
  output logic [17:0]  input_leaf,
  output logic [2:0]   input_slot
);

  logic       accept;
  logic       region_match;
  logic [5:0] occupancy;
  logic       room_after_accept;
  logic       room_after_idle;
  logic       input_clk;

  assign accept       = drain_valid & drain_ready;
  assign region_match = drain_addr[39:27] == prot_base;

  // Space check
  // The pop in this cycle is left out so that drain_valid, which arrives late,
  // only selects between two results computed from flops.
  assign occupancy         = entry_count + {5'd0, input_valid};
  assign room_after_accept = occupancy <= 6'd29;
  assign room_after_idle   = occupancy <= 6'd30;

  // Handshake and valid flags
  // A read that lost the macro port to a drain write takes it in the next
  // cycle, so drain_ready is low in that cycle while the input register holds.
  always_ff @(posedge clk) begin
    if (reset_early) begin
      drain_ready <= 1'b0;
    end else begin
      drain_ready <= accept_enable & ~read_blocked & (accept ? room_after_accept : room_after_idle);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid      <= 1'b0;
      region_error_set <= 1'b0;
    end else begin
      input_valid      <= accept | (input_valid & write_hold);
      region_error_set <= accept & ~region_match;
    end
  end

  // Input register
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data      <= drain_data;
    input_addr      <= drain_addr;
    input_in_region <= region_match;
  end

  // Leaf index and counter slot
  assign input_leaf = input_addr[26:9];
  assign input_slot = input_addr[8:6];

endmodule
