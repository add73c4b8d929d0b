// ============================================================================
// todi_itdb.sv  Integrity-tree store drain buffer, top level
// ============================================================================

module todi_itdb #(
  parameter int NUM_MULTIPLIERS = 1
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         node_rst_n,

  // Drain port
  input  logic         drain_valid,
  input  logic [511:0] drain_data,
  input  logic [39:0]  drain_addr,
  output logic         drain_ready,

  // Line out
  output logic         line_valid,
  output logic [511:0] line_data,
  output logic [39:0]  line_addr,
  output logic [55:0]  line_version,
  input  logic         line_ready,

  // Node request
  output logic         node_req_valid,
  output logic         node_req_write,
  output logic [33:0]  node_req_addr,
  output logic [511:0] node_req_data,
  input  logic         node_req_ready,

  // Node response
  input  logic         node_rsp_valid,
  input  logic [511:0] node_rsp_data,
  output logic         node_rsp_ready,

  // Keystream
  output logic         ks_req_valid,
  output logic [33:0]  ks_req_addr,
  output logic [55:0]  ks_req_counter,
  input  logic [63:0]  ks_pad,

  // Registers
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq,

  // Test
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Reset copies
  // --------------------------------------------------------------------------

  // rst_n is registered beside the port registers of each edge; every copy
  // changes in the same cycle, so the units may mix them freely
  logic reset_west_early;
  logic reset_west;
  logic reset_south;
  logic reset_east_early;
  logic reset_east;
  logic reset_core;
  logic reset_node_early;
  logic reset_node;
  logic reset_keys_early;
  logic node_reset;

  reset_reg u_reset_west (
    .clk         (clk),
    .reset_n     (rst_n),
    .reset_early (reset_west_early),
    .reset       (reset_west)
  );

  reset_reg u_reset_south (
    .clk         (clk),
    .reset_n     (rst_n),
    .reset_early (),
    .reset       (reset_south)
  );

  reset_reg u_reset_east (
    .clk         (clk),
    .reset_n     (rst_n),
    .reset_early (reset_east_early),
    .reset       (reset_east)
  );

  reset_reg u_reset_core (
    .clk         (clk),
    .reset_n     (rst_n),
    .reset_early (),
    .reset       (reset_core)
  );

  reset_reg u_reset_node (
    .clk         (clk),
    .reset_n     (rst_n),
    .reset_early (reset_node_early),
    .reset       (reset_node)
  );

  reset_reg u_reset_keys (
    .clk         (clk),
    .reset_n     (rst_n),
    .reset_early (reset_keys_early),
    .reset       ()
  );

  // Memory controller reset, for the outstanding-read flag only
  reset_reg u_node_reset (
    .clk         (clk),
    .reset_n     (node_rst_n),
    .reset_early (),
    .reset       (node_reset)
  );

  // --------------------------------------------------------------------------
  // Boundary nets
  // --------------------------------------------------------------------------

  logic         group_valid;
  logic [4:0]   group_id;
  logic [17:0]  group_leaf;
  logic [7:0]   group_mask;
  logic         group_take;
  logic         version_valid;
  logic [4:0]   version_group;
  logic [447:0] version_counters;
  logic         buffer_empty;
  logic         accept_enable;
  logic [12:0]  prot_base;
  logic         region_error_set;

  logic [63:0]  key;
  logic         key_load;
  logic         keys_ready;
  logic [14:0]  tree_base;
  logic         core_enable;
  logic         walk_started;
  logic         integrity_fail;
  logic [33:0]  integrity_address;
  logic         stopped;
  logic         core_idle;
  logic [447:0] root_counters;

  // --------------------------------------------------------------------------
  // Drain buffer, CAM, ingress and egress
  // --------------------------------------------------------------------------

  // Front internal nets
  logic              input_valid;
  logic              input_in_region;
  logic [511:0]      input_data;
  logic [39:0]       input_addr;
  logic [17:0]       input_leaf;
  logic [2:0]        input_slot;
  logic [4:0]        input_group;
  logic              allocate;
  logic              read_blocked;
  logic              write_hold;
  logic [4:0]        tail_entry;
  logic [5:0]        entry_count;
  logic [31:0][17:0] entry_leaf;
  logic              head_valid;
  logic              head_versioned;
  logic [4:0]        head_entry;
  logic              read_request;
  logic [511:0]      read_data;
  logic [4:0]        fetch_entry;
  logic [39:0]       fetch_addr;
  logic [55:0]       fetch_version;
  logic              egress_busy;

  drain_ingress u_drain_ingress (
    .clk              (clk),
    .reset_early      (reset_west_early),
    .reset            (reset_west),
    .scan_en          (scan_en),
    .drain_valid      (drain_valid),
    .drain_data       (drain_data),
    .drain_addr       (drain_addr),
    .drain_ready      (drain_ready),
    .accept_enable    (accept_enable),
    .prot_base        (prot_base),
    .entry_count      (entry_count),
    .read_blocked     (read_blocked),
    .write_hold       (write_hold),
    .region_error_set (region_error_set),
    .input_valid      (input_valid),
    .input_in_region  (input_in_region),
    .input_data       (input_data),
    .input_addr       (input_addr),
    .input_leaf       (input_leaf),
    .input_slot       (input_slot)
  );

  leaf_cam u_leaf_cam (
    .clk           (clk),
    .reset         (reset_south),
    .request_valid (allocate & input_in_region),
    .request_leaf  (input_leaf),
    .request_slot  (input_slot),
    .request_entry (tail_entry),
    .request_group (input_group),
    .entry_leaf    (entry_leaf),
    .group_valid   (group_valid),
    .group_id      (group_id),
    .group_leaf    (group_leaf),
    .group_mask    (group_mask),
    .group_take    (group_take)
  );

  drain_buffer u_drain_buffer (
    .clk              (clk),
    .reset            (reset_south),
    .scan_en          (scan_en),
    .input_valid      (input_valid),
    .input_in_region  (input_in_region),
    .input_data       (input_data),
    .input_addr       (input_addr),
    .input_group      (input_group),
    .write_hold       (write_hold),
    .allocate         (allocate),
    .tail_entry       (tail_entry),
    .entry_count      (entry_count),
    .entry_leaf       (entry_leaf),
    .group_valid      (group_valid),
    .group_take       (group_take),
    .group_id         (group_id),
    .version_valid    (version_valid),
    .version_counters (version_counters),
    .head_valid       (head_valid),
    .head_versioned   (head_versioned),
    .head_entry       (head_entry),
    .read_request     (read_request),
    .read_data        (read_data),
    .fetch_entry      (fetch_entry),
    .fetch_addr       (fetch_addr),
    .fetch_version    (fetch_version),
    .egress_busy      (egress_busy),
    .buffer_empty     (buffer_empty)
  );

  line_egress u_line_egress (
    .clk            (clk),
    .reset_early    (reset_east_early),
    .reset          (reset_east),
    .scan_en        (scan_en),
    .stopped        (stopped),
    .head_valid     (head_valid),
    .head_versioned (head_versioned),
    .head_entry     (head_entry),
    .write_busy     (input_valid),
    .read_request   (read_request),
    .read_blocked   (read_blocked),
    .write_hold     (write_hold),
    .read_data      (read_data),
    .fetch_entry    (fetch_entry),
    .fetch_addr     (fetch_addr),
    .fetch_version  (fetch_version),
    .egress_busy    (egress_busy),
    .version_valid  (version_valid),
    .version_group  (version_group),
    .line_valid     (line_valid),
    .line_data      (line_data),
    .line_addr      (line_addr),
    .line_version   (line_version),
    .line_ready     (line_ready)
  );

  localparam int ENTRIES = 2 * NUM_MULTIPLIERS + 1;

  // --------------------------------------------------------------------------
  // Counter cache, walks, hash lanes and node port
  // --------------------------------------------------------------------------

  logic                             read_valid;
  logic [5:0]                       read_set;
  logic [27:0]                      read_tag;
  logic                             read_walk;
  logic                             read_leaf;
  logic                             read_force;
  logic                             read_force_way;
  logic                             read_clean;
  logic                             read_grant;
  logic [7:0]                       s3_increment;

  logic                             install_valid;
  logic [5:0]                       install_set;
  logic                             install_way;
  logic [27:0]                      install_tag;
  logic                             install_zero;
  logic                             install_grant;

  logic                             mac_write_valid;
  logic [5:0]                       mac_write_set;
  logic                             mac_write_way;
  logic [255:0]                     mac_write_data;
  logic                             mac_write_grant;

  logic                             s5_valid;
  logic                             s5_hit;
  logic                             s5_way;
  logic [5:0]                       s5_set;
  logic [27:0]                      s5_tag;
  logic                             s5_line_valid;
  logic                             s5_line_dirty;
  logic [511:0]                     s5_node;

  logic                             dirty_found;
  logic [5:0]                       dirty_set;
  logic                             dirty_way;
  logic                             dirty_any;

  logic                             root_increment;
  logic [2:0]                       root_index;

  logic                             snapshot_load;
  logic                             snapshot_lane;
  logic [33:0]                      snapshot_address;
  logic                             check_start;
  logic [33:0]                      check_address;
  logic                             check_done;
  logic                             check_pass;
  logic [NUM_MULTIPLIERS-1:0]       pad_load_lane;
  logic                             pad_load_parked;
  logic                             park_request;
  logic                             park_lane;
  logic [18:0]                      park_offset;
  logic                             park_done;
  logic                             parked_valid;
  logic [NUM_MULTIPLIERS-1:0]       lane_ready;
  logic                             lanes_idle;
  logic [ENTRIES-1:0]               pending_valid;
  logic [ENTRIES-1:0][18:0]         pending_offset;

  logic                             node_read;
  logic                             node_write;
  logic [33:0]                      node_address;
  logic                             node_request_ready;
  logic                             node_read_ready;
  logic                             fill_valid;
  logic [511:0]                     fill_data;
  logic                             node_port_idle;


  counter_cache u_counter_cache (
    .clk              (clk),
    .reset            (reset_core),
    .scan_en          (scan_en),
    .read_valid       (read_valid),
    .read_set         (read_set),
    .read_tag         (read_tag),
    .read_walk        (read_walk),
    .read_leaf        (read_leaf),
    .read_force       (read_force),
    .read_force_way   (read_force_way),
    .read_clean       (read_clean),
    .read_grant       (read_grant),
    .s3_increment     (s3_increment),
    .install_valid    (install_valid),
    .install_set      (install_set),
    .install_way      (install_way),
    .install_tag      (install_tag),
    .install_zero     (install_zero),
    .install_data     (fill_data),
    .install_grant    (install_grant),
    .mac_write_valid  (mac_write_valid),
    .mac_write_set    (mac_write_set),
    .mac_write_way    (mac_write_way),
    .mac_write_data   (mac_write_data),
    .mac_write_grant  (mac_write_grant),
    .s5_valid         (s5_valid),
    .s5_hit           (s5_hit),
    .s5_way           (s5_way),
    .s5_set           (s5_set),
    .s5_tag           (s5_tag),
    .s5_line_valid    (s5_line_valid),
    .s5_line_dirty    (s5_line_dirty),
    .s5_node          (s5_node),
    .version_valid    (version_valid),
    .version_counters (version_counters),
    .dirty_found      (dirty_found),
    .dirty_set        (dirty_set),
    .dirty_way        (dirty_way),
    .dirty_any        (dirty_any)
  );

  update_unit #(
    .NUM_MULTIPLIERS (NUM_MULTIPLIERS)
  ) u_update_unit (
    .clk                (clk),
    .reset              (reset_core),
    .reset_keys_early   (reset_keys_early),
    .group_valid        (group_valid),
    .group_id           (group_id),
    .group_leaf         (group_leaf),
    .group_mask         (group_mask),
    .group_take         (group_take),
    .version_group      (version_group),
    .buffer_empty       (buffer_empty),
    .tree_base          (tree_base),
    .core_enable        (core_enable),
    .stopped            (stopped),
    .walk_started       (walk_started),
    .integrity_fail     (integrity_fail),
    .integrity_address  (integrity_address),
    .core_idle          (core_idle),
    .read_valid         (read_valid),
    .read_set           (read_set),
    .read_tag           (read_tag),
    .read_walk          (read_walk),
    .read_leaf          (read_leaf),
    .read_force         (read_force),
    .read_force_way     (read_force_way),
    .read_clean         (read_clean),
    .read_grant         (read_grant),
    .s3_increment       (s3_increment),
    .install_valid      (install_valid),
    .install_set        (install_set),
    .install_way        (install_way),
    .install_tag        (install_tag),
    .install_zero       (install_zero),
    .install_grant      (install_grant),
    .s5_valid           (s5_valid),
    .s5_hit             (s5_hit),
    .s5_way             (s5_way),
    .s5_tag             (s5_tag),
    .s5_line_valid      (s5_line_valid),
    .s5_line_dirty      (s5_line_dirty),
    .s5_node            (s5_node),
    .dirty_found        (dirty_found),
    .dirty_set          (dirty_set),
    .dirty_way          (dirty_way),
    .dirty_any          (dirty_any),
    .root_increment     (root_increment),
    .root_index         (root_index),
    .root_values        (root_counters),
    .snapshot_load      (snapshot_load),
    .snapshot_lane      (snapshot_lane),
    .snapshot_address   (snapshot_address),
    .check_start        (check_start),
    .check_address      (check_address),
    .check_done         (check_done),
    .check_pass         (check_pass),
    .pad_load_lane      (pad_load_lane),
    .pad_load_parked    (pad_load_parked),
    .park_request       (park_request),
    .park_lane          (park_lane),
    .park_offset       (park_offset),
    .park_done          (park_done),
    .parked_valid       (parked_valid),
    .lane_ready         (lane_ready),
    .lanes_idle         (lanes_idle),
    .pending_valid      (pending_valid),
    .pending_offset     (pending_offset),
    .node_read          (node_read),
    .node_write         (node_write),
    .node_address       (node_address),
    .node_request_ready (node_request_ready),
    .node_read_ready    (node_read_ready),
    .fill_valid         (fill_valid),
    .fill_data          (fill_data),
    .node_port_idle     (node_port_idle),
    .ks_req_valid       (ks_req_valid),
    .ks_req_addr        (ks_req_addr),
    .ks_req_counter     (ks_req_counter)
  );

  mac_engine #(
    .NUM_MULTIPLIERS (NUM_MULTIPLIERS)
  ) u_mac_engine (
    .clk              (clk),
    .reset            (reset_core),
    .scan_en          (scan_en),
    .key              (key),
    .key_load         (key_load),
    .keys_ready       (keys_ready),
    .snapshot_load    (snapshot_load),
    .snapshot_lane    (snapshot_lane),
    .snapshot_node    (s5_node),
    .snapshot_address (snapshot_address),
    .snapshot_set     (s5_set),
    .snapshot_way     (s5_way),
    .check_start      (check_start),
    .check_node       (fill_data),
    .check_address    (check_address),
    .check_done       (check_done),
    .check_pass       (check_pass),
    .ks_pad           (ks_pad),
    .pad_load_lane    (pad_load_lane),
    .pad_load_parked  (pad_load_parked),
    .park_request     (park_request),
    .park_lane        (park_lane),
    .park_offset     (park_offset),
    .park_done        (park_done),
    .parked_valid     (parked_valid),
    .lane_ready       (lane_ready),
    .lanes_idle       (lanes_idle),
    .pending_valid    (pending_valid),
    .pending_offset   (pending_offset),
    .mac_write_valid  (mac_write_valid),
    .mac_write_set    (mac_write_set),
    .mac_write_way    (mac_write_way),
    .mac_write_data   (mac_write_data),
    .mac_write_grant  (mac_write_grant)
  );

  root_counters u_root_counters (
    .clk       (clk),
    .reset     (reset_core),
    .increment (root_increment),
    .index     (root_index),
    .counters  (root_counters)
  );

  node_port u_node_port (
    .clk             (clk),
    .reset           (reset_node),
    .reset_early     (reset_node_early),
    .node_reset      (node_reset),
    .scan_en         (scan_en),
    .stopped         (stopped),
    .request_read    (node_read),
    .request_write   (node_write),
    .request_address (node_address),
    .request_data    (s5_node),
    .request_ready   (node_request_ready),
    .read_ready      (node_read_ready),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data),
    .port_idle       (node_port_idle),
    .node_req_valid  (node_req_valid),
    .node_req_write  (node_req_write),
    .node_req_addr   (node_req_addr),
    .node_req_data   (node_req_data),
    .node_req_ready  (node_req_ready),
    .node_rsp_valid  (node_rsp_valid),
    .node_rsp_data   (node_rsp_data),
    .node_rsp_ready  (node_rsp_ready)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic        started;
  logic        key_valid;
  logic        integrity_error;
  logic [31:0] core_read_data;
  logic [4:0]  core_read_select;
  logic        ctrl_enable;
  logic        key_staged;
  logic [63:0] staging_key;
  logic [12:0] staging_prot_base;
  logic [14:0] staging_tree_base;
  logic        region_error_clear;

  axi_regs u_axi_regs (
    .axi_clk            (axi_clk),
    .axi_rst_n          (axi_rst_n),
    .core_reset         (reset_core),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awprot       (s_axi_awprot),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arprot       (s_axi_arprot),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .irq                (irq),
    .started            (started),
    .key_valid          (key_valid),
    .integrity_error    (integrity_error),
    .core_read_data     (core_read_data),
    .core_read_select   (core_read_select),
    .ctrl_enable        (ctrl_enable),
    .key_staged         (key_staged),
    .staging_key        (staging_key),
    .staging_prot_base  (staging_prot_base),
    .staging_tree_base  (staging_tree_base),
    .region_error_clear (region_error_clear)
  );

  core_regs u_core_regs (
    .clk                (clk),
    .reset              (reset_core),
    .ctrl_enable        (ctrl_enable),
    .key_staged         (key_staged),
    .staging_key        (staging_key),
    .staging_prot_base  (staging_prot_base),
    .staging_tree_base  (staging_tree_base),
    .region_error_clear (region_error_clear),
    .core_read_select   (core_read_select),
    .core_read_data     (core_read_data),
    .started            (started),
    .key_valid          (key_valid),
    .integrity_error    (integrity_error),
    .key                (key),
    .key_load           (key_load),
    .keys_ready         (keys_ready),
    .tree_base          (tree_base),
    .core_enable        (core_enable),
    .walk_started       (walk_started),
    .integrity_fail     (integrity_fail),
    .integrity_address  (integrity_address),
    .stopped            (stopped),
    .core_idle          (core_idle),
    .root_counters      (root_counters),
    .accept_enable      (accept_enable),
    .prot_base          (prot_base),
    .buffer_empty       (buffer_empty),
    .input_valid        (input_valid),
    .input_in_region    (input_in_region),
    .region_error_set   (region_error_set)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The chains are stitched by placement; until then the outputs are tied low
  assign scan_out = '0;

endmodule
