// ============================================================================
// todi_itdb.sv  Integrity-tree store drain buffer, top level
// ============================================================================

module todi_itdb #(
  parameter int NUM_MULTIPLIERS = 2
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

endmodule
