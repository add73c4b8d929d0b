// ============================================================================
// axi_regs.sv  AXI4-Lite register slave and staging registers
// ============================================================================

module axi_regs (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_reset,

  // AXI4-Lite slave
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  s_axi_awprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  s_axi_arprot,
  // verilator lint_on UNUSEDSIGNAL
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  // Core state read through
  input  logic        started,
  input  logic        key_valid,
  input  logic        integrity_error,
  input  logic [31:0] core_read_data,
  output logic [4:0]  core_read_select,

  // Programming registers
  output logic        ctrl_enable,
  output logic        key_staged,
  output logic [63:0] staging_key,
  output logic [12:0] staging_prot_base,
  output logic [14:0] staging_tree_base,
  output logic        region_error_clear
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [1:0] RESP_OKAY      = 2'b00;
  localparam logic [1:0] RESP_SLVERR    = 2'b10;
  localparam logic [1:0] RESP_DECERR    = 2'b11;

  localparam logic [2:0] REG_CTRL       = 3'd0;
  localparam logic [2:0] REG_STATUS     = 3'd1;
  localparam logic [2:0] REG_ERROR_LOW  = 3'd2;
  localparam logic [2:0] REG_ERROR_HIGH = 3'd3;
  localparam logic [2:0] REG_KEY_LOW    = 3'd4;
  localparam logic [2:0] REG_KEY_HIGH   = 3'd5;
  localparam logic [2:0] REG_PROT_BASE  = 3'd6;
  localparam logic [2:0] REG_TREE_BASE  = 3'd7;

  localparam int         STATUS_REGION_ERROR = 4;
  localparam int         STATUS_KEY_STAGED   = 5;

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  logic axi_reset_early;
  logic axi_reset;

  reset_reg u_reset (
    .clk         (axi_clk),
    .reset_n     (axi_rst_n),
    .reset_early (axi_reset_early),
    .reset       (axi_reset)
  );

  // --------------------------------------------------------------------------
  // Handshakes
  // --------------------------------------------------------------------------

  logic aw_fire;
  logic w_fire;
  logic ar_fire;

  assign aw_fire = s_axi_awvalid & s_axi_awready;
  assign w_fire  = s_axi_wvalid & s_axi_wready;
  assign ar_fire = s_axi_arvalid & s_axi_arready;

  // --------------------------------------------------------------------------
  // Write address and data holding
  // --------------------------------------------------------------------------

  logic        write_address_held;
  logic [11:0] write_address;
  logic        write_denied;
  logic        write_data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_execute;

  assign write_execute = write_address_held & write_data_held;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_address_held <= 1'b0;
      write_data_held    <= 1'b0;
    end else begin
      write_address_held <= (write_address_held | aw_fire) & ~write_execute;
      write_data_held    <= (write_data_held | w_fire) & ~write_execute;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_fire) begin
      write_address <= s_axi_awaddr;
      write_denied  <= ~s_axi_awprot[0] | s_axi_awprot[1];
    end
    if (w_fire) begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // --------------------------------------------------------------------------
  // Write decode and response
  // --------------------------------------------------------------------------

  logic        write_decoded;
  logic        write_block;
  logic        write_root;
  logic [2:0]  write_index;
  logic        write_staging;
  logic        write_read_only;
  logic        write_core_held;
  logic        enable_request;
  logic        enable_allowed;
  logic [1:0]  write_response;
  logic        write_commit;
  logic [31:0] write_mask;

  assign write_block   = write_address[11:5] == 7'd0;
  assign write_root    = write_address[11:6] == 6'd1;
  assign write_decoded = (write_address[1:0] == 2'b00) & (write_block | write_root);
  assign write_index   = write_address[4:2];

  assign write_staging = write_block & (write_index >= REG_KEY_LOW);

  assign write_read_only = write_root
                         | (write_block & (write_index == REG_ERROR_LOW))
                         | (write_block & (write_index == REG_ERROR_HIGH));

  assign write_core_held = (write_block & (write_index == REG_CTRL))
                         | (write_block & (write_index == REG_KEY_LOW))
                         | (write_block & (write_index == REG_KEY_HIGH));

  assign enable_request = write_block & (write_index == REG_CTRL) & write_strobe[0] & write_data[0];
  assign enable_allowed = key_staged | key_valid;

  // Protection first, then decode, then the rules of each register
  always_comb begin
    write_response = RESP_OKAY;
    if (write_denied) begin
      write_response = RESP_SLVERR;
    end else if (!write_decoded) begin
      write_response = RESP_DECERR;
    end else if (write_read_only) begin
      write_response = RESP_SLVERR;
    end else if (write_staging && (started || ctrl_enable)) begin
      write_response = RESP_SLVERR;
    end else if (write_core_held && core_reset) begin
      write_response = RESP_SLVERR;
    end else if (enable_request && !enable_allowed) begin
      write_response = RESP_SLVERR;
    end
  end

  assign write_commit = write_execute & (write_response == RESP_OKAY);

  assign write_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // --------------------------------------------------------------------------
  // Programming registers
  // --------------------------------------------------------------------------

  logic write_ctrl;
  logic write_status;
  logic write_key_low;
  logic write_key_high;
  logic write_prot_base;
  logic write_tree_base;

  assign write_ctrl      = write_commit & write_block & (write_index == REG_CTRL);
  assign write_status    = write_commit & write_block & (write_index == REG_STATUS);
  assign write_key_low   = write_commit & write_block & (write_index == REG_KEY_LOW);
  assign write_key_high  = write_commit & write_block & (write_index == REG_KEY_HIGH);
  assign write_prot_base = write_commit & write_block & (write_index == REG_PROT_BASE);
  assign write_tree_base = write_commit & write_block & (write_index == REG_TREE_BASE);

  // The core reset arrives as the core's registered level. It lasts at least
  // four axi_clk cycles, so it is always seen. CTRL and key writes are
  // refused while it is seen, so nothing can set these two during it.
  always_ff @(posedge axi_clk) begin
    if (axi_reset || core_reset) begin
      ctrl_enable <= 1'b0;
    end else if (write_ctrl && write_strobe[0]) begin
      ctrl_enable <= write_data[0];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset || core_reset) begin
      key_staged <= 1'b0;
    end else if (write_key_high && (write_strobe != 4'd0)) begin
      key_staged <= 1'b1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      staging_key       <= 64'd0;
      staging_prot_base <= 13'd0;
      staging_tree_base <= 15'd0;
    end else begin
      if (write_key_low) begin
        staging_key[31:0] <= (staging_key[31:0] & ~write_mask) | (write_data & write_mask);
      end
      if (write_key_high) begin
        staging_key[63:32] <= (staging_key[63:32] & ~write_mask) | (write_data & write_mask);
      end
      if (write_prot_base) begin
        staging_prot_base <= (staging_prot_base & ~write_mask[12:0]) | (write_data[12:0] & write_mask[12:0]);
      end
      if (write_tree_base) begin
        staging_tree_base <= (staging_tree_base & ~write_mask[14:0]) | (write_data[14:0] & write_mask[14:0]);
      end
    end
  end

  // The clear request lasts one axi_clk cycle, which the core sees for two
  // clk cycles. The core acts on its rising edge only, so that a region
  // error raised in the second clk cycle is kept.
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      region_error_clear <= 1'b0;
    end else begin
      region_error_clear <= write_status & write_strobe[0] & write_data[STATUS_REGION_ERROR];
    end
  end

  // --------------------------------------------------------------------------
  // Read address
  // --------------------------------------------------------------------------

  logic        read_pending;
  logic [11:0] read_address;
  logic        read_denied;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      read_pending <= 1'b0;
      read_address <= 12'd0;
      read_denied  <= 1'b0;
    end else begin
      read_pending <= ar_fire;
      if (ar_fire) begin
        read_address <= s_axi_araddr;
        read_denied  <= ~s_axi_arprot[0] | s_axi_arprot[1];
      end
    end
  end

  // Core state is selected and registered on the clk side, so only 32 data
  // bits cross back. The select changes at the AR handshake, the core
  // registers its word at the next clk edge, and the data is taken one
  // axi_clk cycle after the handshake.
  assign core_read_select = read_address[6:2];

  // --------------------------------------------------------------------------
  // Read data and response
  // --------------------------------------------------------------------------

  logic        read_block;
  logic        read_root;
  logic        read_decoded;
  logic [31:0] read_value;
  logic [1:0]  read_response;

  assign read_block   = read_address[11:5] == 7'd0;
  assign read_root    = read_address[11:6] == 6'd1;
  assign read_decoded = (read_address[1:0] == 2'b00) & (read_block | read_root);

  always_comb begin
    read_value = 32'd0;
    if (read_root) begin
      read_value = core_read_data;
    end else begin
      case (read_address[4:2])
        REG_CTRL: begin
          read_value[0] = ctrl_enable;
        end
        REG_STATUS: begin
          read_value                    = core_read_data;
          read_value[STATUS_KEY_STAGED] = key_staged;
        end
        REG_ERROR_LOW,
        REG_ERROR_HIGH: begin
          read_value = core_read_data;
        end
        REG_PROT_BASE: begin
          read_value[12:0] = staging_prot_base;
        end
        REG_TREE_BASE: begin
          read_value[14:0] = staging_tree_base;
        end
        default: begin
          read_value = 32'd0;
        end
      endcase
    end
  end

  always_comb begin
    read_response = RESP_OKAY;
    if (read_denied) begin
      read_response = RESP_SLVERR;
    end else if (!read_decoded) begin
      read_response = RESP_DECERR;
    end
  end

  // --------------------------------------------------------------------------
  // Response registers
  // --------------------------------------------------------------------------

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      s_axi_bresp <= RESP_OKAY;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= 32'd0;
    end else begin
      if (write_execute) begin
        s_axi_bresp <= write_response;
      end
      if (read_pending) begin
        s_axi_rresp <= read_response;
        s_axi_rdata <= (read_response == RESP_OKAY) ? read_value : 32'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Valid and ready outputs
  // --------------------------------------------------------------------------

  logic write_address_held_next;
  logic write_data_held_next;
  logic bvalid_next;
  logic rvalid_next;

  assign write_address_held_next = (write_address_held | aw_fire) & ~write_execute;
  assign write_data_held_next    = (write_data_held | w_fire) & ~write_execute;
  assign bvalid_next             = write_execute | (s_axi_bvalid & ~s_axi_bready);
  assign rvalid_next             = read_pending | (s_axi_rvalid & ~s_axi_rready);

  // The early reset stage feeds these flops, so that every port is low in
  // exactly the cycles in which the logic is in reset and ready in the
  // first cycle after it.
  always_ff @(posedge axi_clk) begin
    s_axi_awready <= ~axi_reset_early & (axi_reset | (~write_address_held_next & ~bvalid_next));
    s_axi_wready  <= ~axi_reset_early & (axi_reset | (~write_data_held_next & ~bvalid_next));
    s_axi_bvalid  <= ~axi_reset_early & ~axi_reset & bvalid_next;
    s_axi_arready <= ~axi_reset_early & (axi_reset | (~ar_fire & ~rvalid_next));
    s_axi_rvalid  <= ~axi_reset_early & ~axi_reset & rvalid_next;
  end

  // --------------------------------------------------------------------------
  // Interrupt
  // --------------------------------------------------------------------------

  // The core error bit is sticky until a core reset, so a plain level crosses
  always_ff @(posedge axi_clk) begin
    irq <= ~axi_reset_early & ~axi_reset & integrity_error;
  end

endmodule
