// ----------------------------------------------------------------------------
// nls_solver.sv - scaled LDL^T solve and estimate update
// ----------------------------------------------------------------------------

module nls_solver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [1:0]   in_window,
  input  logic [671:0] in_sums,
  input  logic [87:0]  in_est,
  input  logic         in_last_iter,
  output logic         busy,
  output logic         done,
  output logic [1:0]   out_window,
  output logic [87:0]  out_est,
  output logic         out_singular,
  output logic         out_outside,
  output logic         out_small_step
);

  localparam logic [6:0] LAST_STEP = 7'd92;

  // Register file: w and pivots 0-9 in sum order, right-hand side and
  // solution 10-13, unit lower triangle 14-19
  localparam logic [4:0] W00 = 5'd0;
  localparam logic [4:0] W10 = 5'd1;
  localparam logic [4:0] W20 = 5'd2;
  localparam logic [4:0] W30 = 5'd3;
  localparam logic [4:0] W11 = 5'd4;
  localparam logic [4:0] W21 = 5'd5;
  localparam logic [4:0] W31 = 5'd6;
  localparam logic [4:0] W22 = 5'd7;
  localparam logic [4:0] W32 = 5'd8;
  localparam logic [4:0] W33 = 5'd9;
  localparam logic [4:0] Z0  = 5'd10;
  localparam logic [4:0] Z1  = 5'd11;
  localparam logic [4:0] Z2  = 5'd12;
  localparam logic [4:0] Z3  = 5'd13;

  // Coefficient operands: L registers 14-19 or the reciprocal
  localparam logic [2:0] L10   = 3'd0;
  localparam logic [2:0] L20   = 3'd1;
  localparam logic [2:0] L30   = 3'd2;
  localparam logic [2:0] L21   = 3'd3;
  localparam logic [2:0] L31   = 3'd4;
  localparam logic [2:0] L32   = 3'd5;
  localparam logic [2:0] RECIP = 3'd7;

  typedef struct packed {
    logic       issue;
    logic       scale;
    logic       wide;
    logic [2:0] coef;
    logic [4:0] data;
    logic [4:0] dest;
  } micro_op_t;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  // The decodes of the step below are registered, so they are taken from the
  // value that the step is about to have.
  logic [6:0] step;
  logic [6:0] step_next;
  logic       busy_next;

  assign busy_next = start || (busy && !done);
  assign step_next = start ? 7'd1 : busy_next ? step + 7'd1 : step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= 7'd0;
    end else begin
      busy <= busy_next;
      done <= busy && step == LAST_STEP;
      step <= step_next;
    end
  end

  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n) start |-> !busy);

  // --------------------------------------------------------------------------
  // Schedule of multiplier operations
  // --------------------------------------------------------------------------
  // An operand may be read 4 cycles after the operation that writes it, and
  // two updates of one register must issue at least 2 cycles apart, since
  // the base is read a cycle before the result is written. The
  // reciprocal of pivot j is ready 12 cycles after its start (3, 23, 43, 63).
  function automatic micro_op_t schedule(input logic [6:0] at);
    case (at)
      7'd15:   return '{1'b1, 1'b1, 1'b1, RECIP, W10, 5'd14};
      7'd16:   return '{1'b1, 1'b1, 1'b1, RECIP, W20, 5'd15};
      7'd17:   return '{1'b1, 1'b1, 1'b1, RECIP, W30, 5'd16};
      7'd19:   return '{1'b1, 1'b0, 1'b0, L10,   W10, W11};
      7'd20:   return '{1'b1, 1'b0, 1'b0, L20,   W10, W21};
      7'd21:   return '{1'b1, 1'b0, 1'b0, L30,   W10, W31};
      7'd22:   return '{1'b1, 1'b0, 1'b0, L20,   W20, W22};
      7'd23:   return '{1'b1, 1'b0, 1'b0, L30,   W20, W32};
      7'd24:   return '{1'b1, 1'b0, 1'b0, L30,   W30, W33};
      7'd25:   return '{1'b1, 1'b0, 1'b0, L10,   Z0,  Z1};
      7'd26:   return '{1'b1, 1'b0, 1'b0, L20,   Z0,  Z2};
      7'd27:   return '{1'b1, 1'b0, 1'b0, L30,   Z0,  Z3};
      7'd28:   return '{1'b1, 1'b1, 1'b0, RECIP, Z0,  Z0};
      7'd35:   return '{1'b1, 1'b1, 1'b1, RECIP, W21, 5'd17};
      7'd36:   return '{1'b1, 1'b1, 1'b1, RECIP, W31, 5'd18};
      7'd39:   return '{1'b1, 1'b0, 1'b0, L21,   W21, W22};
      7'd40:   return '{1'b1, 1'b0, 1'b0, L31,   W21, W32};
      7'd41:   return '{1'b1, 1'b0, 1'b0, L31,   W31, W33};
      7'd42:   return '{1'b1, 1'b0, 1'b0, L21,   Z1,  Z2};
      7'd43:   return '{1'b1, 1'b0, 1'b0, L31,   Z1,  Z3};
      7'd44:   return '{1'b1, 1'b1, 1'b0, RECIP, Z1,  Z1};
      7'd55:   return '{1'b1, 1'b1, 1'b1, RECIP, W32, 5'd19};
      7'd59:   return '{1'b1, 1'b0, 1'b0, L32,   W32, W33};
      7'd60:   return '{1'b1, 1'b0, 1'b0, L32,   Z2,  Z3};
      7'd61:   return '{1'b1, 1'b1, 1'b0, RECIP, Z2,  Z2};
      7'd75:   return '{1'b1, 1'b1, 1'b0, RECIP, Z3,  Z3};
      7'd79:   return '{1'b1, 1'b0, 1'b0, L32,   Z3,  Z2};
      7'd80:   return '{1'b1, 1'b0, 1'b0, L31,   Z3,  Z1};
      7'd81:   return '{1'b1, 1'b0, 1'b0, L30,   Z3,  Z0};
      7'd83:   return '{1'b1, 1'b0, 1'b0, L21,   Z2,  Z1};
      7'd84:   return '{1'b1, 1'b0, 1'b0, L20,   Z2,  Z0};
      7'd87:   return '{1'b1, 1'b0, 1'b0, L10,   Z1,  Z0};
      default: return '{1'b0, 1'b0, 1'b0, L10,   W00, W00};
    endcase
  endfunction

  micro_op_t op;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op <= '0;
    end else begin
      op <= schedule(step_next);
    end
  end

  // --------------------------------------------------------------------------
  // Sum scaling
  // --------------------------------------------------------------------------
  logic [19:0] unknown_exp;
  logic [6:0]  rhs_peak;
  logic        scaled_write;
  logic [3:0]  scaled_index;
  logic [23:0] scaled_value;

  sum_scaler scaler (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .step         (step),
    .in_sums      (in_sums),
    .unknown_exp  (unknown_exp),
    .rhs_peak     (rhs_peak),
    .write_enable (scaled_write),
    .write_index  (scaled_index),
    .write_value  (scaled_value)
  );

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------
  logic signed [23:0] regs [20];
  logic               result_write;
  logic [4:0]         result_dest;
  logic signed [23:0] result_value;

  always_ff @(posedge clk) begin
    if (scaled_write) begin
      regs[5'(scaled_index)] <= scaled_value;
    end else if (result_write) begin
      regs[result_dest] <= result_value;
    end
  end

  // --------------------------------------------------------------------------
  // Pivot reciprocals
  // --------------------------------------------------------------------------
  logic               recip_start;
  logic signed [23:0] pivot;
  logic [22:0]        recip_mantissa;
  logic [4:0]         recip_exponent;
  logic               singular;

  logic [1:0] pivot_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recip_start <= 1'b0;
      pivot_index <= 2'd0;
    end else begin
      recip_start <= 1'b1;
      case (step_next)
        7'd3:    pivot_index <= 2'd0;
        7'd23:   pivot_index <= 2'd1;
        7'd43:   pivot_index <= 2'd2;
        7'd63:   pivot_index <= 2'd3;
        default: recip_start <= 1'b0;
      endcase
    end
  end

  always_comb begin
    case (pivot_index)
      2'd0:    pivot = regs[W00];
      2'd1:    pivot = regs[W11];
      2'd2:    pivot = regs[W22];
      default: pivot = regs[W33];
    endcase
  end

  recip_unit recip (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (recip_start),
    .divisor  (pivot[22:0]),
    .mantissa (recip_mantissa),
    .exponent (recip_exponent)
  );

  always_ff @(posedge clk) begin
    if (start) begin
      singular <= 1'b0;
    end else if (recip_start && pivot < 24'sd1024) begin
      singular <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier pipeline: issue, partial products, product, result
  // --------------------------------------------------------------------------
  logic signed [23:0] coefficient;

  always_comb begin
    case (op.coef)
      L10:     coefficient = regs[14];
      L20:     coefficient = regs[15];
      L30:     coefficient = regs[16];
      L21:     coefficient = regs[17];
      L31:     coefficient = regs[18];
      L32:     coefficient = regs[19];
      default: coefficient = $signed({1'b0, recip_mantissa});
    endcase
  end

  logic               issue_valid;
  logic               issue_scale;
  logic [4:0]         issue_dest;
  logic [4:0]         issue_shift;
  logic signed [23:0] issue_coef;
  logic signed [23:0] issue_data;

  logic               partial_valid;
  logic               partial_scale;
  logic [4:0]         partial_dest;
  logic [4:0]         partial_shift;
  logic signed [30:0] partial [4];

  logic               product_valid;
  logic               product_scale;
  logic [4:0]         product_dest;
  logic [4:0]         product_shift;
  logic signed [47:0] product;
  logic signed [23:0] product_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid   <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      issue_valid   <= op.issue;
      partial_valid <= issue_valid;
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_scale <= op.scale;
    issue_dest  <= op.dest;
    issue_shift <= op.scale ? recip_exponent + (op.wide ? 5'd5 : 5'd0) : 5'd17;
    issue_coef  <= coefficient;
    issue_data  <= read_reg(op.data);
  end

  // The product is formed from four 6-bit slices of the data word, summed
  // in the next cycle, because a whole 24 x 24 product misses the clock.
  always_ff @(posedge clk) begin
    partial_scale <= issue_scale;
    partial_dest  <= issue_dest;
    partial_shift <= issue_shift;
    partial[0]    <= issue_coef * $signed({1'b0, issue_data[5:0]});
    partial[1]    <= issue_coef * $signed({1'b0, issue_data[11:6]});
    partial[2]    <= issue_coef * $signed({1'b0, issue_data[17:12]});
    partial[3]    <= issue_coef * $signed(issue_data[23:18]);
  end

  always_ff @(posedge clk) begin
    product_scale <= partial_scale;
    product_dest  <= partial_dest;
    product_shift <= partial_shift;
    product       <= 48'(partial[0]) + (48'(partial[1]) <<< 6) + (48'(partial[2]) <<< 12) + (48'(partial[3]) <<< 18);
    product_base  <= read_reg(partial_dest);
  end

  // A scale takes a variable shift and no base, an update the fixed shift
  // of 17 and a base, so the two are formed side by side in one stage.
  logic signed [47:0] scaled;
  logic signed [31:0] reduced;

  assign scaled       = product >>> product_shift;
  assign reduced      = 32'(product_base) - 32'($signed(product[47:17]));
  assign result_write = product_valid;
  assign result_dest  = product_dest;
  assign result_value = 24'(limit(50'(product_scale ? scaled : 48'(reduced)), 24));

  // --------------------------------------------------------------------------
  // Estimate update
  // --------------------------------------------------------------------------
  // B, Y, X and F take their steps as their solution words are written
  // (steps 78, 82, 86 and 90): capture, shift, add.
  localparam logic signed [7:0] UNIT_OFFSET [4] = '{-8'sd20, -8'sd28, -8'sd28, -8'sd32};

  logic               capture;
  logic [1:0]         capture_component;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture           <= 1'b0;
      capture_component <= 2'd0;
    end else begin
      capture <= 1'b1;
      case (step_next)
        7'd78:   capture_component <= 2'd3;
        7'd82:   capture_component <= 2'd2;
        7'd86:   capture_component <= 2'd1;
        7'd90:   capture_component <= 2'd0;
        default: capture <= 1'b0;
      endcase
    end
  end

  logic               solution_valid;
  logic [1:0]         solution_component;
  logic signed [23:0] solution;
  logic signed [7:0]  solution_exp;

  logic               delta_valid;
  logic [1:0]         delta_component;
  logic signed [25:0] delta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solution_valid <= 1'b0;
      delta_valid    <= 1'b0;
    end else begin
      solution_valid <= capture;
      delta_valid    <= solution_valid;
    end
  end

  always_ff @(posedge clk) begin
    solution_component <= capture_component;
    solution           <= result_value;
    solution_exp       <= 8'($signed(rhs_peak)) - 8'($signed(unknown_exp[capture_component*5 +: 5])) + UNIT_OFFSET[capture_component];
    delta_component    <= solution_component;
    delta              <= exponent_shift(solution, solution_exp);
  end

  logic signed [23:0] flux;
  logic signed [15:0] pos_x;
  logic signed [15:0] pos_y;
  logic signed [23:0] background;
  logic               small_x;
  logic               small_y;

  logic signed [11:0] delta_pos;
  logic signed [26:0] flux_sum;
  logic signed [23:0] flux_next;
  logic signed [15:0] pos_next;
  logic signed [23:0] background_next;

  assign delta_pos       = (delta > 26'sd1024) ? 12'sd1024 : (delta < -26'sd1024) ? -12'sd1024 : 12'(delta);
  assign flux_sum        = 27'(flux) + 27'(delta);
  assign flux_next       = 24'(limit(50'(flux_sum), 24));
  assign background_next = 24'(limit(50'(background) + 50'(delta), 24));
  assign pos_next        = 16'(limit(50'((delta_component == 2'd1) ? pos_x : pos_y) + 50'(delta_pos), 16));

  always_ff @(posedge clk) begin
    if (start) begin
      flux       <= in_est[23:0];
      pos_x      <= in_est[39:24];
      pos_y      <= in_est[55:40];
      background <= in_est[79:56];
      out_window <= in_window;
    end else if (delta_valid && !singular) begin
      case (delta_component)
        2'd0:    flux       <= flux_next;
        2'd1:    pos_x      <= pos_next;
        2'd2:    pos_y      <= pos_next;
        default: background <= background_next;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (delta_valid && delta_component == 2'd1) begin
      small_x <= delta_pos > -12'sd16 && delta_pos < 12'sd16;
    end
    if (delta_valid && delta_component == 2'd2) begin
      small_y <= delta_pos > -12'sd16 && delta_pos < 12'sd16;
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  // The flux test uses the sum before saturation, which has the same sign.
  logic flux_lost;

  assign flux_lost = singular ? (flux <= 24'sd0) : (flux_sum <= 27'sd0);
  assign out_est   = {8'd0, background, pos_y, pos_x, flux};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_singular   <= 1'b0;
      out_outside    <= 1'b0;
      out_small_step <= 1'b0;
    end else if (busy && step == LAST_STEP) begin
      out_singular   <= singular;
      out_outside    <= flux_lost || (pos_x[15:14] != 2'b00) || (pos_y[15:14] != 2'b00);
      out_small_step <= !singular && small_x && small_y;
    end
  end

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  function automatic logic signed [23:0] read_reg(input logic [4:0] index);
    if (index < 5'd20) begin
      return regs[index];
    end
    return 24'sd0;
  endfunction

  function automatic logic signed [49:0] limit(input logic signed [49:0] value, input int bits);
    logic signed [49:0] high;
    high = (50'sd1 <<< (bits - 1)) - 50'sd1;
    if (value > high) begin
      return high;
    end
    if (value < -high - 50'sd1) begin
      return -high - 50'sd1;
    end
    return value;
  endfunction

  // Solution word times 2^exponent, clamped to 26 bits
  function automatic logic signed [25:0] exponent_shift(input logic signed [23:0] value, input logic signed [7:0] exponent);
    logic signed [49:0] widened;
    logic [4:0]         amount;
    if (exponent >= 8'sd0) begin
      amount  = (exponent > 8'sd26) ? 5'd26 : 5'(exponent);
      widened = 50'(value) <<< amount;
      return 26'(limit(widened, 26));
    end
    amount = (exponent < -8'sd24) ? 5'd24 : 5'(-exponent);
    return 26'(value >>> amount);
  endfunction

endmodule
