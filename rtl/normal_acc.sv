// ----------------------------------------------------------------------------
// normal_acc.sv - lane sums and normal-equation accumulators
// ----------------------------------------------------------------------------

module normal_acc #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [LANES*504-1:0] lane_terms,
  input  logic                 acc_first,
  input  logic                 acc_last,
  input  logic [1:0]           acc_window,
  output logic                 sums_valid,
  output logic [1:0]           sums_window,
  output logic [671:0]         sums
);

  // Must equal LANE_LATENCY of jac_lane
  localparam int LANE_LATENCY = 5;

  // Widths that hold each sum over 256 pixels, in sum order
  localparam int SUM_WIDTH [14] = '{35, 39, 39, 22, 44, 44, 26, 44, 26, 10, 39, 44, 44, 26};

  // --------------------------------------------------------------------------
  // Pass markers, delayed to meet the lane terms
  // --------------------------------------------------------------------------
  logic [LANE_LATENCY-1:0] first_delay;
  logic [LANE_LATENCY-1:0] last_delay;
  logic [1:0]              window_delay [LANE_LATENCY];
  logic                    first_now;
  logic                    last_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_delay <= '0;
      last_delay  <= '0;
      for (int stage = 0; stage < LANE_LATENCY; stage++) begin
        window_delay[stage] <= 2'd0;
      end
    end else begin
      first_delay <= {first_delay[LANE_LATENCY-2:0], acc_first};
      last_delay  <= {last_delay[LANE_LATENCY-2:0], acc_last};
      window_delay[0] <= acc_window;
      for (int stage = 1; stage < LANE_LATENCY; stage++) begin
        window_delay[stage] <= window_delay[stage-1];
      end
    end
  end

  assign first_now = first_delay[LANE_LATENCY-1];
  assign last_now  = last_delay[LANE_LATENCY-1];

  // --------------------------------------------------------------------------
  // Hand-over strobe
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_valid  <= 1'b0;
      sums_window <= 2'd0;
    end else begin
      sums_valid <= last_now;
      if (last_now) begin
        sums_window <= window_delay[LANE_LATENCY-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------
  // The held sums stay until the next pass ends, so a solver can read them
  // for a whole pass after the strobe.
  for (genvar k = 0; k < 14; k++) begin : term
    localparam int WIDTH = SUM_WIDTH[k];

    logic signed [WIDTH-1:0] lane_total;
    logic signed [WIDTH-1:0] running;
    logic signed [WIDTH-1:0] next_total;
    logic signed [WIDTH-1:0] held;

    always_comb begin
      lane_total = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_total = lane_total + WIDTH'($signed(lane_terms[lane*504 + k*36 +: 36]));
      end
    end

    assign next_total = first_now ? lane_total : running + lane_total;

    always_ff @(posedge clk) begin
      running <= next_total;
      if (last_now) begin
        held <= next_total;
      end
    end

    assign sums[k*48 +: 48] = 48'(held);
  end

endmodule
