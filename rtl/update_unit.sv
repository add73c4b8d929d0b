// ============================================================================
// update_unit.sv  Walk scheduler, miss handler and flush sweep
// ============================================================================

module update_unit #(
  parameter int NUM_MULTIPLIERS = 1
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             reset_keys_early,

  input  logic                             group_valid,
  input  logic [4:0]                       group_id,
  input  logic [17:0]                      group_leaf,
  input  logic [7:0]                       group_mask,
  output logic                             group_take,
  output logic [4:0]                       version_group,
  input  logic                             buffer_empty,

  input  logic [14:0]                      tree_base,
  input  logic                             core_enable,
  input  logic                             stopped,
  output logic                             walk_started,
  output logic                             integrity_fail,
  output logic [33:0]                      integrity_address,
  output logic                             core_idle,

  output logic                             read_valid,
  output logic [5:0]                       read_set,
  output logic [27:0]                      read_tag,
  output logic                             read_walk,
  output logic                             read_leaf,
  output logic                             read_force,
  output logic                             read_force_way,
  output logic                             read_clean,
  input  logic                             read_grant,
  output logic [7:0]                       s3_increment,

  output logic                             install_valid,
  output logic [5:0]                       install_set,
  output logic                             install_way,
  output logic [27:0]                      install_tag,
  output logic                             install_zero,
  input  logic                             install_grant,

  input  logic                             s5_valid,
  input  logic                             s5_hit,
  input  logic                             s5_way,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [27:0]                      s5_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                             s5_line_valid,
  input  logic                             s5_line_dirty,
  input  logic [511:0]                     s5_node,

  input  logic                             dirty_found,
  input  logic [5:0]                       dirty_set,
  input  logic                             dirty_way,
  input  logic                             dirty_any,

  output logic                             root_increment,
  output logic [2:0]                       root_index,
  input  logic [447:0]                     root_values,

  output logic                             snapshot_load,
  output logic                             snapshot_lane,
  output logic [33:0]                      snapshot_address,
  output logic                             check_start,
  output logic [33:0]                      check_address,
  input  logic                             check_done,
  input  logic                             check_pass,
  output logic [NUM_MULTIPLIERS-1:0]       pad_load_lane,
  output logic                             pad_load_parked,
  output logic                             park_request,
  output logic                             park_lane,
  output logic [18:0]                      park_offset,
  input  logic                             park_done,
  input  logic                             parked_valid,
  input  logic [NUM_MULTIPLIERS-1:0]       lane_ready,
  input  logic                             lanes_idle,
  input  logic [2*NUM_MULTIPLIERS:0]       pending_valid,
  input  logic [2*NUM_MULTIPLIERS:0][18:0] pending_offset,

  output logic                             node_read,
  output logic                             node_write,
  output logic [33:0]                      node_address,
  input  logic                             node_request_ready,
  input  logic                             node_read_ready,
  input  logic                             fill_valid,
  input  logic [511:0]                     fill_data,
  input  logic                             node_port_idle,

  output logic                             ks_req_valid,
  output logic [33:0]                      ks_req_addr,
  output logic [55:0]                      ks_req_counter
);

  localparam int          PASS_SPACING = 8 / NUM_MULTIPLIERS;
  localparam logic [2:0]  SPACING_DONE = 3'(PASS_SPACING - 1);

  // --------------------------------------------------------------------------
  // Tree geometry
  // --------------------------------------------------------------------------

  function automatic logic [17:0] level_index(input logic [2:0] level, input logic [17:0] leaf);
    case (level)
      3'd0:    level_index = leaf;
      3'd1:    level_index = {3'd0, leaf[17:3]};
      3'd2:    level_index = {6'd0, leaf[17:6]};
      3'd3:    level_index = {9'd0, leaf[17:9]};
      3'd4:    level_index = {12'd0, leaf[17:12]};
      default: level_index = {15'd0, leaf[17:15]};
    endcase
  endfunction

  // Level offsets are disjoint from the index bits, so OR forms the sum
  function automatic logic [18:0] node_offset(input logic [2:0] level, input logic [17:0] index);
    logic [18:0] base;
    case (level)
      3'd0:    base = 19'h00000;
      3'd1:    base = 19'h40000;
      3'd2:    base = 19'h48000;
      3'd3:    base = 19'h49000;
      3'd4:    base = 19'h49200;
      default: base = 19'h49240;
    endcase
    node_offset = base | {1'b0, index};
  endfunction

  // Slot that a pass at this level increments: index bits of the child level
  function automatic logic [2:0] child_slot(input logic [2:0] level, input logic [14:0] leaf);
    case (level)
      3'd1:    child_slot = leaf[2:0];
      3'd2:    child_slot = leaf[5:3];
      3'd3:    child_slot = leaf[8:6];
      3'd4:    child_slot = leaf[11:9];
      default: child_slot = leaf[14:12];
    endcase
  endfunction

  function automatic logic [5:0] node_set(input logic [2:0] level, input logic [4:0] index);
    case (level)
      3'd0:    node_set = {1'b0, index[4:0]};
      3'd1:    node_set = {3'b100, index[2:0]};
      3'd2:    node_set = {3'b101, index[2:0]};
      3'd3:    node_set = {3'b110, index[2:0]};
      3'd4:    node_set = {4'b1110, index[1:0]};
      default: node_set = {4'b1111, index[1:0]};
    endcase
  endfunction

  function automatic logic [55:0] counter_of(input logic [511:0] node, input logic [2:0] slot);
    counter_of = node[56*slot +: 56];
  endfunction

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_RUN,
    STATE_DRAIN,
    STATE_PROBE,
    STATE_PROBE_WAIT,
    STATE_FILL,
    STATE_READ,
    STATE_RESPONSE,
    STATE_CHECK,
    STATE_CHECK_WAIT,
    STATE_VICTIM,
    STATE_VICTIM_WAIT,
    STATE_INSTALL,
    STATE_SWEEP_WAIT,
    STATE_FAILED
  } state_t;

  typedef struct packed {
    logic       walk;
    logic       first;
    logic [2:0] level;
    logic       lane;
  } pass_info_t;

  typedef struct packed {
    logic       walk;
    logic [2:0] level;
    logic       lane;
  } stage_info_t;

  state_t      state;

  logic [17:0] walk_leaf;
  logic [4:0]  walk_group;
  logic [7:0]  walk_mask;
  logic [2:0]  miss_level;
  logic [2:0]  probe_level;
  logic [2:0]  fill_level;
  logic [55:0] parent_counter;
  logic        fill_zero;
  logic        victim_way;
  logic        resume_parked;
  logic        park_pending;
  logic        previous_lane;
  logic [2:0]  root_delay;
  logic        root_request;
  logic [2:0]  root_slot;
  logic        root_lane;
  logic        lane_pointer;
  logic [2:0]  since_walk_grant;

  logic        request_valid;
  logic        request_walk;
  logic        request_leaf;
  logic [2:0]  request_level;
  logic [5:0]  request_set;
  logic [27:0] request_tag;
  logic [18:0] request_offset;
  logic        request_force;
  logic        request_force_way;
  logic        request_clean;

  logic        s3_pass_valid;
  logic        s4_pass_valid;
  logic        s5_pass_valid;
  pass_info_t  s3_pass;
  stage_info_t s4_pass;
  stage_info_t s5_pass;

  logic        halt;
  logic        passes_in_flight;
  logic        sweep_active;
  logic        sweep_begin;
  logic        sweep_start;

  assign halt             = stopped | (state == STATE_FAILED);
  assign passes_in_flight = s3_pass_valid | s4_pass_valid | s5_pass_valid;

  // Once begun, the sweep runs until no line is dirty and walks wait for it
  assign sweep_begin = ~sweep_active & ~halt & ~core_enable & buffer_empty & (state == STATE_IDLE)
                     & ~request_valid & ~passes_in_flight & lanes_idle & ~parked_valid & dirty_any;
  assign sweep_start = sweep_active & ~halt & (state == STATE_IDLE) & ~request_valid
                     & ~passes_in_flight & dirty_found & node_request_ready;

  // --------------------------------------------------------------------------
  // Pass issue
  // --------------------------------------------------------------------------

  logic        spacing_ok;
  logic        lane_free;
  logic [18:0] leaf_offset;
  logic        leaf_hazard;
  logic        request_hazard;
  logic        leaf_candidate;
  logic        request_go;

  assign spacing_ok  = since_walk_grant >= SPACING_DONE;
  assign leaf_offset = {1'b0, group_leaf};

  if (NUM_MULTIPLIERS == 1) begin : g_one_lane
    assign lane_free = lane_ready[0];
  end else begin : g_two_lanes
    assign lane_free = lane_ready[lane_pointer];
  end

  // A walk pass waits while its node has a MAC write outstanding
  always_comb begin
    leaf_hazard    = 1'b0;
    request_hazard = 1'b0;
    for (int entry = 0; entry <= 2 * NUM_MULTIPLIERS; entry++) begin
      if (pending_valid[entry] && pending_offset[entry] == leaf_offset) begin
        leaf_hazard = 1'b1;
      end
      if (pending_valid[entry] && pending_offset[entry] == request_offset) begin
        request_hazard = 1'b1;
      end
    end
  end

  assign leaf_candidate = ~halt & (state == STATE_IDLE) & ~request_valid & group_valid
                        & ~sweep_active & ~sweep_begin & spacing_ok & lane_free & ~leaf_hazard;
  assign request_go     = request_valid & ~halt
                        & (~request_walk | (spacing_ok & lane_free & ~request_hazard));

  assign read_valid     = request_go | leaf_candidate;
  assign read_set       = request_valid ? request_set : {1'b0, group_leaf[4:0]};
  assign read_tag       = request_valid ? request_tag : {10'd0, group_leaf};
  assign read_walk      = request_valid ? request_walk : 1'b1;
  assign read_leaf      = request_valid ? request_leaf : 1'b1;
  assign read_force     = request_valid & request_force;
  assign read_force_way = request_force_way;
  assign read_clean     = request_valid & request_clean;

  pass_info_t granted_pass;

  always_comb begin
    if (request_valid) begin
      granted_pass.walk  = request_walk;
      granted_pass.first = 1'b0;
      granted_pass.level = request_level;
    end else begin
      granted_pass.walk  = 1'b1;
      granted_pass.first = 1'b1;
      granted_pass.level = 3'd0;
    end
    granted_pass.lane = lane_pointer;
  end

  // --------------------------------------------------------------------------
  // Pass tracking
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_pass_valid <= 1'b0;
      s4_pass_valid <= 1'b0;
      s5_pass_valid <= 1'b0;
    end else begin
      s3_pass_valid <= read_grant;
      s4_pass_valid <= s3_pass_valid;
      s5_pass_valid <= s4_pass_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      s3_pass <= granted_pass;
    end
    s4_pass.walk  <= s3_pass.walk;
    s4_pass.level <= s3_pass.level;
    s4_pass.lane  <= s3_pass.lane;
    s5_pass <= s4_pass;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_take   <= 1'b0;
      walk_started <= 1'b0;
    end else begin
      group_take   <= read_grant & leaf_candidate;
      walk_started <= read_grant & leaf_candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_pass_valid && s3_pass.first) begin
      walk_group <= group_id;
      walk_mask  <= group_mask;
    end
  end

  assign version_group = walk_group;

  // S3 increment mask
  logic [2:0] s3_child_slot;

  assign s3_child_slot = child_slot(s3_pass.level, walk_leaf[14:0]);

  always_comb begin
    if (!s3_pass.walk) begin
      s3_increment = 8'd0;
    end else if (s3_pass.level != 3'd0) begin
      s3_increment = 8'd1 << s3_child_slot;
    end else if (s3_pass.first) begin
      s3_increment = group_mask;
    end else begin
      s3_increment = walk_mask;
    end
  end

  // --------------------------------------------------------------------------
  // S5 of walk passes
  // --------------------------------------------------------------------------

  logic        walk_s5;
  logic        walk_s5_hit;
  logic        walk_s5_miss;
  logic [2:0]  s5_child_slot;
  logic [17:0] s5_index;

  assign walk_s5       = s5_valid & s5_pass_valid & s5_pass.walk;
  assign walk_s5_hit   = walk_s5 & s5_hit;
  assign walk_s5_miss  = walk_s5 & ~s5_hit;
  assign s5_index      = level_index(s5_pass.level, walk_leaf);
  assign s5_child_slot = child_slot(s5_pass.level, walk_leaf[14:0]);

  assign snapshot_load    = walk_s5_hit & ~halt;
  assign snapshot_lane    = s5_pass.lane;
  assign snapshot_address = {tree_base, node_offset(s5_pass.level, s5_index)};

  assign root_increment = walk_s5_hit & (s5_pass.level == 3'd5) & ~halt;
  assign root_index     = walk_leaf[17:15];

  // --------------------------------------------------------------------------
  // Miss handler outputs
  // --------------------------------------------------------------------------

  logic [17:0] fill_index;
  logic [33:0] fill_address;
  logic [2:0]  fill_child_slot;
  logic [33:0] tag_address;

  assign fill_index      = level_index(fill_level, walk_leaf);
  assign fill_address    = {tree_base, node_offset(fill_level, fill_index)};
  assign fill_child_slot = child_slot(fill_level, walk_leaf[14:0]);
  assign tag_address     = {tree_base, node_offset(s5_tag[20:18], s5_tag[17:0])};

  assign install_valid = (state == STATE_INSTALL) & ~halt;
  assign install_set   = node_set(fill_level, fill_index[4:0]);
  assign install_way   = victim_way;
  assign install_tag   = {7'd0, fill_level, fill_index};
  assign install_zero  = fill_zero;

  assign node_read    = (state == STATE_READ) & node_read_ready & ~halt;
  assign node_write   = ((state == STATE_VICTIM_WAIT) | (state == STATE_SWEEP_WAIT))
                      & s5_valid & s5_line_valid & s5_line_dirty & ~halt;
  assign node_address = node_read ? fill_address : tag_address;

  assign check_start   = (state == STATE_CHECK) & ~halt;
  assign check_address = fill_address;

  assign park_request = (state == STATE_DRAIN) & park_pending;
  assign park_lane    = previous_lane;
  assign park_offset  = node_offset(miss_level - 3'd1, level_index(miss_level - 3'd1, walk_leaf));

  // --------------------------------------------------------------------------
  // Walk and miss handler sequence
  // --------------------------------------------------------------------------

  logic        request_load;
  logic        request_load_walk;
  logic        request_load_sweep;
  logic [2:0]  request_load_level;
  logic [17:0] request_load_index;

  always_comb begin
    request_load       = 1'b0;
    request_load_walk  = 1'b0;
    request_load_sweep = 1'b0;
    request_load_level = 3'd0;
    case (state)
      STATE_IDLE: begin
        if (!(read_grant && leaf_candidate) && sweep_start) begin
          request_load       = 1'b1;
          request_load_sweep = 1'b1;
        end
      end
      STATE_RUN: begin
        if (walk_s5_hit && s5_pass.level != 3'd5) begin
          request_load       = 1'b1;
          request_load_walk  = 1'b1;
          request_load_level = s5_pass.level + 3'd1;
        end
      end
      STATE_PROBE: begin
        if (probe_level != 3'd6) begin
          request_load       = 1'b1;
          request_load_level = probe_level;
        end
      end
      STATE_VICTIM: begin
        if (node_request_ready && !halt) begin
          request_load       = 1'b1;
          request_load_level = fill_level;
        end
      end
      STATE_INSTALL: begin
        if (install_grant && fill_level == miss_level) begin
          request_load       = 1'b1;
          request_load_walk  = 1'b1;
          request_load_level = miss_level;
        end
      end
      default: begin
      end
    endcase
  end

  assign request_load_index = level_index(request_load_level, walk_leaf);

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else if (request_load) begin
      request_valid <= 1'b1;
    end else if (read_grant) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      request_walk      <= request_load_walk;
      request_leaf      <= request_load_walk & (request_load_level == 3'd0);
      request_level     <= request_load_level;
      request_force     <= request_load_sweep;
      request_force_way <= dirty_way;
      request_clean     <= request_load_sweep;
      if (request_load_sweep) begin
        request_set    <= dirty_set;
        request_tag    <= 28'd0;
        request_offset <= 19'd0;
      end else begin
        request_set    <= node_set(request_load_level, request_load_index[4:0]);
        request_tag    <= {7'd0, request_load_level, request_load_index};
        request_offset <= node_offset(request_load_level, request_load_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state                <= STATE_IDLE;
      integrity_fail       <= 1'b0;
      resume_parked        <= 1'b0;
      park_pending         <= 1'b0;
      previous_lane        <= 1'b0;
      root_delay           <= 3'd0;
      sweep_active         <= 1'b0;
      lane_pointer         <= 1'b0;
      since_walk_grant     <= 3'd7;
    end else begin
      integrity_fail <= 1'b0;
      root_delay     <= {root_delay[1:0], root_increment};

      if (sweep_begin) begin
        sweep_active <= 1'b1;
      end else if (sweep_active && state == STATE_IDLE && !request_valid && !passes_in_flight && !dirty_any) begin
        sweep_active <= 1'b0;
      end

      if (read_grant && read_walk) begin
        since_walk_grant <= 3'd0;
        if (NUM_MULTIPLIERS > 1) begin
          lane_pointer <= ~lane_pointer;
        end
      end else if (since_walk_grant != 3'd7) begin
        since_walk_grant <= since_walk_grant + 3'd1;
      end

      if (walk_s5_hit) begin
        previous_lane <= s5_pass.lane;
        resume_parked <= 1'b0;
      end

      case (state)
        STATE_IDLE: begin
          if (read_grant && leaf_candidate) begin
            state     <= STATE_RUN;
            walk_leaf <= group_leaf;
          end else if (sweep_start) begin
            state <= STATE_SWEEP_WAIT;
          end
        end

        STATE_RUN: begin
          if (walk_s5_hit && s5_pass.level == 3'd5) begin
            state <= STATE_IDLE;
          end else if (walk_s5_miss) begin
            state        <= STATE_DRAIN;
            miss_level   <= s5_pass.level;
            park_pending <= s5_pass.level != 3'd0;
          end
        end

        STATE_DRAIN: begin
          if (park_done) begin
            park_pending <= 1'b0;
          end
          if (!park_pending && lanes_idle) begin
            state       <= STATE_PROBE;
            probe_level <= miss_level + 3'd1;
          end
        end

        STATE_PROBE: begin
          if (probe_level == 3'd6) begin
            parent_counter <= counter_of({64'd0, root_values}, walk_leaf[17:15]);
            fill_level     <= 3'd5;
            state          <= STATE_FILL;
          end else begin
            state <= STATE_PROBE_WAIT;
          end
        end

        STATE_PROBE_WAIT: begin
          if (s5_valid) begin
            if (s5_hit) begin
              parent_counter <= counter_of(s5_node, child_slot(probe_level, walk_leaf[14:0]));
              fill_level     <= probe_level - 3'd1;
              state          <= STATE_FILL;
            end else begin
              probe_level <= probe_level + 3'd1;
              state       <= STATE_PROBE;
            end
          end
        end

        STATE_FILL: begin
          fill_zero <= parent_counter == 56'd0;
          if (parent_counter == 56'd0) begin
            state <= STATE_VICTIM;
          end else begin
            state <= STATE_READ;
          end
        end

        STATE_READ: begin
          if (node_read) begin
            state <= STATE_RESPONSE;
          end
        end

        STATE_RESPONSE: begin
          if (fill_valid) begin
            state <= STATE_CHECK;
          end
        end

        STATE_CHECK: begin
          if (!halt) begin
            state <= STATE_CHECK_WAIT;
          end
        end

        STATE_CHECK_WAIT: begin
          if (check_done) begin
            if (check_pass) begin
              state <= STATE_VICTIM;
            end else begin
              state             <= STATE_FAILED;
              integrity_fail    <= 1'b1;
              integrity_address <= fill_address;
            end
          end
        end

        STATE_VICTIM: begin
          if (request_load) begin
            state <= STATE_VICTIM_WAIT;
          end
        end

        STATE_VICTIM_WAIT: begin
          if (s5_valid) begin
            victim_way <= s5_way;
            state      <= STATE_INSTALL;
          end
        end

        STATE_INSTALL: begin
          if (install_grant) begin
            if (fill_level == miss_level) begin
              state         <= STATE_RUN;
              resume_parked <= miss_level != 3'd0;
            end else begin
              parent_counter <= fill_zero ? 56'd0 : counter_of(fill_data, fill_child_slot);
              fill_level     <= fill_level - 3'd1;
              state          <= STATE_FILL;
            end
          end
        end

        STATE_SWEEP_WAIT: begin
          if (s5_valid) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Keystream requests
  // --------------------------------------------------------------------------

  // One request per cycle by construction: a child request at the S5 of an
  // ancestor pass, the root request one cycle later, and fill checks only
  // while no walk pass is in flight.
  logic        child_request;

  // The level-5 pad is requested four cycles after its S5 so that it never
  // follows another pad of the same lane closely
  assign root_request = root_delay[2];

  always_ff @(posedge clk) begin
    if (root_increment) begin
      root_slot <= walk_leaf[17:15];
      root_lane <= s5_pass.lane;
    end
  end

  logic [2:0]  request_destination;
  logic [2:0]  destination [5];
  logic [33:0] child_address;
  logic [33:0] root_address;

  assign child_request = walk_s5_hit & (s5_pass.level != 3'd0);
  assign child_address = {tree_base, node_offset(s5_pass.level - 3'd1,
                                                 level_index(s5_pass.level - 3'd1, walk_leaf))};
  assign root_address  = {tree_base, node_offset(3'd5, {15'd0, root_slot})};

  // Destination bits: parked, lane 1, lane 0
  always_comb begin
    request_destination = 3'b000;
    if (check_start) begin
      request_destination = 3'b001;
    end else if (root_request) begin
      request_destination = root_lane ? 3'b010 : 3'b001;
    end else if (child_request) begin
      if (resume_parked) begin
        request_destination = 3'b100;
      end else begin
        request_destination = previous_lane ? 3'b010 : 3'b001;
      end
    end
  end

  always_ff @(posedge clk) begin
    ks_req_valid <= ~reset_keys_early & ~halt & (check_start | root_request | child_request);
  end

  always_ff @(posedge clk) begin
    if (check_start) begin
      ks_req_addr    <= fill_address;
      ks_req_counter <= parent_counter;
    end else if (root_request) begin
      ks_req_addr    <= root_address;
      ks_req_counter <= counter_of({64'd0, root_values}, root_slot);
    end else if (child_request) begin
      ks_req_addr    <= child_address;
      ks_req_counter <= counter_of(s5_node, s5_child_slot);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < 5; stage++) begin
        destination[stage] <= 3'b000;
      end
    end else begin
      destination[0] <= halt ? 3'b000 : request_destination;
      for (int stage = 1; stage < 5; stage++) begin
        destination[stage] <= destination[stage - 1];
      end
    end
  end

  assign pad_load_parked = destination[4][2];

  if (NUM_MULTIPLIERS == 1) begin : g_pad_one_lane
    assign pad_load_lane = destination[4][0];
  end else begin : g_pad_two_lanes
    assign pad_load_lane = destination[4][1:0];
  end

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------

  logic pads_pending;

  always_comb begin
    pads_pending = 1'b0;
    for (int stage = 0; stage < 5; stage++) begin
      if (destination[stage] != 3'b000) begin
        pads_pending = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      core_idle <= 1'b0;
    end else begin
      core_idle <= (state == STATE_IDLE) & ~request_valid & (root_delay == 3'd0) & ~sweep_active
                 & ~s3_pass_valid & ~s4_pass_valid & ~s5_pass_valid
                 & lanes_idle & ~parked_valid & ~pads_pending
                 & ~dirty_any & node_port_idle;
    end
  end

endmodule
