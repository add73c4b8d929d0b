// ============================================================================
// line_egress.sv  Line read-out and output port register
// ============================================================================

module line_egress (
  input  logic         clk,
  input  logic         reset_early,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         stopped,

  // Drain buffer head
  input  logic         head_valid,
  input  logic         head_versioned,
  input  logic [4:0]   head_entry,
  input  logic         write_busy,
  output logic         read_request,
  output logic         read_blocked,
  output logic         write_hold,
  input  logic [511:0] read_data,
  output logic [4:0]   fetch_entry,
  input  logic [39:0]  fetch_addr,
  input  logic [55:0]  fetch_version,
  output logic         egress_busy,

  // Leaf pass versions
  input  logic         version_valid,
  input  logic [4:0]   version_group,

  // Line port
  output logic         line_valid,
  output logic [511:0] line_data,
  output logic [39:0]  line_addr,
  output logic [55:0]  line_version,
  input  logic         line_ready
);

  logic         read_pending;
  logic         read_turn;
  logic         read_wanted;
  logic         staged_valid;
  logic [511:0] staged_data;
  logic [39:0]  staged_addr;
  logic [55:0]  staged_version;
  logic         head_bypass;
  logic         head_leaves;
  logic         stage_room;
  logic         output_load;
  logic         staged_clk;
  logic         output_clk;

  // Head selection
  // The group id is the entry of the group's first line, so the line being
  // versioned in this cycle is at the head exactly when the two match.
  assign head_bypass  = version_valid & (version_group == head_entry);
  assign head_leaves  = head_valid & (head_versioned | head_bypass);

  // Read issue
  // A read is issued only when the staging register is sure to be free when the
  // data arrives, whatever line_ready does next. This keeps line_ready out of
  // the macro address path at the cost of one line every two cycles.
  assign stage_room   = ~read_pending & (~staged_valid | ~line_valid);
  assign read_wanted  = head_leaves & stage_room & ~stopped;

  // Macro port turns
  // A drain write wins a collision with a read, and the read wins the next
  // cycle while the write holds. Both decisions for that cycle come from flops.
  assign read_request = read_wanted & (~write_busy | read_turn);
  assign read_blocked = read_wanted & write_busy & ~read_turn;
  assign write_hold   = write_busy & read_turn;

  // The output register loads only while empty, so the cycle after a
  // handshake never offers a line and the port keeps one line every two
  // cycles after a stall. An integrity stop keeps an offered line valid until
  // it is taken but loads no new one.
  assign output_load  = staged_valid & ~line_valid & ~stopped;
  assign egress_busy  = read_pending | staged_valid | line_valid;

  // Stage valid flags
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_turn    <= 1'b0;
      staged_valid <= 1'b0;
    end else begin
      read_pending <= read_request;
      read_turn    <= read_blocked;
      staged_valid <= read_pending | (staged_valid & ~output_load);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_early) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= output_load | (line_valid & ~line_ready);
    end
  end

  always_ff @(posedge clk) begin
    fetch_entry <= head_entry;
  end

  // Staging register
  clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_data    <= read_data;
    staged_addr    <= fetch_addr;
    staged_version <= fetch_version;
  end

  // Output register
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    line_data    <= staged_data;
    line_addr    <= staged_addr;
    line_version <= staged_version;
  end

endmodule
