// ----------------------------------------------------------------------------
// scan_shift_tb.sv - known pattern through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS      = 16;
  localparam int  MAX_LENGTH  = 4096;
  localparam int  EXTRA_BITS  = 64;
  localparam real PERIOD_NS   = 40.0;

  logic        core_clk = 1'b0;
  logic        pix_clk  = 1'b0;
  logic [15:0] scan_in  = '0;
  logic [15:0] scan_out;

  // --------------------------------------------------------------------------
  // Design in shift mode, resets released
  // --------------------------------------------------------------------------
  fgs_tracker dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .axi_aclk      (),
    .pix_clk       (pix_clk),
    .pix_rst_n     (1'b1),
    .pix_in_data   (128'd0),
    .pix_in_side   (8'd0),
    .pix_out_data  (),
    .pix_out_side  (),
    .s_axi_awaddr  (16'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (16'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b1),
    .res_data      (),
    .res_valid     (),
    .res_ready     (1'b1),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both trees shift at 25 MHz, in phase.
  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(PERIOD_NS / 2.0) pix_clk  = ~pix_clk;

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  // Bit k enters chain c before rising edge k and must leave it after edge
  // k + length - 1, so it is compared at the falling edge that follows.
  int    length   [CHAINS];
  bit    pattern  [CHAINS][MAX_LENGTH + EXTRA_BITS];
  int    compared [CHAINS];
  int    wrong    [CHAINS];
  string lengths_file;
  int    seed = 1;

  initial begin
    int longest;
    int failed;

    if (!$value$plusargs("lengths=%s", lengths_file))
      $fatal(1, "no +lengths file");
    void'($value$plusargs("seed=%d", seed));
    for (int c = 0; c < CHAINS; c++)
      length[c] = 0;
    $readmemh(lengths_file, length);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] <= 0 || length[c] > MAX_LENGTH)
        $fatal(1, "chain %0d has length %0d in %s", c, length[c], lengths_file);
      longest = length[c] > longest ? length[c] : longest;
    end

    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++)
      for (int k = 0; k < longest + EXTRA_BITS; k++)
        pattern[c][k] = 1'($urandom);

    for (int k = 0; k < longest + EXTRA_BITS; k++) begin
      @(negedge core_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= length[c]) begin
          compared[c]++;
          if (scan_out[c] !== pattern[c][k - length[c]])
            wrong[c]++;
        end
        scan_in[c] = pattern[c][k];
      end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d  %5d flops  %4d bits compared  %4d wrong", c, length[c], compared[c], wrong[c]);
      if (wrong[c] != 0 || compared[c] < EXTRA_BITS)
        failed++;
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS");
    else
      $error("SCAN SHIFT FAIL: %0d chains", failed);
    $finish;
  end

endmodule
