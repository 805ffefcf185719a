// ----------------------------------------------------------------------------
// core_ctrl_tb.sv - core control units against a behavioural datapath
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module core_ctrl_tb;

  parameter int LANES = 4;

  localparam realtime WATCHDOG = 3ms;

  `include "unit_bench.svh"

  localparam int PASS_CYCLES   = (256 + LANES - 1) / LANES;
  localparam int DRAIN         = 15;
  localparam int SOLVE_LATENCY = 100;
  localparam int FRAMES        = 7;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.7615 clk = ~clk;

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------
  logic               wr_en = 1'b0;
  logic [7:0]         wr_addr = '0;
  logic [127:0]       wr_data = '0;
  logic [3:0]         wr_count = '0;
  logic               axi_en = 1'b0;
  logic [9:0]         axi_index = '0;
  logic               axi_hold;
  logic [31:0]        axi_rdata;
  logic               table_en = 1'b0;
  logic               table_we = 1'b0;
  logic [11:0]        table_index = '0;
  logic [31:0]        table_wdata = '0;
  logic               table_hold;
  logic [31:0]        table_rdata;

  logic               frame_ready = 1'b0;
  logic               frame_half = 1'b0;
  logic [3:0]         frame_incomplete = '0;
  logic [3:0]         frame_overflow = '0;
  logic               release_en;
  logic               release_half;
  logic [4*32-1:0]    start_xy;
  logic [4*24-1:0]    start_f;
  logic [4*24-1:0]    start_b;
  logic [3:0]         restart = '0;
  logic               fit_busy;
  logic [31:0]        frame_count;

  logic               fit_half;
  logic               feed_active;
  logic               feed_first;
  logic [1:0]         feed_window;
  logic [8:0]         feed_index;
  logic               pass_load;
  logic [7:0]         pass_offset_x;
  logic [7:0]         pass_offset_y;
  logic [LANES*16-1:0] lane_pixel;
  logic [LANES-1:0]   lane_valid;
  logic [LANES*32-1:0] lane_psf;
  logic [7:0]         lane_frac_x;
  logic [7:0]         lane_frac_y;
  logic [23:0]        lane_flux;
  logic [23:0]        lane_background;
  logic               acc_first;
  logic               acc_last;
  logic [1:0]         acc_window;

  logic               sums_valid;
  logic [1:0]         sums_window;
  logic [1:0]         solver_start;
  logic [1:0]         solver_window;
  logic [87:0]        solver_est;
  logic               solver_last_iter;
  logic [1:0]         solver_busy = '0;
  logic [1:0]         solver_done = '0;
  logic [3:0]         solver_out_window = '0;
  logic [175:0]       solver_out_est = '0;
  logic [1:0]         solver_singular = '0;
  logic [1:0]         solver_outside = '0;
  logic [1:0]         solver_small_step = '0;

  logic               result_valid;
  logic [7:0]         result_number;
  logic [4*88-1:0]    result_est;
  logic [4*5-1:0]     result_flags;
  logic [4*4-1:0]     result_iterations;
  logic [4*9-1:0]     result_pixels;
  logic               result_taken;
  logic               result_drop;
  logic [63:0]        res_data;
  logic               res_valid;
  logic               res_ready = 1'b1;

  win_buffer #(.LANES(LANES)) u_win_buffer (
    .clk, .rst_n, .wr_en, .wr_addr, .wr_data, .wr_count, .release_en, .release_half,
    .axi_en, .axi_index, .axi_hold, .axi_rdata,
    .fit_half, .feed_active, .feed_first, .feed_window, .feed_index, .lane_pixel, .lane_valid);

  psf_table #(.LANES(LANES)) u_psf_table (
    .clk, .rst_n, .pass_load, .pass_offset_x, .pass_offset_y, .feed_active, .feed_index,
    .lane_psf, .table_en, .table_we, .table_wmask(4'hF), .table_index, .table_wdata,
    .table_hold, .table_rdata);

  track_ctrl #(.LANES(LANES)) u_track_ctrl (
    .clk, .rst_n, .frame_ready, .frame_half, .frame_incomplete, .frame_overflow,
    .release_en, .release_half, .start_xy, .start_f, .start_b, .restart, .fit_busy, .frame_count,
    .fit_half, .feed_active, .feed_first, .feed_window, .feed_index, .pass_load, .pass_offset_x, .pass_offset_y,
    .lane_valid, .lane_frac_x, .lane_frac_y, .lane_flux, .lane_background,
    .acc_first, .acc_last, .acc_window,
    .sums_valid, .sums_window, .solver_start, .solver_window, .solver_est, .solver_last_iter,
    .solver_busy, .solver_done, .solver_out_window, .solver_out_est,
    .solver_singular, .solver_outside, .solver_small_step,
    .result_valid, .result_number, .result_est, .result_flags, .result_iterations,
    .result_pixels, .result_taken);

  result_out u_result_out (
    .clk, .rst_n, .frame_valid(result_valid), .frame_number(result_number),
    .frame_est(result_est), .frame_flags(result_flags), .frame_iterations(result_iterations),
    .frame_pixels(result_pixels), .frame_taken(result_taken), .result_drop,
    .res_data, .res_valid, .res_ready);

  // --------------------------------------------------------------------------
  // Stimulus data
  // --------------------------------------------------------------------------
  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  function automatic logic [15:0] pixel_value(int frame, int w, int i, int j);
    return {2'(frame), 2'(w), 4'(j), 4'(i), 4'h5};
  endfunction

  // Valid pixels per half row: clipped rows, a clipped right edge, one short
  // half row, and a window missing from frame 2.
  function automatic int half_count(int frame, int w, int j, int h);
    if (w == 1 && j >= (frame % 2 == 1 ? 10 : 12)) begin
      return 0;
    end
    if (w == 2 && h == 1) begin
      return 5;
    end
    if (w == 3 && frame == 2) begin
      return 0;
    end
    if (w == 3 && j == 3 && h == 0) begin
      return 3;
    end
    return 8;
  endfunction

  function automatic logic [31:0] psf_word(int n);
    return 32'(n) * 32'h9E3779B1 + 32'h0001_2345;
  endfunction

  // --------------------------------------------------------------------------
  // Reference estimates
  // --------------------------------------------------------------------------
  logic [87:0] model_est [4];
  logic [87:0] model_start [4];
  logic        model_restart [4];
  logic        model_lost [4];
  logic        model_singular [4];
  logic        model_converged [4];
  int          model_iterations [4];
  int          model_results [4];
  int          model_frame = 0;
  int          frames_fitted = 0;
  logic [3:0]  model_incomplete;
  logic [3:0]  model_overflow;
  int          model_pixels [4];
  logic [63:0] expected_beats [$];
  int          expected_drops = 0;
  int          drops_seen = 0;
  int          beats_seen = 0;
  int          frame_of_half [2];

  for (genvar w = 0; w < 4; w++) begin : start_values
    assign start_f[w*24 +: 24]  = model_start[w][23:0];
    assign start_xy[w*32 +: 32] = model_start[w][55:24];
    assign start_b[w*24 +: 24]  = model_start[w][79:56];
  end

  function automatic logic [87:0] pack(int flux, int x, int y, int background);
    return {8'd0, 24'(background), 16'(y), 16'(x), 24'(flux)};
  endfunction

  // --------------------------------------------------------------------------
  // Behavioural normal_acc and solvers
  // --------------------------------------------------------------------------
  logic [DRAIN-1:0] drain_valid = '0;
  logic [1:0]       drain_window [DRAIN];

  always_ff @(posedge clk) begin
    drain_valid <= {drain_valid[DRAIN-2:0], acc_last};
    drain_window[0] <= acc_window;
    for (int d = 1; d < DRAIN; d++) begin
      drain_window[d] <= drain_window[d-1];
    end
  end

  assign sums_valid  = drain_valid[DRAIN-1];
  assign sums_window = drain_window[DRAIN-1];

  // Steps per window: window 0 settles, window 1 walks out of the window,
  // window 2 passes the bottom edge, settles and turns singular at iteration
  // 5, window 3 keeps moving above the top edge. Only X is held to the window
  // here, so that the PSF range check sees rows beyond both edges.
  function automatic int step_x(int w, int iteration);
    case (w)
      0: return 256 >> iteration;
      1: return 1024;
      2: return iteration < 3 ? 40 : 8;
      default: return -200;
    endcase
  endfunction

  function automatic int step_y(int w, int iteration);
    case (w)
      0: return -(128 >> iteration);
      1: return 0;
      2: return iteration < 3 ? 400 : -4;
      default: return -100;
    endcase
  endfunction

  int          solve_count [2];
  logic [1:0]  solve_window [2];
  logic [87:0] solve_est [2];
  int          window_starts [4];

  for (genvar s = 0; s < 2; s++) begin : solver_model
    always @(posedge clk) begin
      solver_done[s] <= 1'b0;
      if (solver_start[s]) begin
        if (solver_busy[s]) begin
          fail($sformatf("solver %0d started while busy", s));
        end
        if (solver_window[0] != 1'(s)) begin
          fail($sformatf("window %0d sent to solver %0d", solver_window, s));
        end
        if (solver_est !== model_est[solver_window]) begin
          fail($sformatf("solver input estimate of window %0d", solver_window));
        end
        if (solver_last_iter != (window_starts[solver_window] == 7)) begin
          fail($sformatf("last-iteration flag of window %0d", solver_window));
        end
        solver_busy[s] <= 1'b1;
        solve_count[s] <= SOLVE_LATENCY - 1;
        solve_window[s] <= solver_window;
        solve_est[s] <= solver_est;
      end else if (solver_busy[s] && solve_count[s] == 0) begin
        int          w;
        int          iteration;
        int          flux;
        int          x;
        int          y;
        int          background;
        logic        singular;
        logic        outside;
        logic [87:0] new_est;

        w = int'(solve_window[s]);
        iteration = window_starts[w];
        flux = int'(signed'(solve_est[s][23:0]));
        x = int'(signed'(solve_est[s][39:24]));
        y = int'(signed'(solve_est[s][55:40]));
        background = int'(signed'(solve_est[s][79:56]));
        singular = w == 2 && iteration == 5;
        new_est = singular ? solve_est[s]
                           : pack(flux + 64 * (iteration + 1), x + step_x(w, iteration),
                                  y + step_y(w, iteration), background + 3);
        outside = x + step_x(w, iteration) >= 16384 || x + step_x(w, iteration) < 0;

        solver_busy[s] <= 1'b0;
        solver_done[s] <= 1'b1;
        solver_out_window[s*2 +: 2] <= 2'(w);
        solver_out_est[s*88 +: 88] <= new_est;
        solver_singular[s] <= singular;
        solver_outside[s] <= outside && !singular;
        solver_small_step[s] <= step_x(w, iteration) < 16 && step_x(w, iteration) > -16
                                && step_y(w, iteration) < 16 && step_y(w, iteration) > -16;
        window_starts[w]++;

        model_results[w]++;
        if (!model_lost[w]) begin
          if (singular || outside) begin
            model_lost[w] = 1'b1;
            model_singular[w] = singular;
          end else begin
            model_est[w] = new_est;
            model_iterations[w]++;
            model_converged[w] = iteration == 7 && step_x(w, iteration) < 16 && step_x(w, iteration) > -16
                                 && step_y(w, iteration) < 16 && step_y(w, iteration) > -16;
          end
        end
      end else if (solver_busy[s]) begin
        solve_count[s] <= solve_count[s] - 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane checker
  // --------------------------------------------------------------------------
  int pass_cycle = -1;
  int pass_window = 0;
  int passes_seen = 0;
  int pass_pixels = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (acc_first) begin
        if (pass_cycle >= 0) begin
          fail("pass started inside a pass");
        end
        pass_cycle = 0;
        pass_window = int'(acc_window);
        pass_pixels = 0;
        if (passes_seen % 4 != pass_window) begin
          fail($sformatf("pass %0d fits window %0d", passes_seen, pass_window));
        end
      end
      if (pass_cycle >= 0) begin
        check_lanes();
        if (acc_last) begin
          if (pass_cycle != PASS_CYCLES - 1) begin
            fail($sformatf("pass of %0d cycles", pass_cycle + 1));
          end
          if (pass_pixels != model_pixels[pass_window]) begin
            fail($sformatf("window %0d pass read %0d pixels, expected %0d", pass_window,
                           pass_pixels, model_pixels[pass_window]));
          end
          passes_seen++;
          pass_cycle = -1;
        end else begin
          pass_cycle++;
        end
      end else if (lane_valid != '0) begin
        fail("lane valid outside a pass");
      end
    end
  end

  task automatic check_lanes();
    logic [87:0] est;
    int          x;
    int          y;
    int          frame;

    est = model_est[pass_window];
    x = int'(signed'(est[39:24]));
    y = int'(signed'(est[55:40]));
    frame = frame_of_half[fit_half];
    if (lane_frac_x != est[31:24] || lane_frac_y != est[47:40] || lane_flux != est[23:0]
        || lane_background != est[79:56]) begin
      fail($sformatf("pass constants of window %0d", pass_window));
    end
    for (int k = 0; k < LANES; k++) begin
      int          q;
      int          i;
      int          j;
      int          u;
      int          v;
      logic        valid;
      logic [31:0] word;

      q = pass_cycle * LANES + k;
      i = q % 16;
      j = q / 16;
      valid = q < 256 && (q % 8) < half_count(frame, pass_window, j, (q / 8) % 2);
      if (lane_valid[k] !== valid) begin
        fail($sformatf("window %0d pixel %0d valid %b", pass_window, q, lane_valid[k]));
      end
      if (valid && lane_pixel[k*16 +: 16] !== pixel_value(frame, pass_window, i, j)) begin
        fail($sformatf("window %0d pixel %0d value %h", pass_window, q, lane_pixel[k*16 +: 16]));
      end
      u = 32 + 4 * i - (x >>> 8);
      v = 32 + 4 * j - (y >>> 8);
      word = (u >= 0 && u <= 63 && v >= 0 && v <= 63) ? psf_word(v * 64 + u) : 32'd0;
      if (q < 256 && lane_psf[k*32 +: 32] !== word) begin
        fail($sformatf("window %0d pixel %0d psf %h, expected %h (u %0d v %0d)", pass_window, q,
                       lane_psf[k*32 +: 32], word, u, v));
      end
      if (valid) begin
        pass_pixels++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Result port
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n) begin
      if (result_drop) begin
        drops_seen++;
      end
      if (res_valid && res_ready) begin
        if (expected_beats.size() == 0) begin
          fail($sformatf("unexpected beat %h", res_data));
        end else begin
          logic [63:0] expected;

          expected = expected_beats.pop_front();
          if (res_data !== expected) begin
            fail($sformatf("beat %0d is %h, expected %h", beats_seen, res_data, expected));
          end
        end
        beats_seen++;
      end
    end
  end

  logic [63:0] held_data;
  logic        held_valid = 1'b0;

  always @(posedge clk) begin
    if (held_valid && (!res_valid || res_data !== held_data)) begin
      fail("result beat changed before it was accepted");
    end
    held_valid <= res_valid && !res_ready;
    held_data <= res_data;
  end

  task automatic expect_frame();
    logic [7:0] number;

    number = 8'(frames_fitted);
    if (expected_beats.size() > 8) begin
      expected_drops++;
    end else begin
      for (int w = 0; w < 4; w++) begin
        logic [4:0]  flags;
        logic [87:0] est;

        est = model_est[w];
        flags = {model_overflow[w], model_singular[w], model_incomplete[w], model_lost[w], model_converged[w]};
        expected_beats.push_back({number, 2'(w), 1'b0, flags, est[23:0], est[79:56]});
        expected_beats.push_back({number, 2'(w), 1'b1, flags, est[39:24], est[55:40],
                                  4'(model_iterations[w]), 3'd0, 9'(model_pixels[w])});
      end
    end
    frames_fitted++;
  endtask

  // --------------------------------------------------------------------------
  // Capture side
  // --------------------------------------------------------------------------
  logic half_free [2] = '{1'b1, 1'b1};

  always @(posedge clk) begin
    if (release_en) begin
      half_free[release_half] = 1'b1;
    end
  end

  task automatic write_frame(int frame, int half);
    while (!half_free[half]) begin
      @(posedge clk);
    end
    half_free[half] = 1'b0;
    frame_of_half[half] = frame;
    // Half rows that capture never sees are never written, as in a frame
    // that misses a window.
    for (int w = 0; w < 4; w++) begin
      for (int j = 0; j < 16; j++) begin
        for (int h = 0; h < 2; h++) begin
          if (half_count(frame, w, j, h) == 0) begin
            continue;
          end
          @(negedge clk);
          wr_en = 1'b1;
          wr_addr = {1'(half), 2'(w), 4'(j), 1'(h)};
          wr_count = 4'(half_count(frame, w, j, h));
          for (int b = 0; b < 4; b++) begin
            wr_data[b*32 +: 32] = {pixel_value(frame, w, 8 * h + b + 4, j), pixel_value(frame, w, 8 * h + b, j)};
          end
          @(negedge clk);
          wr_en = 1'b0;
        end
      end
    end
    @(negedge clk);
    frame_ready = 1'b1;
    frame_half = 1'(half);
    frame_incomplete = 4'(frame * 3);
    frame_overflow = 4'(frame * 5);
    @(negedge clk);
    frame_ready = 1'b0;
  endtask

  // The reference picks up a frame when the fit starts on it.
  always @(posedge clk) begin
    if (u_track_ctrl.fit_start) begin
      int frame;

      frame = frame_of_half[u_track_ctrl.pending_half];
      model_incomplete = 4'(frame * 3);
      model_overflow = 4'(frame * 5);
      for (int w = 0; w < 4; w++) begin
        if (model_restart[w]) begin
          model_est[w] = model_start[w];
          model_restart[w] = 1'b0;
        end
        model_lost[w] = 1'b0;
        model_singular[w] = 1'b0;
        model_converged[w] = 1'b0;
        model_iterations[w] = 0;
        model_results[w] = 0;
        window_starts[w] = 0;
        model_pixels[w] = 0;
        for (int j = 0; j < 16; j++) begin
          model_pixels[w] += half_count(frame, w, j, 0) + half_count(frame, w, j, 1);
        end
      end
      model_frame = frame;
      passes_seen = 0;
    end
    if (result_valid && result_taken) begin
      for (int w = 0; w < 4; w++) begin
        if (model_lost[w]) begin
          model_restart[w] = 1'b1;
        end
      end
    end
  end

  logic handoff_seen = 1'b0;

  always @(posedge clk) begin
    handoff_seen <= result_valid;
    if (result_valid && !handoff_seen) begin
      if (passes_seen != 32) begin
        fail($sformatf("frame handed over after %0d passes", passes_seen));
      end
      expect_frame();
    end
  end

  // --------------------------------------------------------------------------
  // AXI-side traffic during the fit
  // --------------------------------------------------------------------------
  int buffer_reads = 0;
  int buffer_waits = 0;
  int table_writes = 0;
  int table_holds = 0;

  task automatic read_buffer(int half);
    int          w;
    int          j;
    int          h;
    int          b;
    logic [31:0] expected;

    w = $urandom_range(3);
    j = $urandom_range(15);
    h = $urandom_range(1);
    b = $urandom_range(3);
    if (half_count(frame_of_half[half], w, j, h) == 0) begin
      return;
    end
    expected = {pixel_value(frame_of_half[half], w, 8 * h + b + 4, j),
                pixel_value(frame_of_half[half], w, 8 * h + b, j)};
    @(negedge clk);
    axi_en = 1'b1;
    axi_index = {1'(half), 2'(w), 4'(j), 1'(h), 2'(b)};
    #0.5;
    while (axi_hold) begin
      buffer_waits++;
      @(negedge clk);
      #0.5;
    end
    @(negedge clk);
    axi_en = 1'b0;
    @(posedge clk);
    @(negedge clk);
    if (axi_rdata !== expected) begin
      fail($sformatf("buffer read %h, expected %h", axi_rdata, expected));
    end
    buffer_reads++;
  endtask

  // Table words are rewritten with their own values, so the fit sees the
  // same table whichever order the ports take. Some writes aim at the word
  // that port 1 reads in the same cycle.
  task automatic rewrite_table(int n, logic collide);
    logic [8:0] port1_addr [8];
    logic [7:0] port1_en;

    @(negedge clk);
    port1_addr = u_psf_table.b_addr;
    port1_en = u_psf_table.b_en;
    for (int b = 0; b < 8; b++) begin
      if (collide && port1_en[b]) begin
        n = {port1_addr[b][7:2], port1_addr[b][8], 3'(b), port1_addr[b][1:0]};
      end
    end
    table_en = 1'b1;
    table_we = 1'b1;
    table_index = 12'(n);
    table_wdata = psf_word(n);
    #0.5;
    while (table_hold) begin
      table_holds++;
      check_hold(n);
      @(negedge clk);
      #0.5;
    end
    @(negedge clk);
    table_en = 1'b0;
    table_we = 1'b0;
    table_writes++;
  endtask

  task automatic check_hold(int n);
    logic [8:0] port1_addr [8];
    logic [7:0] port1_en;

    port1_addr = u_psf_table.b_addr;
    port1_en = u_psf_table.b_en;
    if (!port1_en[n[4:2]] || port1_addr[n[4:2]] != {n[5], n[11:6], n[1:0]}) begin
      fail($sformatf("table write to word %0d held without a port-1 read of it", n));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    model_start[0] = pack(64000, 7 * 1024 + 300, 8 * 1024 - 200, 640);
    model_start[1] = pack(32000, 12 * 1024, 8 * 1024, 0);
    model_start[2] = pack(16000, 1 * 1024 + 77, 14 * 1024 + 900, -320);
    model_start[3] = pack(64000, 8 * 1024, 300, 64);
    for (int w = 0; w < 4; w++) begin
      model_est[w] = '0;
      model_restart[w] = 1'b1;
      model_lost[w] = 1'b0;
    end

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // PSF table, with a read-back
    for (int n = 0; n < 4096; n++) begin
      @(negedge clk);
      table_en = 1'b1;
      table_we = 1'b1;
      table_index = 12'(n);
      table_wdata = psf_word(n);
    end
    @(negedge clk);
    table_we = 1'b0;
    for (int n = 4095; n >= 4000; n--) begin
      table_index = 12'(n);
      @(negedge clk);
      if (n < 4095 && table_rdata !== psf_word(n + 1)) begin
        fail($sformatf("table word %0d read %h", n + 1, table_rdata));
      end
    end
    table_en = 1'b0;

    fork
      begin
        for (int frame = 0; frame < FRAMES; frame++) begin
          write_frame(frame, frame % 2);
          if (frame == 1) begin
            // Window 3 gets new start values between frames.
            @(negedge clk);
            model_start[3] = pack(48000, 5 * 1024 + 512, 9 * 1024 + 256, 128);
            restart[3] = 1'b1;
            model_restart[3] = 1'b1;
            repeat (2) @(negedge clk);
            restart[3] = 1'b0;
          end
        end
      end
      begin
        // Frames 3 and 4 fill the stalled result port. Seven beats leave
        // before frame 5, which then finds 7 entries free and is dropped.
        // Random back-pressure follows.
        int beats_before;

        wait (frames_fitted == 3);
        wait (expected_beats.size() == 0);
        @(negedge clk);
        res_ready = 1'b0;
        wait (frames_fitted == 5);
        repeat (20) @(negedge clk);
        beats_before = beats_seen;
        while (beats_seen < beats_before + 7) begin
          res_ready = 1'b1;
          @(negedge clk);
        end
        res_ready = 1'b0;
        wait (frames_fitted == 6);
        repeat (50) @(negedge clk);
        while (frames_fitted < FRAMES || expected_beats.size() != 0) begin
          @(negedge clk);
          res_ready = 1'($urandom_range(1));
        end
        res_ready = 1'b1;
      end
      begin
        while (frames_fitted < FRAMES) begin
          @(negedge clk);
          if (feed_active && $urandom_range(7) == 0) begin
            read_buffer(fit_half);
          end
          if (feed_active && $urandom_range(3) == 0) begin
            rewrite_table($urandom_range(4095), $urandom_range(3) == 0);
          end
        end
      end
    join

    wait (expected_beats.size() == 0);
    repeat (20) @(posedge clk);

    if (expected_drops != 1 || drops_seen != 1) begin
      fail($sformatf("drops: expected %0d, saw %0d", expected_drops, drops_seen));
    end
    if (frame_count != FRAMES) begin
      fail($sformatf("frame count %0d", frame_count));
    end
    if (buffer_reads < 10 || table_writes < 100 || table_holds == 0) begin
      fail($sformatf("too little side traffic: %0d reads, %0d writes, %0d holds", buffer_reads,
                     table_writes, table_holds));
    end
    $display("LANES %0d: %0d frames, %0d beats, %0d buffer reads (%0d waits), %0d table writes (%0d held)",
             LANES, frames_fitted, beats_seen, buffer_reads, buffer_waits, table_writes, table_holds);
    finish_bench(errors);
  end

endmodule
