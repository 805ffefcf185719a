// ----------------------------------------------------------------------------
// nls_solver_tb.sv - solver against the reference model, bit for bit
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module nls_solver_tb;

  localparam int MAX_VECTORS   = 8192;
  localparam int READ_WINDOW   = 15;
  localparam int LATENCY_LIMIT = 100;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [1:0]   in_window = 2'd0;
  logic [671:0] in_sums = '0;
  logic [87:0]  in_est = '0;
  logic         in_last_iter = 1'b0;
  logic         busy;
  logic         done;
  logic [1:0]   out_window;
  logic [87:0]  out_est;
  logic         out_singular;
  logic         out_outside;
  logic         out_small_step;

  always #4.7615 clk = ~clk;

  nls_solver dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .in_window      (in_window),
    .in_sums        (in_sums),
    .in_est         (in_est),
    .in_last_iter   (in_last_iter),
    .busy           (busy),
    .done           (done),
    .out_window     (out_window),
    .out_est        (out_est),
    .out_singular   (out_singular),
    .out_outside    (out_outside),
    .out_small_step (out_small_step)
  );

  // --------------------------------------------------------------------------
  // Vectors: {present, sums, est, expected est, singular, outside, small}
  // --------------------------------------------------------------------------
  logic [851:0] vectors [MAX_VECTORS];
  string        vector_dir;

  initial begin
    for (int index = 0; index < MAX_VECTORS; index++) begin
      vectors[index] = '0;
    end
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = ".";
    end
    $readmemh({vector_dir, "/solver_vectors.hex"}, vectors);
  end

  // --------------------------------------------------------------------------
  // Cycle count
  // --------------------------------------------------------------------------
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Stimulus and checks
  // --------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;
  int latency_min = 1 << 30;
  int latency_max = 0;
  int interval_min = 1 << 30;
  int last_start = -1;
  int start_cycle;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int index = 0; index < MAX_VECTORS && vectors[index][851]; index++) begin
      logic [851:0] vector;
      logic [87:0]  expected_est;
      logic [2:0]   expected_flags;
      int           latency;

      vector = vectors[index];
      expected_est = vector[90:3];
      expected_flags = vector[2:0];

      // Next start as soon as the solver is free
      while (busy) begin
        @(negedge clk);
      end
      in_sums = vector[850:179];
      in_est = vector[178:91];
      in_window = 2'(index);
      in_last_iter = index[0];
      start = 1'b1;
      start_cycle = cycle;
      if (last_start >= 0 && start_cycle - last_start < interval_min) begin
        interval_min = start_cycle - last_start;
      end
      last_start = start_cycle;
      @(negedge clk);
      start = 1'b0;

      // The sums must be read within their window, the estimate at start
      for (int wait_cycle = 1; !done; wait_cycle++) begin
        if (wait_cycle == READ_WINDOW) begin
          in_sums = ~in_sums;
          in_est = ~in_est;
        end
        if (wait_cycle > 2 * LATENCY_LIMIT) begin
          break;
        end
        @(negedge clk);
      end

      latency = cycle - start_cycle;
      if (latency < latency_min) begin
        latency_min = latency;
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end

      if (done && out_est == expected_est && out_window == 2'(index)
          && {out_singular, out_outside, out_small_step} == expected_flags) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("MISMATCH vector %0d: est %h expected %h, flags %b expected %b, done %b",
              index, out_est, expected_est,
              {out_singular, out_outside, out_small_step}, expected_flags, done);
        end
      end
      @(negedge clk);
    end

    if (passed + failed == 0) begin
      $display("no vectors read from %s", vector_dir);
      failed = 1;
    end
    if (latency_max > LATENCY_LIMIT || latency_min != latency_max) begin
      $display("latency %0d to %0d cycles, limit %0d", latency_min, latency_max, LATENCY_LIMIT);
      failed++;
    end
    $display("FIGURE solver_latency %0d", latency_max);
    $display("FIGURE solver_interval %0d", interval_min);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("solver bench failed");
    end
    $finish;
  end

endmodule
