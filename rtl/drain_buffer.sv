// ============================================================================
// drain_buffer.sv  Drain entry FIFO, line macros and version store
// ============================================================================

module drain_buffer (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // Allocation from the input register
  input  logic              input_valid,
  input  logic              input_in_region,
  input  logic [511:0]      input_data,
  input  logic [39:0]       input_addr,
  input  logic [4:0]        input_group,
  input  logic              write_hold,
  output logic              allocate,
  output logic [4:0]        tail_entry,
  output logic [5:0]        entry_count,
  output logic [31:0][17:0] entry_leaf,

  // Group take and leaf pass versions
  input  logic              group_valid,
  input  logic              group_take,
  input  logic [4:0]        group_id,
  input  logic              version_valid,
  input  logic [447:0]      version_counters,

  // Head and line read
  output logic              head_valid,
  output logic              head_versioned,
  output logic [4:0]        head_entry,
  input  logic              read_request,
  output logic [511:0]      read_data,
  input  logic [4:0]        fetch_entry,
  output logic [39:0]       fetch_addr,
  output logic [55:0]       fetch_version,

  // Idle status
  input  logic              egress_busy,
  output logic              buffer_empty
);

  // Entry state
  logic [31:0]       entry_valid;
  logic [31:0]       entry_in_region;
  logic [31:0]       entry_versioned;
  logic [31:0][4:0]  entry_group;
  logic [31:0][39:0] entry_address;
  logic [31:0][55:0] entry_version;
  logic [31:0][2:0]  entry_slot_number;
  logic [4:0]        head;
  logic [4:0]        tail;
  logic [31:0]       head_select;
  logic [31:0]       fetch_select;
  logic [31:0]       group_select;

  // Version write-back state
  logic [31:0]       taken_members;
  logic [2:0]        taken_slot;
  logic [31:0]       version_pending;
  logic [7:0]        even_select;
  logic [7:0]        odd_select;
  logic [7:0][55:0]  version_hold;
  logic              hold_clk;

  logic              take;
  logic [2:0]        first_slot;
  logic [7:0]        first_select;
  logic [31:0]       member;
  logic [55:0]       even_version;
  logic [55:0]       odd_version;
  logic [31:0]       version_write;
  logic [31:0]       version_odd;
  logic [7:0]        entry_slot;
  logic              fetch_written;
  logic              fetch_odd;
  logic [55:0]       stored_version;

  // Line macros
  logic              macro_enable;
  logic [5:0]        macro_address;

  // Entry selects
  assign head_select  = 32'd1 << head;
  assign fetch_select = 32'd1 << fetch_entry;
  assign group_select = 32'd1 << group_id;

  // ---------------------------------------------------------------------------
  // Version write-back
  // ---------------------------------------------------------------------------

  // Group members at the take
  // The member set is latched when the group closes and later writes use only
  // that set, because an entry id can be reused while versions are written.
  // Entries still waiting for a version of the previous group carry the same
  // id when the first entry was reused, so pending entries are left out.
  assign take = group_take & group_valid;

  always_comb begin
    first_slot = 3'd0;
    for (int entry = 0; entry < 32; entry++) begin
      member[entry] = entry_valid[entry]
                    & entry_in_region[entry]
                    & ~entry_versioned[entry]
                    & ~version_pending[entry]
                    & (entry_group[entry] == group_id);
      if (group_select[entry]) begin
        first_slot = first_slot | entry_slot_number[entry];
      end
    end
    first_select = 8'd1 << taken_slot;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      taken_members <= member;
      taken_slot    <= first_slot;
    end
  end

  // Write lanes
  // From the cycle after S5 the two lanes carry two slots a cycle, starting at
  // the slot of the first line and going up modulo 8. The first line is
  // therefore written first, and eight members take four cycles.
  always_comb begin
    even_version = '0;
    odd_version  = '0;
    for (int slot = 0; slot < 8; slot++) begin
      if (even_select[slot]) begin
        even_version = even_version | version_hold[slot];
      end
      if (odd_select[slot]) begin
        odd_version = odd_version | version_hold[slot];
      end
    end

    for (int entry = 0; entry < 32; entry++) begin
      entry_slot           = 8'd1 << entry_slot_number[entry];
      version_write[entry] = version_pending[entry] & |(entry_slot & (even_select | odd_select));
      version_odd[entry]   = |(entry_slot & odd_select);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      version_pending <= '0;
    end else if (version_valid) begin
      version_pending <= taken_members;
    end else begin
      version_pending <= version_pending & ~version_write;
    end
  end

  always_ff @(posedge clk) begin
    if (version_valid) begin
      even_select <= first_select;
      odd_select  <= {first_select[6:0], first_select[7]};
    end else begin
      even_select <= {even_select[5:0], even_select[7:6]};
      odd_select  <= {odd_select[5:0], odd_select[7:6]};
    end
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (version_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    version_hold <= version_counters;
  end

  // ---------------------------------------------------------------------------
  // Entry FIFO
  // ---------------------------------------------------------------------------

  // A line is allocated and written in the same cycle, which is one cycle
  // late when an output read has the macro port.
  assign allocate = input_valid & ~write_hold;

  // Allocation and pop
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid     <= '0;
      entry_versioned <= '0;
      head            <= '0;
      tail            <= '0;
      entry_count     <= '0;
    end else begin
      entry_versioned <= entry_versioned | version_write;

      if (allocate) begin
        entry_valid[tail]     <= 1'b1;
        entry_versioned[tail] <= ~input_in_region;
        tail                  <= tail + 5'd1;
      end

      if (read_request) begin
        entry_valid[head] <= 1'b0;
        head              <= head + 5'd1;
      end

      entry_count <= entry_count + {5'd0, allocate} - {5'd0, read_request};
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      entry_in_region[tail] <= input_in_region;
      entry_group[tail]     <= input_group;
    end
  end

  // Address and version registers
  for (genvar entry = 0; entry < 32; entry++) begin : g_entry
    logic        address_clk;
    logic        version_clk;
    logic [39:0] address;
    logic [55:0] version;

    clock_gate u_address_gate (
      .clk         (clk),
      .enable      (allocate & (tail == 5'(entry))),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    clock_gate u_version_gate (
      .clk         (clk),
      .enable      (version_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (version_clk)
    );

    always_ff @(posedge address_clk) begin
      address <= input_addr;
    end

    always_ff @(posedge version_clk) begin
      version <= version_odd[entry] ? odd_version : even_version;
    end

    assign entry_address[entry]     = address;
    assign entry_version[entry]     = version;
    assign entry_leaf[entry]        = address[26:9];
    assign entry_slot_number[entry] = address[8:6];
  end

  // Head state
  // A head whose version is written in this cycle may already be read, since
  // its entry holds the version by the time the egress fetches it.
  assign tail_entry     = tail;
  assign head_entry     = head;
  assign head_valid     = |(entry_valid & head_select);
  assign head_versioned = |((entry_versioned | version_write) & head_select);

  // Fetched entry
  // A line read in its own S5 cycle is fetched while its version is still on
  // the write lanes, so the lane is forwarded. Lines outside the region never
  // receive a version and read as zero.
  always_comb begin
    fetch_addr     = '0;
    stored_version = '0;
    for (int entry = 0; entry < 32; entry++) begin
      if (fetch_select[entry]) begin
        fetch_addr     = fetch_addr | entry_address[entry];
        stored_version = stored_version | entry_version[entry];
      end
    end

    fetch_written = |(version_write & fetch_select);
    fetch_odd     = |(version_odd & fetch_select);

    if (fetch_written) begin
      fetch_version = fetch_odd ? odd_version : even_version;
    end else if (|(entry_in_region & fetch_select)) begin
      fetch_version = stored_version;
    end else begin
      fetch_version = '0;
    end
  end

  assign buffer_empty = (entry_count == 6'd0) & ~input_valid & ~egress_busy;

  // ---------------------------------------------------------------------------
  // Line macros
  // ---------------------------------------------------------------------------

  // The egress issues a read only in a cycle without an allocation
  assign macro_enable  = allocate | read_request;
  assign macro_address = allocate ? {1'b0, tail} : {1'b0, head};

  sram_64x256 u_line_low (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (macro_enable),
    .write      (allocate),
    .address    (macro_address),
    .write_data (input_data[255:0]),
    .read_data  (read_data[255:0])
  );

  sram_64x256 u_line_high (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (macro_enable),
    .write      (allocate),
    .address    (macro_address),
    .write_data (input_data[511:256]),
    .read_data  (read_data[511:256])
  );

endmodule
