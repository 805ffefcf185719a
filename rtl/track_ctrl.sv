// ----------------------------------------------------------------------------
// track_ctrl.sv - frame start, pass schedule and window estimates
// ----------------------------------------------------------------------------

module track_ctrl #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 frame_ready,
  input  logic                 frame_half,
  input  logic [3:0]           frame_incomplete,
  input  logic [3:0]           frame_overflow,
  output logic                 release_en,
  output logic                 release_half,

  input  logic [4*32-1:0]      start_xy,
  input  logic [4*24-1:0]      start_f,
  input  logic [4*24-1:0]      start_b,
  input  logic [3:0]           restart,
  output logic                 fit_busy,
  output logic [31:0]          frame_count,

  output logic                 fit_half,
  output logic                 feed_active,
  output logic                 feed_first,
  output logic [1:0]           feed_window,
  output logic [8:0]           feed_index,
  output logic                 pass_load,
  output logic [7:0]           pass_offset_x,
  output logic [7:0]           pass_offset_y,

  input  logic [LANES-1:0]     lane_valid,
  output logic [7:0]           lane_frac_x,
  output logic [7:0]           lane_frac_y,
  output logic [23:0]          lane_flux,
  output logic [23:0]          lane_background,
  output logic                 acc_first,
  output logic                 acc_last,
  output logic [1:0]           acc_window,

  input  logic                 sums_valid,
  input  logic [1:0]           sums_window,
  output logic [1:0]           solver_start,
  output logic [1:0]           solver_window,
  output logic [87:0]          solver_est,
  output logic                 solver_last_iter,
  input  logic [1:0]           solver_busy,
  input  logic [1:0]           solver_done,
  input  logic [2*2-1:0]       solver_out_window,
  input  logic [2*88-1:0]      solver_out_est,
  input  logic [1:0]           solver_singular,
  input  logic [1:0]           solver_outside,
  input  logic [1:0]           solver_small_step,

  output logic                 result_valid,
  output logic [7:0]           result_number,
  output logic [4*88-1:0]      result_est,
  output logic [4*5-1:0]       result_flags,
  output logic [4*4-1:0]       result_iterations,
  output logic [4*9-1:0]       result_pixels,
  input  logic                 result_taken
);

  localparam int PASSES       = 32;
  localparam int ITERATIONS   = 8;
  localparam int FEED_LATENCY = 5;

  // --------------------------------------------------------------------------
  // Frame control
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    FIT,
    HANDOFF
  } state_t;

  state_t     state;
  logic       pending;
  logic       pending_half;
  logic [3:0] pending_incomplete;
  logic [3:0] pending_overflow;
  logic [3:0] incomplete;
  logic [3:0] overflow;
  logic [3:0] lost;
  logic [3:0] singular;
  logic [3:0] converged;
  logic [3:0] restart_due;
  logic       fit_start;
  logic       fit_end;
  logic       results_done;

  assign fit_start = (state == IDLE) && pending;
  assign fit_end   = (state == HANDOFF) && result_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_half <= 1'b0;
      pending_incomplete <= '0;
      pending_overflow <= '0;
    end else if (frame_ready) begin
      pending <= 1'b1;
      pending_half <= frame_half;
      pending_incomplete <= frame_incomplete;
      pending_overflow <= frame_overflow;
    end else if (fit_start) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (pending) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= FIT;
        end
        FIT: begin
          if (results_done) begin
            state <= HANDOFF;
          end
        end
        default: begin
          if (result_taken) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_half <= 1'b0;
      incomplete <= '0;
      overflow <= '0;
    end else if (fit_start) begin
      fit_half <= pending_half;
      incomplete <= pending_incomplete;
      overflow <= pending_overflow;
    end
  end

  // The frame count steps at most once a frame, so the carry out of its low
  // half is registered ahead and the two halves add apart.
  logic low_count_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
      low_count_full <= 1'b0;
      release_en <= 1'b0;
    end else begin
      release_en <= fit_end;
      low_count_full <= frame_count[15:0] == 16'hFFFF;
      if (release_en) begin
        frame_count[15:0] <= frame_count[15:0] + 16'd1;
      end
      if (release_en && low_count_full) begin
        frame_count[31:16] <= frame_count[31:16] + 16'd1;
      end
    end
  end

  assign release_half = fit_half;
  assign fit_busy     = pending || state != IDLE;

  // A window starts from its start values after reset, after a write to its
  // origin or start registers, and after a frame in which it was lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_due <= '1;
    end else begin
      for (int w = 0; w < 4; w++) begin
        if (restart[w] || (fit_end && lost[w])) begin
          restart_due[w] <= 1'b1;
        end else if (fit_start) begin
          restart_due[w] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pass generator
  // --------------------------------------------------------------------------
  // Passes run back to back, window k mod 4 in pass k. The feeder and the PSF
  // table take FEED_LATENCY cycles from here to the lane inputs.
  logic [4:0]  pass;
  logic        feed_last;
  logic [1:0]  next_window;
  logic [87:0] est [4];
  logic [7:0]  pass_frac_x;
  logic [7:0]  pass_frac_y;
  logic [23:0] pass_flux;
  logic [23:0] pass_background;
  logic [3:0]  est_pending;

  assign next_window = feed_window + 2'd1;

  // feed_last and pass_load are registered a cycle ahead, because they load
  // the next pass into wide registers. feed_window is set to 3 in the cycle
  // before the first pass, so that the first load takes window 0 too.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_active <= 1'b0;
      feed_first <= 1'b0;
      feed_window <= '0;
      feed_index <= '0;
      feed_last <= 1'b0;
      pass_load <= 1'b0;
      pass <= '0;
    end else if (fit_start) begin
      feed_window <= 2'd3;
      pass_load <= 1'b1;
    end else if (state == LOAD) begin
      feed_active <= 1'b1;
      feed_first <= 1'b1;
      feed_window <= '0;
      feed_index <= '0;
      feed_last <= 1'b0;
      pass_load <= 1'b0;
      pass <= '0;
    end else if (feed_active && feed_last) begin
      feed_active <= pass != 5'(PASSES - 1);
      feed_first <= 1'b1;
      feed_window <= next_window;
      feed_index <= '0;
      feed_last <= 1'b0;
      pass_load <= 1'b0;
      pass <= pass + 5'd1;
    end else if (feed_active) begin
      feed_first <= 1'b0;
      feed_index <= feed_index + 9'(LANES);
      feed_last <= feed_index >= 9'(256 - 2 * LANES);
      pass_load <= feed_index >= 9'(256 - 2 * LANES) && pass != 5'(PASSES - 1);
    end
  end

  logic [87:0] load_est;

  assign load_est      = est[next_window];
  assign pass_offset_x = load_est[39:32];
  assign pass_offset_y = load_est[55:48];

  always_ff @(posedge clk) begin
    if (pass_load) begin
      pass_frac_x <= load_est[31:24];
      pass_frac_y <= load_est[47:40];
      pass_flux <= load_est[23:0];
      pass_background <= load_est[79:56];
    end
  end

  // --------------------------------------------------------------------------
  // Lane side, FEED_LATENCY cycles behind the generator
  // --------------------------------------------------------------------------
  logic       first_delay [FEED_LATENCY];
  logic       last_delay [FEED_LATENCY];
  logic [1:0] window_delay [FEED_LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_delay <= '{default: 1'b0};
      last_delay <= '{default: 1'b0};
      window_delay <= '{default: 2'd0};
    end else begin
      first_delay[0] <= feed_active && feed_first;
      last_delay[0] <= feed_active && feed_last;
      window_delay[0] <= feed_window;
      first_delay[1:FEED_LATENCY-1] <= first_delay[0:FEED_LATENCY-2];
      last_delay[1:FEED_LATENCY-1] <= last_delay[0:FEED_LATENCY-2];
      window_delay[1:FEED_LATENCY-1] <= window_delay[0:FEED_LATENCY-2];
    end
  end

  assign acc_first  = first_delay[FEED_LATENCY-1];
  assign acc_last   = last_delay[FEED_LATENCY-1];
  assign acc_window = window_delay[FEED_LATENCY-1];

  // The generator loads the next pass's estimate at least one pass later, so
  // the pass registers still hold this pass's values here.
  always_ff @(posedge clk) begin
    if (first_delay[FEED_LATENCY-2]) begin
      lane_frac_x <= pass_frac_x;
      lane_frac_y <= pass_frac_y;
      lane_flux <= pass_flux;
      lane_background <= pass_background;
    end
  end

  // Valid pixels of a pass, the window's N
  logic [8:0] pixel_sum;
  logic [8:0] pixel_total;
  logic [8:0] pixels [4];

  always_comb begin
    pixel_sum = '0;
    for (int k = 0; k < LANES; k++) begin
      pixel_sum = pixel_sum + 9'(lane_valid[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_total <= '0;
      pixels <= '{default: 9'd0};
    end else begin
      if (acc_first) begin
        pixel_total <= pixel_sum;
      end else begin
        pixel_total <= pixel_total + pixel_sum;
      end
      if (acc_last) begin
        pixels[acc_window] <= acc_first ? pixel_sum : pixel_total + pixel_sum;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Solver hand-off
  // --------------------------------------------------------------------------
  // Windows 0 and 2 go to solver 0, windows 1 and 3 to solver 1, so pass k
  // goes to solver k mod 2.
  logic [4:0] sums_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_count <= '0;
    end else if (fit_start) begin
      sums_count <= '0;
    end else if (sums_valid) begin
      sums_count <= sums_count + 5'd1;
    end
  end

  assign solver_start[0]  = sums_valid && !sums_window[0];
  assign solver_start[1]  = sums_valid && sums_window[0];
  assign solver_window    = sums_window;
  assign solver_est       = est[sums_window];
  assign solver_last_iter = sums_count[4:2] == 3'(ITERATIONS - 1);

  // --------------------------------------------------------------------------
  // Estimates and flags
  // --------------------------------------------------------------------------
  logic [3:0] iterations [4];
  logic [3:0] results [4];

  for (genvar w = 0; w < 4; w++) begin : window_state
    localparam int S = w % 2;

    logic        done;
    logic        failed;
    logic [87:0] start_est;

    assign done      = solver_done[S] && solver_out_window[S*2 +: 2] == 2'(w);
    assign failed    = solver_singular[S] || solver_outside[S];
    assign start_est = {8'd0, start_b[w*24 +: 24], start_xy[w*32 +: 32], start_f[w*24 +: 24]};

    always_ff @(posedge clk) begin
      if (fit_start && restart_due[w]) begin
        est[w] <= start_est;
      end else if (done && !lost[w] && !failed) begin
        est[w] <= solver_out_est[S*88 +: 88];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lost[w] <= 1'b0;
        singular[w] <= 1'b0;
        converged[w] <= 1'b0;
        iterations[w] <= '0;
        results[w] <= '0;
      end else if (fit_start) begin
        lost[w] <= 1'b0;
        singular[w] <= 1'b0;
        converged[w] <= 1'b0;
        iterations[w] <= '0;
        results[w] <= '0;
      end else if (done) begin
        results[w] <= results[w] + 4'd1;
        if (!lost[w]) begin
          lost[w] <= failed;
          singular[w] <= solver_singular[S];
          if (!failed) begin
            iterations[w] <= iterations[w] + 4'd1;
          end
          converged[w] <= !failed && solver_small_step[S] && results[w] == 4'(ITERATIONS - 1);
        end
      end
    end

    // A pass reads its estimate when the generator loads the pass, so the
    // previous solve of the window must have been written by then.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        est_pending[w] <= 1'b0;
      end else if (done) begin
        est_pending[w] <= 1'b0;
      end else if (fit_start) begin
        est_pending[w] <= 1'b0;
      end else if (feed_active && feed_first && feed_window == 2'(w)) begin
        est_pending[w] <= 1'b1;
      end
    end

    assign result_est[w*88 +: 88]      = est[w];
    assign result_flags[w*5 +: 5]      = {overflow[w], singular[w], incomplete[w], lost[w], converged[w]};
    assign result_iterations[w*4 +: 4] = iterations[w];
    assign result_pixels[w*9 +: 9]     = pixels[w];
  end

  assign results_done  = !feed_active && results[0] == 4'(ITERATIONS) && results[1] == 4'(ITERATIONS)
                         && results[2] == 4'(ITERATIONS) && results[3] == 4'(ITERATIONS);
  assign result_valid  = state == HANDOFF;
  assign result_number = frame_count[7:0];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Each solver takes every second pass and must be idle when the next one
  // arrives.
  for (genvar s = 0; s < 2; s++) begin : solver_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     solver_start[s] |-> !solver_busy[s]);
  end

  // A window's solve must be written back before its next pass loads the
  // estimate.
  assert property (@(posedge clk) disable iff (!rst_n)
                   feed_active && feed_last && pass != 5'(PASSES - 1) |-> !est_pending[next_window]);

  // Capture hands over at most one frame ahead of the fit.
  assert property (@(posedge clk) disable iff (!rst_n)
                   frame_ready |-> !pending || fit_start);

endmodule
