// ----------------------------------------------------------------------------
// fgs_tb_lanes5.sv - testbench top with five lanes
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module fgs_tb_lanes5;

  logic         core_clk, core_rst_n, axi_aclk, pix_clk, pix_rst_n;
  logic [127:0] pix_in_data, pix_out_data;
  logic [7:0]   pix_in_side, pix_out_side;
  logic [15:0]  s_axi_awaddr, s_axi_araddr;
  logic [2:0]   s_axi_awprot, s_axi_arprot;
  logic [31:0]  s_axi_wdata, s_axi_rdata;
  logic [3:0]   s_axi_wstrb;
  logic [1:0]   s_axi_bresp, s_axi_rresp;
  logic         s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready;
  logic         s_axi_bvalid, s_axi_bready, s_axi_arvalid, s_axi_arready;
  logic         s_axi_rvalid, s_axi_rready;
  logic [63:0]  res_data;
  logic         res_valid, res_ready;
  logic         scan_en, scan_mode;
  logic [15:0]  scan_in, scan_out;

  fgs_tracker #(.LANES(5)) dut (.*);

  fgs_bench bench (.*);

endmodule
