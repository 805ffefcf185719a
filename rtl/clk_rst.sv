// ----------------------------------------------------------------------------
// clk_rst.sv - AXI clock divider, reset synchronizers, crossing clears
// ----------------------------------------------------------------------------

module clk_rst (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic pix_clk,
  input  logic pix_rst_n,
  input  logic scan_en,
  input  logic scan_mode,

  output logic axi_clk,
  output logic axi_aclk,
  output logic axi_tick,

  output logic core_rst_sync_n,
  output logic axi_rst_sync_n,
  output logic pix_rst_sync_n,

  output logic pix_rst_core_n,
  output logic pix_rst_axi_n,
  output logic core_rst_pix_n
);

  // --------------------------------------------------------------------------
  // AXI clock
  // --------------------------------------------------------------------------
  // The divider has no asynchronous reset, because clearing it in the middle
  // of a high phase would send a runt pulse out on axi_aclk. A synchronized
  // copy of core_rst_n holds the enable low instead, which can only lengthen
  // a period.
  logic core_rst_seen_n;
  logic axi_div_en;

  sync_2ff #(
    .HAS_RESET (1'b0)
  ) u_div_clear (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_rst_seen_n)
  );

  always_ff @(posedge core_clk) begin
    axi_div_en <= core_rst_seen_n & ~axi_div_en;
  end

  clock_gate u_axi_gate (
    .clk         (core_clk),
    .enable      (axi_div_en),
    .test_enable (scan_en),
    .gclk        (axi_clk)
  );

  assign axi_aclk = axi_clk;

  // High in the core cycle whose closing edge is also an axi_clk edge
  assign axi_tick = axi_div_en;

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------
  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  reset_sync u_axi_reset (
    .clk        (axi_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (axi_rst_sync_n)
  );

  reset_sync u_pix_reset (
    .clk        (pix_clk),
    .rst_n      (pix_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (pix_rst_sync_n)
  );

  // --------------------------------------------------------------------------
  // Crossing clears
  // --------------------------------------------------------------------------
  // Each domain sees the other domain's reset through two flops, both edges
  // synchronized, and uses it as a synchronous clear of its crossing logic.
  sync_2ff #(
    .HAS_RESET (1'b0)
  ) u_pix_rst_core (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (pix_rst_n),
    .q     (pix_rst_core_n)
  );

  sync_2ff #(
    .HAS_RESET   (1'b1),
    .RESET_VALUE (1'b1)
  ) u_pix_rst_axi (
    .clk   (axi_clk),
    .rst_n (axi_rst_sync_n),
    .d     (pix_rst_n),
    .q     (pix_rst_axi_n)
  );

  sync_2ff #(
    .HAS_RESET (1'b0)
  ) u_core_rst_pix (
    .clk   (pix_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_rst_pix_n)
  );

endmodule
