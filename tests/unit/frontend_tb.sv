// ----------------------------------------------------------------------------
// frontend_tb.sv - capture, correction and AXI units together
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module frontend_tb;

  localparam realtime WATCHDOG = 30ms;

  `include "unit_bench.svh"

  // --------------------------------------------------------------------------
  // Clocks, resets and units
  // --------------------------------------------------------------------------
  logic core_clk = 1'b0;
  logic pix_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic pix_rst_n = 1'b0;

  initial begin
    #1.3;
    forever #4.7615 core_clk = ~core_clk;
  end

  always #10 pix_clk = ~pix_clk;

  logic axi_clk;
  logic axi_aclk;
  logic axi_tick;
  logic core_rst_sync_n;
  logic axi_rst_sync_n;
  logic pix_rst_sync_n;
  logic pix_rst_core_n;
  logic pix_rst_axi_n;
  logic core_rst_pix_n;

  clk_rst u_clk_rst (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_n),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .axi_clk         (axi_clk),
    .axi_aclk        (axi_aclk),
    .axi_tick        (axi_tick),
    .core_rst_sync_n (core_rst_sync_n),
    .axi_rst_sync_n  (axi_rst_sync_n),
    .pix_rst_sync_n  (pix_rst_sync_n),
    .pix_rst_core_n  (pix_rst_core_n),
    .pix_rst_axi_n   (pix_rst_axi_n),
    .core_rst_pix_n  (core_rst_pix_n)
  );

  logic [127:0] pix_in_data = '0;
  logic [7:0]   pix_in_side = '0;
  logic [127:0] stage1_data;
  logic [7:0]   stage1_side;
  logic [127:0] pix_out_data;
  logic [7:0]   pix_out_side;

  pix_pass u_pass (
    .clk         (pix_clk),
    .rst_n       (pix_rst_sync_n),
    .in_data     (pix_in_data),
    .in_side     (pix_in_side),
    .stage1_data (stage1_data),
    .stage1_side (stage1_side),
    .out_data    (pix_out_data),
    .out_side    (pix_out_side)
  );

  logic         cfg_offer;
  logic         cfg_enable;
  logic [23:0]  cfg_frame_size;
  logic [95:0]  cfg_origin;
  logic         cfg_taken;
  logic         overflow_toggle;
  logic         fifo_wr_en;
  logic [139:0] fifo_wr_data;
  logic         fifo_wr_full;
  logic         fifo_rd_en;
  logic [139:0] fifo_rd_data;
  logic         fifo_rd_empty;

  win_capture u_capture (
    .clk             (pix_clk),
    .rst_n           (pix_rst_sync_n),
    .clear_n         (core_rst_pix_n),
    .beat_data       (stage1_data),
    .beat_side       (stage1_side[2:0]),
    .cfg_offer       (cfg_offer),
    .cfg_enable      (cfg_enable),
    .cfg_frame_size  (cfg_frame_size),
    .cfg_origin      (cfg_origin),
    .cfg_taken       (cfg_taken),
    .fifo_wr_en      (fifo_wr_en),
    .fifo_wr_data    (fifo_wr_data),
    .fifo_wr_full    (fifo_wr_full),
    .overflow_toggle (overflow_toggle)
  );

  pix_fifo u_fifo (
    .wr_clk     (pix_clk),
    .wr_rst_n   (pix_rst_sync_n),
    .wr_clear_n (core_rst_pix_n),
    .wr_en      (fifo_wr_en),
    .wr_data    (fifo_wr_data),
    .wr_full    (fifo_wr_full),
    .rd_clk     (core_clk),
    .rd_rst_n   (core_rst_sync_n),
    .rd_clear_n (pix_rst_core_n),
    .rd_en      (fifo_rd_en),
    .rd_data    (fifo_rd_data),
    .rd_empty   (fifo_rd_empty)
  );

  logic         wb_wr_en;
  logic [7:0]   wb_wr_addr;
  logic [127:0] wb_wr_data;
  logic [3:0]   wb_wr_count;
  logic         frame_ready;
  logic         frame_half;
  logic [3:0]   frame_incomplete;
  logic [3:0]   frame_overflow;
  logic         release_en = 1'b0;
  logic         release_half = 1'b0;
  logic         tbl_we;
  logic [3:0]   tbl_wmask;
  logic [11:0]  tbl_index;
  logic [31:0]  tbl_wdata;
  logic         psf_en;
  logic         psf_hold;
  logic [31:0]  psf_rdata;
  logic         map_en;
  logic         map_hold;
  logic [31:0]  map_rdata;
  logic         wb_en;
  logic         wb_wait;
  logic [31:0]  wb_rdata;

  pix_correct u_correct (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .clear_n          (pix_rst_core_n),
    .fifo_rd_en       (fifo_rd_en),
    .fifo_rd_data     (fifo_rd_data),
    .fifo_rd_empty    (fifo_rd_empty),
    .wb_wr_en         (wb_wr_en),
    .wb_wr_addr       (wb_wr_addr),
    .wb_wr_data       (wb_wr_data),
    .wb_wr_count      (wb_wr_count),
    .frame_ready      (frame_ready),
    .frame_half       (frame_half),
    .frame_incomplete (frame_incomplete),
    .frame_overflow   (frame_overflow),
    .release_en       (release_en),
    .release_half     (release_half),
    .map_en           (map_en),
    .map_we           (tbl_we),
    .map_wmask        (tbl_wmask),
    .map_index        (tbl_index[9:0]),
    .map_wdata        (tbl_wdata),
    .map_hold         (map_hold),
    .map_rdata        (map_rdata)
  );

  logic [15:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [15:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [127:0] start_xy;
  logic [95:0]  start_f;
  logic [95:0]  start_b;
  logic [3:0]   restart;
  logic [31:0]  frame_count = 32'h0000_0123;
  logic         fit_busy = 1'b0;
  logic         result_drop = 1'b0;

  axi_regs u_axi (
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_sync_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .axi_tick        (axi_tick),
    .pix_rst_axi_n   (pix_rst_axi_n),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .start_xy        (start_xy),
    .start_f         (start_f),
    .start_b         (start_b),
    .restart         (restart),
    .frame_count     (frame_count),
    .fit_busy        (fit_busy),
    .result_drop     (result_drop),
    .cfg_offer       (cfg_offer),
    .cfg_enable      (cfg_enable),
    .cfg_frame_size  (cfg_frame_size),
    .cfg_origin      (cfg_origin),
    .cfg_taken       (cfg_taken),
    .overflow_toggle (overflow_toggle),
    .tbl_we          (tbl_we),
    .tbl_wmask       (tbl_wmask),
    .tbl_index       (tbl_index),
    .tbl_wdata       (tbl_wdata),
    .psf_en          (psf_en),
    .psf_hold        (psf_hold),
    .psf_rdata       (psf_rdata),
    .map_en          (map_en),
    .map_hold        (map_hold),
    .map_rdata       (map_rdata),
    .wb_en           (wb_en),
    .wb_wait         (wb_wait),
    .wb_rdata        (wb_rdata)
  );


  int unsigned errors = 0;

  // --------------------------------------------------------------------------
  // Window buffer and PSF port models
  // --------------------------------------------------------------------------
  logic [127:0] wb_mem [256];
  logic [3:0]   wb_count [256];
  logic [31:0]  psf_mem [4096];
  logic [1:0]   wb_bank_d [2];
  logic [7:0]   wb_addr_d [2];
  logic [11:0]  psf_index_d [2];
  int unsigned  psf_accepts = 0;
  int unsigned  map_accepts = 0;
  int unsigned  wb_accepts = 0;
  int unsigned  wb_waits = 0;
  int unsigned  map_holds = 0;
  int unsigned  psf_holds = 0;
  int           psf_hold_percent = 30;

  assign wb_wait  = wb_en & wb_wr_en;
  assign wb_rdata = wb_mem[wb_addr_d[1]][32*wb_bank_d[1] +: 32];
  assign psf_rdata = psf_mem[psf_index_d[1]];

  always @(posedge core_clk) begin
    psf_hold <= ($urandom % 100) < psf_hold_percent;
  end

  always @(posedge core_clk) begin
    if (wb_wr_en) begin
      wb_mem[wb_wr_addr] <= wb_wr_data;
      wb_count[wb_wr_addr] <= wb_wr_count;
    end
    if (!core_rst_sync_n) begin
      for (int a = 0; a < 256; a++) begin
        wb_count[a] <= 4'd0;
      end
    end
    if (release_en) begin
      for (int a = 0; a < 128; a++) begin
        wb_count[{release_half, 7'(a)}] <= 4'd0;
      end
    end
    if (wb_en && !wb_wait) begin
      wb_accepts++;
    end
    if (wb_en && wb_wait) begin
      wb_waits++;
    end
    wb_bank_d[0] <= tbl_index[1:0];
    wb_addr_d[0] <= tbl_index[9:2];
    wb_bank_d[1] <= wb_bank_d[0];
    wb_addr_d[1] <= wb_addr_d[0];
    psf_index_d[0] <= tbl_index;
    psf_index_d[1] <= psf_index_d[0];
    if (psf_en && !psf_hold) begin
      psf_accepts++;
      if (tbl_we) begin
        for (int b = 0; b < 4; b++) begin
          if (tbl_wmask[b]) psf_mem[tbl_index][8*b +: 8] <= tbl_wdata[8*b +: 8];
        end
      end
    end
    if (psf_en && psf_hold) begin
      psf_holds++;
    end
    if (map_en && !map_hold) begin
      map_accepts++;
    end
    if (map_en && map_hold) begin
      map_holds++;
    end
  end

  // The map macros must never see a port 0 write on the word that port 1 reads
  always @(posedge core_clk) begin
    if (u_correct.dark_p0_en && tbl_we && u_correct.issue_read && tbl_index[8:0] == u_correct.read_addr) begin
      $error("dark map written and read at word %0d in one cycle", tbl_index[8:0]);
      errors++;
    end
    if (u_correct.flat_p0_en && tbl_we && u_correct.issue_read && tbl_index[8:0] == u_correct.read_addr) begin
      $error("flat map written and read at word %0d in one cycle", tbl_index[8:0]);
      errors++;
    end
  end

  // --------------------------------------------------------------------------
  // Pass-through check
  // --------------------------------------------------------------------------
  logic [135:0] bus_delay [2];

  always @(posedge pix_clk) begin
    bus_delay[0] <= {pix_in_side, pix_in_data};
    bus_delay[1] <= bus_delay[0];
    if (pix_rst_sync_n && $time > 100) begin
      if ({pix_out_side, pix_out_data} !== bus_delay[1]) begin
        $error("pass-through differs from the input two cycles earlier");
        errors++;
      end
    end
  end

  always @(posedge pix_clk) begin
    if (!pix_rst_n && $time > 30 && pix_out_side[0] !== 1'b0) begin
      $error("pass-through valid high during the pixel reset");
      errors++;
    end
  end

  // --------------------------------------------------------------------------
  // AXI master
  // --------------------------------------------------------------------------
  // Ready and valid change only at rising edges of axi_aclk, so the values
  // seen at a falling edge are those sampled at the next rising edge.
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb, input logic [1:0] expect_resp);
    int aw_delay;
    int w_delay;
    bit aw_done;
    bit w_done;
    aw_delay = $urandom % 3;
    w_delay = $urandom % 3;
    aw_done = 1'b0;
    w_done = 1'b0;
    @(negedge axi_aclk);
    while (!aw_done || !w_done) begin
      if (aw_delay == 0 && !aw_done) begin
        s_axi_awaddr = addr;
        s_axi_awvalid = 1'b1;
      end
      if (w_delay == 0 && !w_done) begin
        s_axi_wdata = data;
        s_axi_wstrb = strb;
        s_axi_wvalid = 1'b1;
      end
      aw_delay--;
      w_delay--;
      #1;
      if (s_axi_awvalid && s_axi_awready) aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready) w_done = 1'b1;
      @(negedge axi_aclk);
      if (aw_done) s_axi_awvalid = 1'b0;
      if (w_done) s_axi_wvalid = 1'b0;
    end
    repeat ($urandom % 3) @(negedge axi_aclk);
    s_axi_bready = 1'b1;
    #1;
    while (!s_axi_bvalid) begin
      @(negedge axi_aclk);
      #1;
    end
    if (s_axi_bresp !== expect_resp) begin
      $error("write %h: response %b expected %b", addr, s_axi_bresp, expect_resp);
      errors++;
    end
    @(negedge axi_aclk);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    @(negedge axi_aclk);
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    #1;
    while (!s_axi_arready) begin
      @(negedge axi_aclk);
      #1;
    end
    @(negedge axi_aclk);
    s_axi_arvalid = 1'b0;
    repeat ($urandom % 3) @(negedge axi_aclk);
    s_axi_rready = 1'b1;
    #1;
    while (!s_axi_rvalid) begin
      @(negedge axi_aclk);
      #1;
    end
    data = s_axi_rdata;
    resp = s_axi_rresp;
    @(negedge axi_aclk);
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_check(input logic [15:0] addr, input logic [31:0] expect_data, input logic [1:0] expect_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    if (data !== expect_data || resp !== expect_resp) begin
      $error("read %h: %h/%b expected %h/%b", addr, data, resp, expect_data, expect_resp);
      errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Maps and correction reference
  // --------------------------------------------------------------------------
  logic [15:0] dark [1024];
  logic [15:0] flat [1024];


  function automatic logic [15:0] pixel_value(int unsigned frame, int line, int column);
    logic [31:0] mix;
    mix = (frame * 32'h9E37_79B9) ^ (line * 32'h85EB_CA6B) ^ (column * 32'hC2B2_AE35);
    return mix[31:16] ^ mix[15:0];
  endfunction

  task automatic load_maps();
    for (int k = 0; k < 512; k++) begin
      for (int e = 0; e < 2; e++) begin
        dark[2*k+e] = ($urandom % 8 == 0) ? 16'($urandom) : 16'($urandom % 4096);
        flat[2*k+e] = 16'($urandom);
      end
      axi_write(16'h8000 + 16'(4*k), {dark[2*k+1], dark[2*k]}, 4'hF, 2'b00);
      axi_write(16'h8800 + 16'(4*k), {flat[2*k+1], flat[2*k]}, 4'hF, 2'b00);
    end
  endtask

  // --------------------------------------------------------------------------
  // Frames and their check
  // --------------------------------------------------------------------------
  int          origin_x [4];
  int          origin_y [4];
  int          size_w = 0;
  int          size_h = 0;
  int          limit_w;
  int          limit_h;
  int unsigned frames_sent = 0;
  int unsigned frames_checked = 0;
  int unsigned ready_seen = 0;
  int unsigned expect_ready = 0;
  logic        ready_half;
  logic [3:0]  ready_incomplete;
  logic [3:0]  ready_overflow;

  always @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      ready_seen <= 0;
    end else if (frame_ready) begin
      ready_seen <= ready_seen + 1;
      ready_half <= frame_half;
      ready_incomplete <= frame_incomplete;
      ready_overflow <= frame_overflow;
    end
  end

  function automatic int expected_count(int w, int j, int h);
    int count;
    if (size_w != 0 && origin_x[w] >= size_w) return 0;
    if (size_h != 0 && origin_y[w] >= size_h) return 0;
    if (origin_y[w] + j >= limit_h) return 0;
    count = limit_w - (origin_x[w] + 8 * h);
    if (count < 0) count = 0;
    if (count > 8) count = 8;
    return count;
  endfunction

  task automatic check_frame(int unsigned frame, bit allow_drop);
    for (int w = 0; w < 4; w++) begin
      bit complete;
      bit missing;
      complete = 1'b1;
      missing = 1'b0;
      for (int j = 0; j < 16; j++) begin
        for (int h = 0; h < 2; h++) begin
          int n;
          logic [7:0] addr;
          n = expected_count(w, j, h);
          addr = {ready_half, 2'(w), 4'(j), 1'(h)};
          if (n != 8) complete = 1'b0;
          if (wb_count[addr] == 4'd0 && n != 0 && allow_drop) begin
            missing = 1'b1;
          end else if (int'(wb_count[addr]) != n) begin
            $error("frame %0d window %0d row %0d half %0d count %0d expected %0d", frame, w, j, h, wb_count[addr], n);
            errors++;
          end else begin
            for (int s = 0; s < n; s++) begin
              int i;
              int e;
              logic [15:0] expect_value;
              logic [15:0] value;
              i = 8 * h + s;
              e = 256 * w + 16 * j + i;
              expect_value = corrected(pixel_value(frame, origin_y[w] + j, origin_x[w] + i), dark[e], flat[e]);
              value = wb_mem[addr][32*(s%4) + 16*(s/4) +: 16];
              if (value !== expect_value) begin
                $error("frame %0d window %0d pixel (%0d, %0d) is %h expected %h", frame, w, i, j, value, expect_value);
                errors++;
              end
            end
          end
        end
      end
      if (ready_incomplete[w] != !complete) begin
        $error("frame %0d window %0d incomplete flag %b", frame, w, ready_incomplete[w]);
        errors++;
      end
      if (ready_overflow[w] != missing && !(allow_drop && ready_overflow[w])) begin
        $error("frame %0d window %0d overflow flag %b, missing %b", frame, w, ready_overflow[w], missing);
        errors++;
      end
    end
    frames_checked++;
  endtask

  task automatic configure(int beats, int lines, bit enable);
    int choice;
    choice = $urandom % 3;
    size_w = (choice == 0) ? 0 : (choice == 1) ? 8 * beats : 8 * beats - 1 - int'($urandom % 7);
    choice = $urandom % 3;
    size_h = (choice == 0) ? 0 : (choice == 1) ? lines : lines - 1 - int'($urandom % 3);
    limit_w = (size_w != 0 && size_w < 8 * beats) ? size_w : 8 * beats;
    limit_h = (size_h != 0 && size_h < lines) ? size_h : lines;
    axi_write(16'h0010, {4'd0, 12'(size_h), 4'd0, 12'(size_w)}, 4'hF, 2'b00);
    for (int w = 0; w < 4; w++) begin
      origin_x[w] = $urandom % (8 * beats - 4);
      origin_y[w] = $urandom % (lines - 2);
      axi_write(16'h0020 + 16'(16 * w), {4'd0, 12'(origin_y[w]), 4'd0, 12'(origin_x[w])}, 4'hF, 2'b00);
    end
    axi_write(16'h0004, {31'd0, enable}, 4'hF, 2'b00);
    repeat (60) @(posedge pix_clk);
  endtask

  // Lines are sent with the frame number folded into the pixel values; the
  // task can stop after a given line to model a reset in mid-frame.
  task automatic send_frame(int unsigned frame, int beats, int lines, int stop_line);
    for (int line = 0; line < lines && line != stop_line; line++) begin
      repeat (20 + $urandom % 10) begin
        @(negedge pix_clk);
        pix_in_side = {5'($urandom), 3'b000};
        pix_in_data = {4{$urandom}};
      end
      for (int beat = 0; beat < beats; beat++) begin
        if ($urandom % 4 == 0) begin
          @(negedge pix_clk);
          pix_in_side = 8'h00;
        end
        @(negedge pix_clk);
        pix_in_side = {5'($urandom), beat == 0, line == 0 && beat == 0, 1'b1};
        for (int k = 0; k < 8; k++) begin
          pix_in_data[16*k +: 16] = pixel_value(frame, line, 8 * beat + k);
        end
      end
    end
    @(negedge pix_clk);
    pix_in_side = 8'h00;
  endtask

  // A frame start with capture disabled closes a frame that waits for one
  task automatic close_frame();
    axi_write(16'h0004, 32'h0, 4'hF, 2'b00);
    repeat (60) @(posedge pix_clk);
    @(negedge pix_clk);
    pix_in_side = 8'b0000_0111;
    @(negedge pix_clk);
    pix_in_side = 8'h00;
  endtask

  task automatic open_frame();
    axi_write(16'h0004, 32'h1, 4'hF, 2'b00);
    repeat (60) @(posedge pix_clk);
  endtask

  task automatic wait_ready(int unsigned count, int timeout);
    int cycles;
    cycles = 0;
    while (ready_seen < count && cycles < timeout) begin
      @(posedge core_clk);
      cycles++;
    end
    if (ready_seen < count) begin
      $error("frame_ready %0d did not come", count);
      errors++;
    end
    repeat (2) @(posedge core_clk);
  endtask

  task automatic release_half_now(logic half);
    @(negedge core_clk);
    release_en = 1'b1;
    release_half = half;
    @(negedge core_clk);
    release_en = 1'b0;
  endtask

  task automatic check_known(string when);
    logic [31:0] control;
    control = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, pix_out_side[0],
               cfg_offer, cfg_taken, fifo_wr_en, fifo_wr_full, fifo_rd_en, fifo_rd_empty, wb_wr_en, frame_ready,
               restart, psf_en, map_en, wb_en, overflow_toggle, axi_tick, axi_aclk, core_rst_sync_n,
               axi_rst_sync_n, pix_rst_sync_n, pix_rst_core_n, pix_rst_axi_n, core_rst_pix_n};
    if ($isunknown(control)) begin
      $error("control output unknown %s: %b", when, control);
      errors++;
    end
    if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
      if (when == "during reset") begin
        $error("AXI channel active during reset");
        errors++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Restart pulses
  // --------------------------------------------------------------------------
  int unsigned restart_cycles [4];

  always @(posedge core_clk) begin
    for (int w = 0; w < 4; w++) begin
      if (restart[w]) restart_cycles[w]++;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    logic [31:0] data;
    logic [1:0]  resp;
    int          beats;
    int          lines;

    // Minimum reset from power-up; control outputs known before release
    #320;
    check_known("during reset");
    core_rst_n = 1'b1;
    pix_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    check_known("after reset");

    // Reset values and access rules
    axi_check(16'h0000, 32'h4647_5301, 2'b00);
    axi_check(16'h0004, 32'h0, 2'b00);
    axi_check(16'h0008, 32'h0, 2'b00);
    axi_check(16'h000C, 32'h0000_0123, 2'b00);
    axi_check(16'h0010, 32'h0, 2'b00);
    for (int w = 0; w < 4; w++) begin
      axi_check(16'h0020 + 16'(16 * w), 32'h0, 2'b00);
      axi_check(16'h0024 + 16'(16 * w), 32'h2000_2000, 2'b00);
      axi_check(16'h0028 + 16'(16 * w), 32'h0000_FA00, 2'b00);
      axi_check(16'h002C + 16'(16 * w), 32'h0, 2'b00);
    end
    axi_check(16'h0014, 32'h0, 2'b10);
    axi_check(16'h0060, 32'h0, 2'b10);
    axi_check(16'h9000, 32'h0, 2'b10);
    axi_check(16'hB000, 32'h0, 2'b10);
    axi_write(16'h0000, 32'h1234_5678, 4'hF, 2'b10);
    axi_write(16'h000C, 32'h1, 4'hF, 2'b10);
    axi_write(16'hA010, 32'h1, 4'hF, 2'b10);
    axi_write(16'hC000, 32'h1, 4'hF, 2'b10);
    axi_check(16'h0000, 32'h4647_5301, 2'b00);

    // Byte strobes and restart pulses
    axi_write(16'h0048, 32'hAABB_CCDD, 4'b0101, 2'b00);
    axi_check(16'h0048, 32'h00BB_FADD, 2'b00);
    axi_write(16'h0054, 32'h1111_2222, 4'b1100, 2'b00);
    axi_check(16'h0054, 32'h1111_2000, 2'b00);
    if (restart_cycles[2] != 1 || restart_cycles[3] != 1 || restart_cycles[0] != 0 || restart_cycles[1] != 0) begin
      $error("restart pulses %0d %0d %0d %0d core cycles", restart_cycles[0], restart_cycles[1], restart_cycles[2], restart_cycles[3]);
      errors++;
    end
    if (start_f[2*24 +: 24] !== 24'hBBFADD || start_xy[3*32 +: 32] !== 32'h1111_2000) begin
      $error("start values not on the core outputs");
      errors++;
    end

    // PSF table port: one accepted cycle per transfer despite holds
    for (int n = 0; n < 40; n++) begin
      logic [11:0] index;
      logic [31:0] value;
      index = 12'($urandom);
      value = $urandom;
      axi_write(16'h4000 + {2'b00, index, 2'b00}, value, 4'hF, 2'b00);
      axi_check(16'h4000 + {2'b00, index, 2'b00}, value, 2'b00);
    end
    if (psf_accepts != 80 || psf_holds == 0) begin
      $error("%0d PSF port cycles for 80 transfers, %0d holds", psf_accepts, psf_holds);
      errors++;
    end
    psf_hold_percent = 0;

    // Status bits
    @(negedge core_clk);
    while (axi_tick) @(negedge core_clk);
    result_drop = 1'b1;
    @(negedge core_clk);
    result_drop = 1'b0;
    fit_busy = 1'b1;
    axi_check(16'h0008, 32'h0000_0102, 2'b00);
    axi_write(16'h0008, 32'h0000_0002, 4'h1, 2'b00);
    fit_busy = 1'b0;
    axi_check(16'h0008, 32'h0, 2'b00);

    // Maps, then read back a few words
    load_maps();
    if (map_accepts != 1024) begin
      $error("%0d map port cycles for 1024 writes", map_accepts);
      errors++;
    end
    for (int n = 0; n < 20; n++) begin
      int k;
      k = $urandom % 512;
      axi_check(16'h8000 + 16'(4 * k), {dark[2*k+1], dark[2*k]}, 2'b00);
      axi_check(16'h8800 + 16'(4 * k), {flat[2*k+1], flat[2*k]}, 2'b00);
    end

    // Frames with random geometry; maps rewritten with their own values
    // during some of them
    for (int frame = 0; frame < 24; frame++) begin
      beats = 4 + $urandom % 5;
      lines = 18 + $urandom % 10;
      configure(beats, lines, 1'b1);
      fork
        send_frame(frames_sent, beats, lines, -1);
        if (frame % 3 == 0) begin
          for (int n = 0; n < 60; n++) begin
            logic [31:0] data;
            logic [1:0]  resp;
            axi_read(16'hA000 + 16'(4 * ($urandom % 1024)), data, resp);
            if (resp !== 2'b00) begin
              $error("window buffer read refused");
              errors++;
            end
          end
        end
        if (frame % 3 == 1) begin
          for (int n = 0; n < 48; n++) begin
            int k;
            k = 128 * ($urandom % 4) + ($urandom % 128);
            axi_write(16'h8000 + 16'(4 * k), {dark[2*k+1], dark[2*k]}, 4'hF, 2'b00);
          end
        end
      join
      close_frame();
      frames_sent++;
      expect_ready++;
      wait_ready(expect_ready, 20000);
      check_frame(frames_sent - 1, 1'b0);

      // Window buffer read-back of the frame just written
      for (int n = 0; n < 4; n++) begin
        logic [9:0] q;
        q = {ready_half, 9'($urandom)};
        axi_check(16'hA000 + {4'd0, q, 2'b00}, wb_mem[q[9:2]][32*q[1:0] +: 32], 2'b00);
      end
      release_half_now(ready_half);
    end

    // Pixel reset alone in the middle of a frame, then a clean frame
    beats = 6;
    lines = 24;
    configure(beats, lines, 1'b1);
    send_frame(frames_sent, beats, lines, 12);
    frames_sent++;
    pix_rst_n = 1'b0;
    #320;
    pix_rst_n = 1'b1;
    repeat (300) @(posedge core_clk);
    for (int a = 0; a < 256; a++) begin
      if (wb_count[a] != 4'd0) begin
        $error("count %0d left at %0d after the pixel reset", a, wb_count[a]);
        errors++;
        break;
      end
    end
    if (ready_seen != expect_ready) begin
      $error("frame_ready for a discarded frame");
      errors++;
    end
    axi_check(16'h0008, 32'h0000_0004, 2'b00);
    axi_write(16'h0008, 32'h0000_0004, 4'h1, 2'b00);
    axi_check(16'h0008, 32'h0, 2'b00);
    repeat (60) @(posedge pix_clk);
    send_frame(frames_sent, beats, lines, -1);
    close_frame();
    frames_sent++;
    expect_ready++;
    wait_ready(expect_ready, 20000);
    check_frame(frames_sent - 1, 1'b0);
    release_half_now(ready_half);

    // Both halves held, so the third frame finds the FIFO full and drops
    for (int frame = 0; frame < 3; frame++) begin
      open_frame();
      send_frame(frames_sent, beats, lines, -1);
      close_frame();
      frames_sent++;
    end
    expect_ready += 2;
    wait_ready(expect_ready, 20000);
    repeat (200) @(posedge core_clk);
    if (ready_seen != expect_ready) begin
      $error("frame_ready without a free half");
      errors++;
    end
    axi_check(16'h0008, 32'h0000_0001, 2'b00);
    release_half_now(~ready_half);
    expect_ready++;
    wait_ready(expect_ready, 20000);
    check_frame(frames_sent - 1, 1'b1);
    if (ready_overflow == '0) begin
      $error("no overflow flag on the frame that found the FIFO full");
      errors++;
    end
    release_half_now(~ready_half);
    release_half_now(ready_half);
    axi_write(16'h0008, 32'h0000_0001, 4'h1, 2'b00);
    axi_check(16'h0008, 32'h0, 2'b00);

    // Core reset alone: no channel active, registers back at reset values
    core_rst_n = 1'b0;
    #100;
    if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
      $error("AXI channel active during the core reset");
      errors++;
    end
    #220;
    core_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    expect_ready = 0;
    axi_check(16'h0004, 32'h0, 2'b00);
    axi_check(16'h0008, 32'h0, 2'b00);
    configure(beats, lines, 1'b1);
    send_frame(frames_sent, beats, lines, -1);
    close_frame();
    frames_sent++;
    expect_ready++;
    wait_ready(expect_ready, 20000);
    check_frame(frames_sent - 1, 1'b0);

    if (wb_waits == 0) begin
      $error("no window buffer read ever waited for a write");
      errors++;
    end
    $display("frontend_tb: %0d frames checked, %0d map holds, %0d window buffer waits, %0d window buffer reads", frames_checked, map_holds, wb_waits, wb_accepts);
    finish_bench(errors);
  end

endmodule
