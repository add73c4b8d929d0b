// ============================================================================
// core_regs.sv  Core shadow registers, status and enables
// ============================================================================

module core_regs (
  input  logic         clk,
  input  logic         reset,

  // Programming registers from the AXI side
  input  logic         ctrl_enable,
  input  logic         key_staged,
  input  logic [63:0]  staging_key,
  input  logic [12:0]  staging_prot_base,
  input  logic [14:0]  staging_tree_base,
  input  logic         region_error_clear,
  input  logic [4:0]   core_read_select,
  output logic [31:0]  core_read_data,
  output logic         started,
  output logic         key_valid,
  output logic         integrity_error,

  // Core group
  output logic [63:0]  key,
  output logic         key_load,
  input  logic         keys_ready,
  output logic [14:0]  tree_base,
  output logic         core_enable,
  input  logic         walk_started,
  input  logic         integrity_fail,
  input  logic [33:0]  integrity_address,
  output logic         stopped,
  input  logic         core_idle,
  input  logic [447:0] root_counters,

  // Front group
  output logic         accept_enable,
  output logic [12:0]  prot_base,
  input  logic         buffer_empty,
  input  logic         input_valid,
  input  logic         input_in_region,
  input  logic         region_error_set
);

  // --------------------------------------------------------------------------
  // Enable and shadow load
  // --------------------------------------------------------------------------

  logic enable_rise;
  logic shadow_load;

  assign enable_rise = ctrl_enable & ~core_enable;

  // The staging registers are stable here, because the AXI side refuses
  // staging writes while ENABLE or STARTED is set. A rise without a staged key
  // keeps the shadows, so that an AXI reset before the first walk cannot load
  // a cleared key.
  assign shadow_load = enable_rise & key_staged & ~started & ~walk_started;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_enable <= 1'b0;
      key_load    <= 1'b0;
      key_valid   <= 1'b0;
      key         <= 64'd0;
      prot_base   <= 13'd0;
      tree_base   <= 15'd0;
    end else begin
      core_enable <= ctrl_enable;
      key_load    <= shadow_load;
      if (shadow_load) begin
        key_valid <= 1'b1;
        key       <= staging_key;
        prot_base <= staging_prot_base;
        tree_base <= staging_tree_base;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core status
  // --------------------------------------------------------------------------

  logic        region_error;
  logic        region_error_clear_seen;
  logic        region_error_clear_pulse;
  logic [33:0] error_address;

  // STARTED is set in the cycle after a line inside the region enters the
  // input register, ahead of its walk. The drain port can accept for three
  // clk cycles after ENABLE falls, and a staging write after a CTRL write in
  // axi_clk cycle t is judged in clk cycle 2t+9 at the earliest, so any line
  // that will start a walk has set STARTED by then.

  // The clear request is held for two clk cycles, so act on its first one
  assign region_error_clear_pulse = region_error_clear & ~region_error_clear_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      started                 <= 1'b0;
      integrity_error         <= 1'b0;
      error_address           <= 34'd0;
      region_error            <= 1'b0;
      region_error_clear_seen <= 1'b0;
    end else begin
      started                 <= started | walk_started | (input_valid & input_in_region);
      integrity_error         <= integrity_error | integrity_fail;
      region_error            <= region_error_set | (region_error & ~region_error_clear_pulse);
      region_error_clear_seen <= region_error_clear;
      if (integrity_fail && !integrity_error) begin
        error_address <= integrity_address;
      end
    end
  end

  assign stopped = integrity_error;

  // --------------------------------------------------------------------------
  // Front enable
  // --------------------------------------------------------------------------

  // keys_ready still reports the previous key while key_load is high, so the
  // load cycle is excluded explicitly.
  always_ff @(posedge clk) begin
    if (reset) begin
      accept_enable <= 1'b0;
    end else begin
      accept_enable <= core_enable & keys_ready & key_valid & ~key_load & ~integrity_error & ~integrity_fail;
    end
  end

  // --------------------------------------------------------------------------
  // Read data for the AXI side
  // --------------------------------------------------------------------------

  logic        status_idle;
  logic [31:0] status_word;
  logic [55:0] root_counter;
  logic [31:0] read_value;

  assign status_idle = ~reset & core_idle & buffer_empty;

  // KEY_STAGED (bit 5) belongs to the AXI side and is merged there
  assign status_word = {25'd0, keys_ready, 1'b0, region_error, integrity_error, key_valid, started, status_idle};

  assign root_counter = root_counters[core_read_select[3:1] * 56 +: 56];

  always_comb begin
    casez (core_read_select)
      5'b00001: begin
        read_value = status_word;
      end
      5'b00010: begin
        read_value = error_address[31:0];
      end
      5'b00011: begin
        read_value = {30'd0, error_address[33:32]};
      end
      5'b1???0: begin
        read_value = root_counter[31:0];
      end
      5'b1???1: begin
        read_value = {8'd0, root_counter[55:32]};
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

  // Taken by the AXI side one axi_clk cycle after the select changes
  always_ff @(posedge clk) begin
    core_read_data <= read_value;
  end

endmodule
