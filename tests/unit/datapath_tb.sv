// ----------------------------------------------------------------------------
// datapath_tb.sv - lanes, accumulators and solver against the model
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module datapath_tb #(
  parameter int LANES = 4
);

  localparam int MAX_PASSES   = 1024;
  localparam int MAX_CASES    = 16;
  localparam int PASS_CYCLES  = (256 + LANES - 1) / LANES;
  localparam int DRAIN_CYCLES = 6;
  localparam int ITERATIONS   = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.7615 clk = ~clk;

  // --------------------------------------------------------------------------
  // Lanes, accumulators and one solver
  // --------------------------------------------------------------------------
  logic [LANES-1:0]     pix_valid = '0;
  logic [15:0]          pix_value [LANES];
  logic [31:0]          psf_word [LANES];
  logic [7:0]           frac_x = 8'd0;
  logic [7:0]           frac_y = 8'd0;
  logic [23:0]          flux = 24'd0;
  logic [23:0]          background = 24'd0;
  logic [LANES*504-1:0] lane_terms;
  logic                 acc_first = 1'b0;
  logic                 acc_last = 1'b0;
  logic [1:0]           acc_window = 2'd0;
  logic                 sums_valid;
  logic [1:0]           sums_window;
  logic [671:0]         sums;

  logic                 solve_start = 1'b0;
  logic [87:0]          solve_est = '0;
  logic                 busy;
  logic                 done;
  logic [1:0]           out_window;
  logic [87:0]          out_est;
  logic                 out_singular;
  logic                 out_outside;
  logic                 out_small_step;

  for (genvar k = 0; k < LANES; k++) begin : lane
    jac_lane unit (
      .clk        (clk),
      .rst_n      (rst_n),
      .pix_valid  (pix_valid[k]),
      .pix_value  (pix_value[k]),
      .psf_word   (psf_word[k]),
      .frac_x     (frac_x),
      .frac_y     (frac_y),
      .flux       (flux),
      .background (background),
      .terms      (lane_terms[k*504 +: 504])
    );
  end

  normal_acc #(.LANES(LANES)) accumulator (
    .clk         (clk),
    .rst_n       (rst_n),
    .lane_terms  (lane_terms),
    .acc_first   (acc_first),
    .acc_last    (acc_last),
    .acc_window  (acc_window),
    .sums_valid  (sums_valid),
    .sums_window (sums_window),
    .sums        (sums)
  );

  nls_solver solver (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (solve_start),
    .in_window      (2'd0),
    .in_sums        (sums),
    .in_est         (solve_est),
    .in_last_iter   (1'b0),
    .busy           (busy),
    .done           (done),
    .out_window     (out_window),
    .out_est        (out_est),
    .out_singular   (out_singular),
    .out_outside    (out_outside),
    .out_small_step (out_small_step)
  );

  // --------------------------------------------------------------------------
  // Vectors: passes with their sums, then whole window fits
  // --------------------------------------------------------------------------
  logic [48:0]  pass_pixels [MAX_PASSES*256];
  logic [64:0]  pass_params [MAX_PASSES];
  logic [671:0] pass_sums [MAX_PASSES];
  logic [31:0]  table_words [4096];
  logic [128:0] cases [MAX_CASES];
  logic [16:0]  case_pixels [MAX_CASES*256];
  logic [87:0]  case_estimates [MAX_CASES*ITERATIONS];
  string        vector_dir;
  int           pass_count = 0;

  initial begin
    for (int index = 0; index < MAX_PASSES; index++) begin
      pass_params[index] = '0;
    end
    for (int index = 0; index < MAX_CASES; index++) begin
      cases[index] = '0;
    end
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = ".";
    end
    $readmemh({vector_dir, "/lane_pixels.hex"}, pass_pixels);
    $readmemh({vector_dir, "/lane_params.hex"}, pass_params);
    $readmemh({vector_dir, "/lane_sums.hex"}, pass_sums);
    $readmemh({vector_dir, "/psf_table.hex"}, table_words);
    $readmemh({vector_dir, "/fit_cases.hex"}, cases);
    $readmemh({vector_dir, "/fit_pixels.hex"}, case_pixels);
    $readmemh({vector_dir, "/fit_estimates.hex"}, case_estimates);
    while (pass_count < MAX_PASSES && pass_params[pass_count][64]) begin
      pass_count++;
    end
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Pass checks: sums, window, drain latency, sums held until the next pass
  // --------------------------------------------------------------------------
  int           passed = 0;
  int           failed = 0;
  bit           checking_passes = 1'b1;
  int           last_cycles [$];
  int           received = 0;
  int           drain_max = 0;
  logic [671:0] held_sums;

  always @(negedge clk) begin
    if (rst_n && checking_passes && sums_valid) begin
      int drain;
      drain = cycle - last_cycles.pop_front();
      if (drain > drain_max) begin
        drain_max = drain;
      end
      if (sums == pass_sums[received] && sums_window == 2'(received) && drain == DRAIN_CYCLES) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("MISMATCH pass %0d: window %0d, drain %0d", received, sums_window, drain);
          for (int k = 0; k < 14; k++) begin
            if (sums[k*48 +: 48] != pass_sums[received][k*48 +: 48]) begin
              $display("  sum %0d: %h expected %h", k, sums[k*48 +: 48], pass_sums[received][k*48 +: 48]);
            end
          end
        end
      end
      held_sums = sums;
      received++;
    end else if (checking_passes && received > 0 && sums != held_sums) begin
      failed++;
      $display("sums of pass %0d changed before the next strobe", received - 1);
      held_sums = sums;
    end
  end

  // --------------------------------------------------------------------------
  // Pass driver
  // --------------------------------------------------------------------------
  // Lane k takes window pixel q = beat * LANES + k; pixels past 255 are masked
  // with ones on their other inputs.
  task automatic drive_pass(input logic [87:0] est, input logic [1:0] window,
                            input int pixel_base, input bit from_table);
    frac_x = est[31:24];
    frac_y = est[47:40];
    flux = est[23:0];
    background = est[79:56];
    acc_window = window;
    for (int beat = 0; beat < PASS_CYCLES; beat++) begin
      acc_first = beat == 0;
      acc_last = beat == PASS_CYCLES - 1;
      for (int k = 0; k < LANES; k++) begin
        int q;
        q = beat * LANES + k;
        if (q >= 256) begin
          pix_valid[k] = 1'b0;
          pix_value[k] = 16'hFFFF;
          psf_word[k] = 32'hFFFFFFFF;
        end else if (from_table) begin
          pix_valid[k] = case_pixels[pixel_base + q][16];
          pix_value[k] = case_pixels[pixel_base + q][15:0];
          psf_word[k] = sample_word(q % 16, q / 16, est);
        end else begin
          pix_valid[k] = pass_pixels[pixel_base + q][48];
          pix_value[k] = pass_pixels[pixel_base + q][47:32];
          psf_word[k] = pass_pixels[pixel_base + q][31:0];
        end
      end
      if (acc_last) begin
        last_cycles.push_back(cycle);
      end
      @(negedge clk);
    end
    acc_first = 1'b0;
    acc_last = 1'b0;
    pix_valid = '0;
  endtask

  // PSF sample of a window pixel, zero out of range
  function automatic logic [31:0] sample_word(input int i, input int j, input logic [87:0] est);
    int u;
    int v;
    u = 32 + 4 * i - int'($signed(est[39:24]) >>> 8);
    v = 32 + 4 * j - int'($signed(est[55:40]) >>> 8);
    if (u < 0 || u > 63 || v < 0 || v > 63) begin
      return 32'd0;
    end
    return table_words[v * 64 + u];
  endfunction

  // --------------------------------------------------------------------------
  // Window fit, eight iterations with the lost-star freeze
  // --------------------------------------------------------------------------
  task automatic fit_case(input int index);
    logic [87:0] est;
    logic        lost;
    logic        singular_seen;
    logic        converged;
    int          applied;
    bit          match;
    real         error_x;
    real         error_y;

    est = cases[index][127:40];
    lost = 1'b0;
    singular_seen = 1'b0;
    converged = 1'b0;
    applied = 0;
    match = 1'b1;

    for (int iteration = 0; iteration < ITERATIONS; iteration++) begin
      drive_pass(est, 2'd0, index * 256, 1'b1);
      while (!sums_valid) begin
        @(negedge clk);
      end
      solve_est = est;
      solve_start = 1'b1;
      @(negedge clk);
      solve_start = 1'b0;
      while (!done) begin
        @(negedge clk);
      end

      if (!lost) begin
        if (out_singular || out_outside) begin
          lost = 1'b1;
          singular_seen = out_singular;
        end else begin
          est = out_est;
          applied++;
          converged = iteration == ITERATIONS - 1 && out_small_step;
        end
      end
      if (est != case_estimates[index*ITERATIONS + iteration]) begin
        match = 1'b0;
        $display("case %0d iteration %0d: %h, expected %h", index, iteration, est,
                 case_estimates[index*ITERATIONS + iteration]);
      end
    end

    error_x = real'($signed(est[39:24])) / 1024.0 - real'(cases[index][39:24]) / 1024.0;
    error_y = real'($signed(est[55:40])) / 1024.0 - real'(cases[index][23:8]) / 1024.0;
    $display("case %0d: F %0d counts, position error %.4f %.4f px, converged %b lost %b singular %b iterations %0d",
             index, $signed(est[23:0]) / 64, error_x, error_y, converged, lost, singular_seen, applied);
    if ({converged, lost, singular_seen} != cases[index][7:5] || applied != int'(cases[index][3:0])) begin
      match = 1'b0;
      $display("case %0d: flags differ from the model", index);
    end
    if (converged && (error_x > 0.05 || error_x < -0.05 || error_y > 0.05 || error_y < -0.05)) begin
      match = 1'b0;
      $display("case %0d: converged more than 0.05 px away", index);
    end
    if (match) begin
      passed++;
    end else begin
      failed++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    int case_count;

    for (int k = 0; k < LANES; k++) begin
      pix_value[k] = 16'd0;
      psf_word[k] = 32'd0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Passes back to back, with an idle gap before some
    for (int pass = 0; pass < pass_count; pass++) begin
      if (pass % 7 == 3) begin
        repeat (pass % 5) @(negedge clk);
      end
      drive_pass({8'd0, pass_params[pass][23:0], 8'd0, pass_params[pass][55:48],
                  8'd0, pass_params[pass][63:56], pass_params[pass][47:24]}, 2'(pass), pass * 256, 1'b0);
    end
    repeat (DRAIN_CYCLES + 4) @(negedge clk);
    checking_passes = 1'b0;
    if (received != pass_count || pass_count == 0) begin
      $display("%0d of %0d passes handed over", received, pass_count);
      failed++;
    end
    $display("FIGURE drain_cycles %0d", drain_max);

    case_count = 0;
    for (int index = 0; index < MAX_CASES && cases[index][128]; index++) begin
      fit_case(index);
      case_count++;
    end
    if (case_count == 0) begin
      $display("no fit cases read from %s", vector_dir);
      failed++;
    end

    $display("lanes %0d, %0d cycles a pass", LANES, PASS_CYCLES);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("datapath bench failed");
    end
    $finish;
  end

endmodule
