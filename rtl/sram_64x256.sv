// ============================================================================
// sram_64x256.sv  Wrapper for the 64x256 single-port macro
// ============================================================================

module sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // Shift mode parks the macro so that scan data never writes it
  logic macro_enable;

  assign macro_enable = enable & ~scan_en;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
