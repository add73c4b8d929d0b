// ============================================================================
// crossed_chains.v  Netlist whose chain 3 continues from chain 4
// ============================================================================

module todi_itdb (clk, axi_clk, rst_n, axi_rst_n, node_rst_n, drain_valid, drain_data, drain_addr,
  drain_ready, line_valid, line_data, line_addr, line_version, line_ready, node_req_valid,
  node_req_write, node_req_addr, node_req_data, node_req_ready, node_rsp_valid, node_rsp_data,
  node_rsp_ready, ks_req_valid, ks_req_addr, ks_req_counter, ks_pad, s_axi_awvalid, s_axi_awready,
  s_axi_awaddr, s_axi_awprot, s_axi_wvalid, s_axi_wready, s_axi_wdata, s_axi_wstrb, s_axi_bvalid,
  s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready, s_axi_araddr, s_axi_arprot, s_axi_rvalid,
  s_axi_rready, s_axi_rdata, s_axi_rresp, irq, scan_en, scan_in, scan_out);
 input clk;
 input axi_clk;
 input rst_n;
 input axi_rst_n;
 input node_rst_n;
 input drain_valid;
 input [511:0] drain_data;
 input [39:0] drain_addr;
 output drain_ready;
 output line_valid;
 output [511:0] line_data;
 output [39:0] line_addr;
 output [55:0] line_version;
 input line_ready;
 output node_req_valid;
 output node_req_write;
 output [33:0] node_req_addr;
 output [511:0] node_req_data;
 input node_req_ready;
 input node_rsp_valid;
 input [511:0] node_rsp_data;
 output node_rsp_ready;
 output ks_req_valid;
 output [33:0] ks_req_addr;
 output [55:0] ks_req_counter;
 input [63:0] ks_pad;
 input s_axi_awvalid;
 output s_axi_awready;
 input [11:0] s_axi_awaddr;
 input [2:0] s_axi_awprot;
 input s_axi_wvalid;
 output s_axi_wready;
 input [31:0] s_axi_wdata;
 input [3:0] s_axi_wstrb;
 output s_axi_bvalid;
 input s_axi_bready;
 output [1:0] s_axi_bresp;
 input s_axi_arvalid;
 output s_axi_arready;
 input [11:0] s_axi_araddr;
 input [2:0] s_axi_arprot;
 output s_axi_rvalid;
 input s_axi_rready;
 output [31:0] s_axi_rdata;
 output [1:0] s_axi_rresp;
 output irq;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire chain3_first;
 wire chain4_first;

 SDFHx1_ASAP7_75t_L chain0_reg (.CLK(clk), .D(drain_valid), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_L chain1_reg (.CLK(clk), .D(drain_valid), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_L chain2_reg (.CLK(clk), .D(drain_valid), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_L chain3_first_reg (.CLK(clk), .D(drain_valid), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_first));
 SDFHx1_ASAP7_75t_L chain3_last_reg (.CLK(clk), .D(drain_valid), .SE(scan_en), .SI(chain4_first), .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_L chain4_first_reg (.CLK(clk), .D(drain_valid), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_first));
 BUFx2_ASAP7_75t_L chain4_out_buffer (.A(chain4_first), .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_L chain5_reg (.CLK(clk), .D(drain_valid), .SE(scan_en), .SI(scan_in[5]), .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_L chain6_reg (.CLK(clk), .D(drain_valid), .SE(scan_en), .SI(scan_in[6]), .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_L chain7_reg (.CLK(clk), .D(drain_valid), .SE(scan_en), .SI(scan_in[7]), .QN(scan_out[7]));
 SDFHx1_ASAP7_75t_L chain8_reg (.CLK(clk), .D(drain_valid), .SE(scan_en), .SI(scan_in[8]), .QN(scan_out[8]));
 SDFHx1_ASAP7_75t_L chain9_reg (.CLK(clk), .D(drain_valid), .SE(scan_en), .SI(scan_in[9]), .QN(scan_out[9]));
 SDFHx1_ASAP7_75t_L chain10_reg (.CLK(clk), .D(drain_valid), .SE(scan_en), .SI(scan_in[10]), .QN(scan_out[10]));
 SDFHx1_ASAP7_75t_L chain11_reg (.CLK(clk), .D(drain_valid), .SE(scan_en), .SI(scan_in[11]), .QN(scan_out[11]));
 SDFHx1_ASAP7_75t_L chain12_reg (.CLK(clk), .D(drain_valid), .SE(scan_en), .SI(scan_in[12]), .QN(scan_out[12]));
 SDFHx1_ASAP7_75t_L chain13_reg (.CLK(clk), .D(drain_valid), .SE(scan_en), .SI(scan_in[13]), .QN(scan_out[13]));
 SDFHx1_ASAP7_75t_L chain14_reg (.CLK(clk), .D(drain_valid), .SE(scan_en), .SI(scan_in[14]), .QN(scan_out[14]));
 SDFHx1_ASAP7_75t_L chain15_reg (.CLK(axi_clk), .D(drain_valid), .SE(scan_en), .SI(scan_in[15]), .QN(scan_out[15]));
endmodule
