// ============================================================================
// todi_itdb_xcheck.sv  Unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module todi_itdb_xcheck;

  localparam real CLK_PERIOD_NS   = 1.25;
  localparam int  RESET_CYCLES    = 8;
  localparam int  AXI_RESET_CYCLES = 4;
  localparam int  IDLE_CYCLES     = 200;
  localparam int  AXI_TIMEOUT     = 100;
  localparam real DRIVE_DELAY_NS  = 0.1;

  localparam logic [11:0] CTRL   = 12'h000;
  localparam logic [11:0] KEY_LO = 12'h010;
  localparam logic [11:0] KEY_HI = 12'h014;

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
  logic         drain_ready;

  logic         line_valid;
  logic [511:0] line_data;
  logic [39:0]  line_addr;
  logic [55:0]  line_version;
  logic         line_ready;

  logic         node_req_valid;
  logic         node_req_write;
  logic [33:0]  node_req_addr;
  logic [511:0] node_req_data;
  logic         node_req_ready;

  logic         node_rsp_valid;
  logic [511:0] node_rsp_data;
  logic         node_rsp_ready;

  logic         ks_req_valid;
  logic [33:0]  ks_req_addr;
  logic [55:0]  ks_req_counter;
  logic [63:0]  ks_pad;

  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;

  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  todi_itdb dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // axi_clk toggles on every rising edge of clk, so the rising edges coincide
  initial begin
    clk     = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS / 2);
      clk = ~clk;
      if (clk) begin
        axi_clk = ~axi_clk;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  localparam int WATCHED = 13;

  function automatic string watched_name(int index);
    case (index)
      0:       return "drain_ready";
      1:       return "line_valid";
      2:       return "node_req_valid";
      3:       return "node_req_write";
      4:       return "node_rsp_ready";
      5:       return "ks_req_valid";
      6:       return "s_axi_awready";
      7:       return "s_axi_wready";
      8:       return "s_axi_bvalid";
      9:       return "s_axi_arready";
      10:      return "s_axi_rvalid";
      11:      return "irq";
      default: return "scan_out";
    endcase
  endfunction

  function automatic logic watched_unknown(int index);
    case (index)
      0:       return $isunknown(drain_ready);
      1:       return $isunknown(line_valid);
      2:       return $isunknown(node_req_valid);
      3:       return $isunknown(node_req_write);
      4:       return $isunknown(node_rsp_ready);
      5:       return $isunknown(ks_req_valid);
      6:       return $isunknown(s_axi_awready);
      7:       return $isunknown(s_axi_wready);
      8:       return $isunknown(s_axi_bvalid);
      9:       return $isunknown(s_axi_arready);
      10:      return $isunknown(s_axi_rvalid);
      11:      return $isunknown(irq);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  // Checked at every falling edge of clk once the reset pins are released
  bit    checking;
  int    cycle;
  int    unknown_cycles [WATCHED];
  int    first_unknown [WATCHED];
  string first_phase [WATCHED];
  string phase;
  bit    drain_ready_seen;

  initial begin
    for (int index = 0; index < WATCHED; index++) begin
      unknown_cycles[index] = 0;
      first_unknown[index]  = -1;
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      for (int index = 0; index < WATCHED; index++) begin
        if (watched_unknown(index)) begin
          if (unknown_cycles[index] == 0) begin
            first_unknown[index] = cycle;
            first_phase[index]   = phase;
          end
          unknown_cycles[index]++;
        end
      end
      if (drain_ready === 1'b1) begin
        drain_ready_seen = 1'b1;
      end
      cycle++;
    end
  end

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------

  int write_errors;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input string name);
    bit address_done;
    bit data_done;
    bit response_done;
    int waited;

    @(posedge axi_clk);
    #(DRIVE_DELAY_NS);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_awprot  = 3'b001;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    address_done  = 1'b0;
    data_done     = 1'b0;
    waited        = 0;

    while (!(address_done && data_done) && waited < AXI_TIMEOUT) begin
      @(posedge axi_clk);
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_done = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_done = 1'b1;
      end
      #(DRIVE_DELAY_NS);
      if (address_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
      end
      waited++;
    end

    s_axi_bready = 1'b1;
    response_done = 1'b0;
    while (!response_done && waited < AXI_TIMEOUT) begin
      @(posedge axi_clk);
      response_done = s_axi_bvalid === 1'b1;
      waited++;
    end
    #(DRIVE_DELAY_NS);
    s_axi_bready  = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;

    if (!response_done) begin
      $display("XCHECK FAIL: write of %s did not complete in %0d axi_clk cycles", name, AXI_TIMEOUT);
      write_errors++;
    end else if (s_axi_bresp !== 2'b00) begin
      $display("XCHECK FAIL: write of %s answered %b", name, s_axi_bresp);
      write_errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int failures;

  initial begin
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
    scan_en        = 1'b0;
    scan_in        = '0;
    write_errors   = 0;

    // Resets at their minimum lengths
    rst_n      = 1'b0;
    node_rst_n = 1'b0;
    axi_rst_n  = 1'b0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #(DRIVE_DELAY_NS);
        rst_n      = 1'b1;
        node_rst_n = 1'b1;
      end
      begin
        repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
        #(DRIVE_DELAY_NS);
        axi_rst_n = 1'b1;
      end
    join

    // Idle after reset
    phase    = "idle after reset";
    cycle    = 0;
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    // Key and ENABLE
    phase = "register writes";
    axi_write(KEY_LO, 32'h0123_4567, "KEY_LO");
    axi_write(KEY_HI, 32'h89AB_CDEF, "KEY_HI");
    axi_write(CTRL,   32'h0000_0001, "CTRL.ENABLE");

    phase = "idle after ENABLE";
    repeat (IDLE_CYCLES) @(negedge clk);
    checking = 1'b0;

    // Summary
    failures = write_errors;
    for (int index = 0; index < WATCHED; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("XCHECK FAIL: %s unknown in %0d cycles, first at cycle %0d (%s)",
                 watched_name(index), unknown_cycles[index], first_unknown[index], first_phase[index]);
        failures++;
      end
    end
    if (!drain_ready_seen) begin
      $display("XCHECK FAIL: drain_ready never rose after ENABLE, so the enabled state was not reached");
      failures++;
    end
    $display("xcheck: %0d cycles checked from the release of the reset pins", cycle);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
