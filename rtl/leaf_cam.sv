// ============================================================================
// leaf_cam.sv  Leaf-node CAM and coalescing group queue
// ============================================================================

module leaf_cam (
  input  logic              clk,
  input  logic              reset,

  // Line being allocated
  input  logic              request_valid,
  input  logic [17:0]       request_leaf,
  input  logic [2:0]        request_slot,
  input  logic [4:0]        request_entry,
  output logic [4:0]        request_group,

  // Leaf index of every entry
  input  logic [31:0][17:0] entry_leaf,

  // Group queue head
  output logic              group_valid,
  output logic [4:0]        group_id,
  output logic [17:0]       group_leaf,
  output logic [7:0]        group_mask,
  input  logic              group_take
);

  // Group records, indexed by the entry of the first line
  logic [31:0]      group_open;
  logic [31:0]      group_youngest;
  logic [31:0][7:0] group_slots;

  // Group queue in opening order
  logic [31:0][4:0] queue;
  logic [4:0]       queue_head;
  logic [4:0]       queue_tail;
  logic [5:0]       queue_count;

  logic             take;
  logic [31:0]      head_select;
  logic [31:0]      closing;
  logic [31:0]      request_select;
  logic [7:0]       slot_bit;
  logic [31:0]      leaf_hit;
  logic [31:0]      join_candidate;
  logic [31:0]      join_hit;
  logic             join_group;
  logic             open_group;
  logic [4:0]       join_id;

  logic [31:0]      open_next;
  logic [31:0]      youngest_next;
  logic [31:0][7:0] slots_next;
  logic [4:0]       second_position;
  logic [4:0]       second_id;
  logic [31:0]      second_select;
  logic [7:0]       second_mask;
  logic [17:0]      second_leaf;
  logic             second_valid;
  logic             head_stays;
  logic [7:0]       head_mask;

  assign take           = group_take & group_valid;
  assign head_select    = 32'd1 << group_id;
  assign closing        = take ? head_select : 32'd0;
  assign request_select = 32'd1 << request_entry;
  assign slot_bit       = 8'd1 << request_slot;

  // Leaf compare
  // A group taken in this cycle is already closed, so the line cannot join it.
  always_comb begin
    join_id = 5'd0;
    for (int entry = 0; entry < 32; entry++) begin
      leaf_hit[entry]       = group_open[entry] & ~closing[entry] & (entry_leaf[entry] == request_leaf);
      join_candidate[entry] = group_open[entry]
                            & (entry_leaf[entry] == request_leaf)
                            & group_youngest[entry]
                            & ~|(group_slots[entry] & slot_bit);
      join_hit[entry]       = join_candidate[entry] & ~closing[entry];
      if (join_hit[entry]) begin
        join_id = join_id | 5'(entry);
      end
    end

    join_group    = request_valid & (|join_hit);
    open_group    = request_valid & ~(|join_hit);
    request_group = join_group ? join_id : request_entry;
  end

  // Record update
  // Each entry is updated from its own match only. The record of the entry
  // being allocated is written whether or not the line opens a group, since
  // only its open flag makes it visible.
  always_comb begin
    for (int entry = 0; entry < 32; entry++) begin
      if (request_select[entry]) begin
        open_next[entry]     = open_group;
        youngest_next[entry] = 1'b1;
        slots_next[entry]    = slot_bit;
      end else begin
        open_next[entry]     = group_open[entry] & ~closing[entry];
        youngest_next[entry] = group_youngest[entry] & ~(request_valid & leaf_hit[entry] & ~join_hit[entry]);
        slots_next[entry]    = group_slots[entry] | (request_valid & join_hit[entry] ? slot_bit : 8'd0);
      end
    end
  end

  // Group behind the queue head
  // Everything that the registered head needs is prepared from flops here, so
  // that the late group_take only selects between the candidates.
  always_comb begin
    second_position = queue_head + 5'd1;
    second_id       = 5'd0;
    for (int position = 0; position < 32; position++) begin
      if (second_position == 5'(position)) begin
        second_id = second_id | queue[position];
      end
    end

    second_select = 32'd1 << second_id;
    second_mask   = 8'd0;
    second_leaf   = 18'd0;
    for (int entry = 0; entry < 32; entry++) begin
      if (second_select[entry]) begin
        second_mask = second_mask | group_slots[entry];
        second_leaf = second_leaf | entry_leaf[entry];
      end
    end
    if (request_valid && |(join_candidate & second_select)) begin
      second_mask = second_mask | slot_bit;
    end

    second_valid = queue_count > 6'd1;
    head_stays   = queue_count != 6'd0;
    head_mask    = group_mask;
    if (request_valid && |(join_candidate & head_select)) begin
      head_mask = group_mask | slot_bit;
    end
  end

  // Control state
  always_ff @(posedge clk) begin
    if (reset) begin
      group_open     <= '0;
      group_youngest <= '0;
      queue_head     <= '0;
      queue_tail     <= '0;
      queue_count    <= '0;
    end else begin
      group_open     <= open_next;
      group_youngest <= youngest_next;
      queue_head     <= queue_head + {4'd0, take};
      queue_tail     <= queue_tail + {4'd0, open_group};
      queue_count    <= queue_count + {5'd0, open_group} - {5'd0, take};
    end
  end

  // The free slot at the queue tail is written in every cycle, so that the
  // late open decision only advances the tail. At most 31 groups are open,
  // so the tail slot never holds a queued group.
  always_ff @(posedge clk) begin
    group_slots       <= slots_next;
    queue[queue_tail] <= request_entry;
  end

  // Registered queue head
  // With the queue empty after a take, the head can only be a group opened by
  // the line in this cycle, and that line cannot join the closing group.
  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
      group_id    <= '0;
      group_mask  <= '0;
      group_leaf  <= '0;
    end else if (take) begin
      group_valid <= second_valid | request_valid;
      if (second_valid) begin
        group_id   <= second_id;
        group_mask <= second_mask;
        group_leaf <= second_leaf;
      end else if (request_valid) begin
        group_id   <= request_entry;
        group_mask <= slot_bit;
        group_leaf <= request_leaf;
      end
    end else begin
      group_valid <= head_stays | request_valid;
      if (head_stays) begin
        group_mask <= head_mask;
      end else if (request_valid) begin
        group_id   <= request_entry;
        group_mask <= slot_bit;
        group_leaf <= request_leaf;
      end
    end
  end

endmodule
