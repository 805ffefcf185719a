// ----------------------------------------------------------------------------
// fgs_smoke_tb.sv - one frame with four stars through the top level
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module fgs_smoke_tb;

  parameter int LANES = 4;

  localparam realtime WATCHDOG = 2ms;

  `include "unit_bench.svh"

  localparam real CORE_HALF    = 4.7615;
  localparam real PIX_HALF     = 10.0;
  localparam int  FRAME_WIDTH  = 80;
  localparam int  FRAME_HEIGHT = 40;
  localparam int  LINE_GAP     = 2;
  localparam int  CYCLE_LIMIT  = 2300;

  logic core_clk = 1'b0;
  logic pix_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic pix_rst_n = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(PIX_HALF) pix_clk = ~pix_clk;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic         axi_aclk;
  logic [127:0] pix_in_data = '0;
  logic [7:0]   pix_in_side = '0;
  logic [127:0] pix_out_data;
  logic [7:0]   pix_out_side;
  logic [15:0]  awaddr = '0;
  logic         awvalid = 1'b0;
  logic         awready;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = 4'hF;
  logic         wvalid = 1'b0;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready = 1'b0;
  logic [15:0]  araddr = '0;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic         rready = 1'b0;
  logic [63:0]  res_data;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [15:0]  scan_out;

  fgs_tracker #(
    .LANES (LANES)
  ) dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .axi_aclk      (axi_aclk),
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .pix_in_data   (pix_in_data),
    .pix_in_side   (pix_in_side),
    .pix_out_data  (pix_out_data),
    .pix_out_side  (pix_out_side),
    .s_axi_awaddr  (awaddr),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_araddr  (araddr),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // --------------------------------------------------------------------------
  // AXI master
  // --------------------------------------------------------------------------
  task automatic axi_write(logic [15:0] address, logic [31:0] data);
    logic address_done;
    logic data_done;

    @(posedge axi_aclk);
    #1;
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wvalid = 1'b1;
    bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!address_done || !data_done) begin
      @(posedge axi_aclk);
      address_done |= awready;
      data_done |= wready;
      #1;
      awvalid = !address_done;
      wvalid = !data_done;
    end
    while (!bvalid) begin
      @(posedge axi_aclk);
      #1;
    end
    @(posedge axi_aclk);
    if (bresp != 2'b00) begin
      fail($sformatf("write to %h answered %b", address, bresp));
    end
    #1;
    bready = 1'b0;
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data);
    @(posedge axi_aclk);
    #1;
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;
    do begin
      @(posedge axi_aclk);
    end while (!arready);
    #1;
    arvalid = 1'b0;
    while (!rvalid) begin
      @(posedge axi_aclk);
    end
    data = rdata;
    if (rresp != 2'b00) begin
      fail($sformatf("read of %h answered %b", address, rresp));
    end
    #1;
    rready = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Scene
  // --------------------------------------------------------------------------
  // Four Gaussian stars of one pixel sigma, one per window.
  int  origin_x [4] = '{4, 30, 50, 62};
  int  origin_y [4] = '{2, 5, 20, 22};
  real star_x [4];
  real star_y [4];
  real star_flux [4];
  real star_background [4];

  function automatic int clip(real value, int low, int high);
    int rounded;

    rounded = $rtoi(value + 0.5);
    return rounded < low ? low : rounded > high ? high : rounded;
  endfunction

  function automatic logic [31:0] psf_word(int n);
    real dx;
    real dy;
    real value;

    dx = (real'(n % 64) - 32.0) / 4.0;
    dy = (real'(n / 64) - 32.0) / 4.0;
    value = $exp(-(dx * dx + dy * dy) / 2.0);
    return {12'(clip(4096.0 * value, 0, 4095)), 10'(clip(256.0 * dx * value, -512, 511)),
            10'(clip(256.0 * dy * value, -512, 511))};
  endfunction

  function automatic logic [15:0] frame_pixel(int x, int y);
    for (int w = 0; w < 4; w++) begin
      int i;
      int j;

      i = x - origin_x[w];
      j = y - origin_y[w];
      if (i >= 0 && i < 16 && j >= 0 && j < 16) begin
        real di;
        real dj;

        di = real'(i) - star_x[w];
        dj = real'(j) - star_y[w];
        return 16'(clip(star_background[w] + star_flux[w] * $exp(-(di * di + dj * dj) / 2.0), 0, 65535));
      end
    end
    return 16'd50;
  endfunction

  // --------------------------------------------------------------------------
  // Timing of the measured frame
  // --------------------------------------------------------------------------
  int  core_cycle = 0;
  int  last_pixel_cycle = -1;
  int  last_beat_cycle = -1;
  int  beats = 0;
  logic [63:0] beat_log [8];

  // The count starts at the pixel clock edge that takes the beat holding the
  // last window pixel at the pins.
  logic last_pixel_beat = 1'b0;

  always @(posedge pix_clk) begin
    if (last_pixel_beat) begin
      last_pixel_cycle = core_cycle;
    end
  end

  always @(posedge core_clk) begin
    core_cycle++;
    if (res_valid && res_ready) begin
      if (beats < 8) begin
        beat_log[beats] = res_data;
      end
      beats++;
      last_beat_cycle = core_cycle;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    logic [31:0] data;
    int          last_x;
    int          last_y;

    for (int w = 0; w < 4; w++) begin
      star_x[w] = 7.3 + 0.4 * real'(w);
      star_y[w] = 8.6 - 0.3 * real'(w);
      star_flux[w] = 1500.0 + 500.0 * real'(w);
      star_background[w] = 80.0 + 10.0 * real'(w);
    end

    #400;
    core_rst_n = 1'b1;
    pix_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);

    axi_read(16'h0000, data);
    if (data != 32'h4647_5301) begin
      fail($sformatf("ID reads %h", data));
    end

    // Tables: Gaussian PSF, zero dark signal, unit gain
    for (int n = 0; n < 4096; n++) begin
      axi_write(16'(16'h4000 + 4 * n), psf_word(n));
    end
    for (int n = 0; n < 512; n++) begin
      axi_write(16'(16'h8000 + 4 * n), 32'h0000_0000);
      axi_write(16'(16'h8800 + 4 * n), 32'h4000_4000);
    end
    axi_read(16'h4000 + 16'(4 * (32 * 64 + 33)), data);
    if (data != psf_word(32 * 64 + 33)) begin
      fail($sformatf("PSF word read back %h", data));
    end

    for (int w = 0; w < 4; w++) begin
      axi_write(16'(16'h0020 + 16 * w), {4'd0, 12'(origin_y[w]), 4'd0, 12'(origin_x[w])});
    end
    axi_write(16'h0004, 32'd1);
    repeat (40) @(posedge pix_clk);

    // The frame, one beat of eight pixels per cycle
    last_x = 0;
    last_y = 0;
    for (int w = 0; w < 4; w++) begin
      if (origin_y[w] > last_y || (origin_y[w] == last_y && origin_x[w] > last_x)) begin
        last_x = origin_x[w];
        last_y = origin_y[w];
      end
    end
    last_x += 15;
    last_y += 15;
    for (int y = 0; y < FRAME_HEIGHT; y++) begin
      for (int b = 0; b < FRAME_WIDTH / 8; b++) begin
        @(posedge pix_clk);
        #1;
        for (int p = 0; p < 8; p++) begin
          pix_in_data[16*p +: 16] = frame_pixel(8 * b + p, y);
        end
        pix_in_side = {5'd0, b == 0, y == 0 && b == 0, 1'b1};
        last_pixel_beat = y == last_y && b == last_x / 8;
      end
      repeat (LINE_GAP) begin
        @(posedge pix_clk);
        #1;
        pix_in_side = '0;
        last_pixel_beat = 1'b0;
      end
    end

    fork
      wait (beats == 8);
      begin
        repeat (20000) @(posedge core_clk);
        fail("results did not arrive");
      end
    join_any
    disable fork;
    repeat (10) @(posedge core_clk);

    check_results();

    axi_read(16'h000C, data);
    if (data != 32'd1) begin
      fail($sformatf("FRAME_COUNT reads %0d", data));
    end
    axi_read(16'h0008, data);
    if (data != 32'd0) begin
      fail($sformatf("STATUS reads %h", data));
    end
    if (beats != 8) begin
      fail($sformatf("%0d result beats", beats));
    end

    $display("track_cycles %0d (LANES %0d)", last_beat_cycle - last_pixel_cycle, LANES);
    if (last_beat_cycle - last_pixel_cycle > CYCLE_LIMIT) begin
      fail($sformatf("track_cycles above %0d", CYCLE_LIMIT));
    end
    finish_bench(errors);
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  // The fit must land within 0.05 pixel of each star, 5% of its flux and
  // 5 counts of its background, converged after eight iterations.
  task automatic check_results();
    for (int w = 0; w < 4; w++) begin
      logic [63:0] first;
      logic [63:0] second;
      real         flux;
      real         background;
      real         x;
      real         y;

      first = beat_log[2 * w];
      second = beat_log[2 * w + 1];
      flux = real'(signed'(first[47:24])) / 64.0;
      background = real'(signed'(first[23:0])) / 64.0;
      x = real'(signed'(second[47:32])) / 1024.0;
      y = real'(signed'(second[31:16])) / 1024.0;
      $display("window %0d: F %8.2f B %7.2f X %6.3f Y %6.3f flags %b iterations %0d N %0d",
               w, flux, background, x, y, first[52:48], second[15:12], second[8:0]);

      if (first[63:56] != 8'd0 || second[63:56] != 8'd0) begin
        fail($sformatf("window %0d frame number %0d", w, first[63:56]));
      end
      if (first[55:53] != {2'(w), 1'b0} || second[55:53] != {2'(w), 1'b1}) begin
        fail($sformatf("beats %0d and %0d carry window and beat %b, %b", 2 * w, 2 * w + 1,
                       first[55:53], second[55:53]));
      end
      if (first[52:48] != 5'b00001 || second[52:48] != 5'b00001) begin
        fail($sformatf("window %0d flags %b", w, first[52:48]));
      end
      if (second[15:12] != 4'd8 || second[11:9] != 3'd0 || second[8:0] != 9'd256) begin
        fail($sformatf("window %0d iterations %0d, pixels %0d", w, second[15:12], second[8:0]));
      end
      if (x - star_x[w] > 0.05 || star_x[w] - x > 0.05 || y - star_y[w] > 0.05 || star_y[w] - y > 0.05) begin
        fail($sformatf("window %0d position off", w));
      end
      if (flux > 1.05 * star_flux[w] || flux < 0.95 * star_flux[w]) begin
        fail($sformatf("window %0d flux off", w));
      end
      if (background > star_background[w] + 5.0 || background < star_background[w] - 5.0) begin
        fail($sformatf("window %0d background off", w));
      end
    end
  endtask

endmodule
