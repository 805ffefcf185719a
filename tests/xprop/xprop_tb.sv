// ----------------------------------------------------------------------------
// xprop_tb.sv - control outputs known after each reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module xprop_tb;

  localparam real CORE_PERIOD_NS = 9.523;
  localparam real PIX_PERIOD_NS  = 20.0;
  localparam real SAMPLE_NS      = 0.5;
  localparam real SETTLE_NS      = 2000.0;

  logic         core_clk = 1'b0;
  logic         pix_clk  = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         pix_rst_n  = 1'b0;
  logic         axi_aclk;

  logic [127:0] pix_out_data;
  logic [7:0]   pix_out_side;
  logic         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  logic [1:0]   s_axi_bresp, s_axi_rresp;
  logic [31:0]  s_axi_rdata;
  logic [63:0]  res_data;
  logic         res_valid;
  logic [15:0]  scan_out;

  // --------------------------------------------------------------------------
  // Design, every input at its idle value
  // --------------------------------------------------------------------------
  fgs_tracker dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .axi_aclk      (axi_aclk),
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .pix_in_data   (128'd0),
    .pix_in_side   (8'd0),
    .pix_out_data  (pix_out_data),
    .pix_out_side  (pix_out_side),
    .s_axi_awaddr  (16'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (16'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (1'b1),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // pix_clk starts 3.1 ns late, as nothing relates it to core_clk.
  initial forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  initial begin
    #3.1;
    forever #(PIX_PERIOD_NS / 2.0) pix_clk = ~pix_clk;
  end

  // --------------------------------------------------------------------------
  // Watch
  // --------------------------------------------------------------------------
  logic [6:0] core_outputs;
  assign core_outputs = {res_valid, s_axi_awready, s_axi_wready, s_axi_bvalid,
                         s_axi_arready, s_axi_rvalid, axi_aclk};

  bit watch_core = 1'b0;
  bit watch_pix  = 1'b0;
  int errors     = 0;
  int samples    = 0;

  function automatic void check_known(bit core, bit pix);
    samples++;
    if (core && $isunknown(core_outputs)) begin
      errors++;
      if (errors <= 10)
        $error("%0.2f ns: {res_valid, awready, wready, bvalid, arready, rvalid, axi_aclk} = %b",
               $realtime, core_outputs);
    end
    if (pix && $isunknown(pix_out_side[0])) begin
      errors++;
      if (errors <= 10)
        $error("%0.2f ns: pix_out_side[0] = %b", $realtime, pix_out_side[0]);
    end
  endfunction

  // Sampling every half nanosecond sees axi_aclk in its high phases too,
  // where an unknown enable of the clock gate would show.
  initial begin
    #0.13;
    forever begin
      if (watch_core || watch_pix)
        check_known(watch_core, watch_pix);
      #(SAMPLE_NS);
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // Both resets are asserted at power-up and held for +reset_ns. Every
  // output is watched from the last instant of that hold on. +order
  // (together, core_first, pix_first) picks which reset is released first,
  // the other one a settling time later.
  real   reset_ns = 320.0;
  string order    = "together";

  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("order=%s", order));
    $display("four-state reset run: order %s, resets held %0.1f ns", order, reset_ns);
    if (order != "together" && order != "core_first" && order != "pix_first")
      $fatal(1, "unknown order %s", order);

    #(reset_ns);
    check_known(1'b1, 1'b1);
    watch_core = 1'b1;
    watch_pix  = 1'b1;
    if (order != "pix_first")
      core_rst_n = 1'b1;
    if (order != "core_first")
      pix_rst_n = 1'b1;
    #(SETTLE_NS);
    core_rst_n = 1'b1;
    pix_rst_n  = 1'b1;
    #(SETTLE_NS);

    // Each reset again alone, with the other domain running
    core_rst_n = 1'b0;
    #(reset_ns);
    core_rst_n = 1'b1;
    #(SETTLE_NS);
    pix_rst_n = 1'b0;
    #(reset_ns);
    pix_rst_n = 1'b1;
    #(SETTLE_NS);

    $display("%0d samples, %0d unknown", samples, errors);
    if (samples == 0)
      $error("no output was sampled");
    else if (errors == 0)
      $display("XPROP PASS");
    else
      $error("XPROP FAIL");
    $finish;
  end

endmodule
