// ============================================================================
// scan_shift_tb.sv  Shift harness for the scan chains of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 10.0;

  // --------------------------------------------------------------------------
  // Ports of the block
  // --------------------------------------------------------------------------

  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic         node_rst_n;

  logic         drain_valid;
  logic [511:0] drain_data;
  logic [39:0]  drain_addr;
  wire          drain_ready;

  wire          line_valid;
  wire  [511:0] line_data;
  wire  [39:0]  line_addr;
  wire  [55:0]  line_version;
  logic         line_ready;

  wire          node_req_valid;
  wire          node_req_write;
  wire  [33:0]  node_req_addr;
  wire  [511:0] node_req_data;
  logic         node_req_ready;

  logic         node_rsp_valid;
  logic [511:0] node_rsp_data;
  wire          node_rsp_ready;

  wire          ks_req_valid;
  wire  [33:0]  ks_req_addr;
  wire  [55:0]  ks_req_counter;
  logic [63:0]  ks_pad;

  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          irq;

  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  todi_itdb dut (.*);

  // --------------------------------------------------------------------------
  // Clocks in phase
  // --------------------------------------------------------------------------

  // The tester bypasses the divider in shift, so axi_clk runs with clk
  initial begin
    clk     = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2);
      clk     = ~clk;
      axi_clk = ~axi_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Idle inputs
  // --------------------------------------------------------------------------

  initial begin
    rst_n          = 1'b0;
    axi_rst_n      = 1'b0;
    node_rst_n     = 1'b0;
    drain_valid    = 1'b0;
    drain_data     = '0;
    drain_addr     = '0;
    line_ready     = 1'b0;
    node_req_ready = 1'b0;
    node_rsp_valid = 1'b0;
    node_rsp_data  = '0;
    ks_pad         = '0;
    s_axi_awvalid  = 1'b0;
    s_axi_awaddr   = '0;
    s_axi_awprot   = '0;
    s_axi_wvalid   = 1'b0;
    s_axi_wdata    = '0;
    s_axi_wstrb    = '0;
    s_axi_bready   = 1'b0;
    s_axi_arvalid  = 1'b0;
    s_axi_araddr   = '0;
    s_axi_arprot   = '0;
    s_axi_rready   = 1'b0;
    scan_en        = 1'b1;
    scan_in        = '0;
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Each falling edge prints the chain outputs left by the last rising edge,
  // then presents the next pattern word. The checker lines up the streams.
  longint unsigned state;
  int              cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb: +cycles=N is missing");
    end
    if (!$value$plusargs("seed=%d", state)) begin
      state = 64'h2545_F491_4F6C_DD1D;
    end
    if (state == 0) begin
      state = 1;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      scan_in = state[15:0];
      $display("STREAM %0d %b %b", cycle, scan_in, scan_out);
    end

    $display("STREAM END");
    $finish;
  end

endmodule
