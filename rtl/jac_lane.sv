// ----------------------------------------------------------------------------
// jac_lane.sv - jacobian row and normal-equation terms of one pixel
// ----------------------------------------------------------------------------

module jac_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pix_valid,
  input  logic [15:0]  pix_value,
  input  logic [31:0]  psf_word,
  input  logic [7:0]   frac_x,
  input  logic [7:0]   frac_y,
  input  logic [23:0]  flux,
  input  logic [23:0]  background,
  output logic [503:0] terms
);

  localparam int LANE_LATENCY = 5;

  // --------------------------------------------------------------------------
  // Valid bit of each stage
  // --------------------------------------------------------------------------
  logic [LANE_LATENCY-1:0] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LANE_LATENCY-2:0], pix_valid};
    end
  end

  // --------------------------------------------------------------------------
  // Stage 0: input registers
  // --------------------------------------------------------------------------
  // Registers that feed two multipliers have one copy for each, so that no
  // register bit drives more than one multiplier array.
  logic [15:0]        pixel_0;
  logic [11:0]        psf_value_0;
  logic signed [9:0]  slope_x_0;
  logic signed [9:0]  slope_y_0;
  logic signed [9:0]  slope_x_0_c;
  logic signed [9:0]  slope_y_0_c;
  logic [7:0]         frac_x_0;
  logic [7:0]         frac_y_0;
  logic signed [17:0] flux_0;
  logic signed [17:0] flux_0_y;
  logic signed [17:0] background_0;

  always_ff @(posedge clk) begin
    pixel_0      <= pix_value;
    psf_value_0  <= psf_word[31:20];
    slope_x_0    <= psf_word[19:10];
    slope_y_0    <= psf_word[9:0];
    slope_x_0_c  <= psf_word[19:10];
    slope_y_0_c  <= psf_word[9:0];
    frac_x_0     <= frac_x;
    frac_y_0     <= frac_y;
    flux_0       <= flux[23:6];
    flux_0_y     <= flux[23:6];
    background_0 <= background[23:6];
  end

  // --------------------------------------------------------------------------
  // Stage 1: interpolated PSF, position columns, pixel less background
  // --------------------------------------------------------------------------
  logic signed [18:0] correction_1;
  logic signed [27:0] flux_slope_x_1;
  logic signed [27:0] flux_slope_y_1;
  logic signed [19:0] column_x_1;
  logic signed [19:0] column_y_1;

  assign correction_1   = $signed({1'b0, frac_x_0}) * slope_x_0_c + $signed({1'b0, frac_y_0}) * slope_y_0_c;
  assign flux_slope_x_1 = flux_0 * slope_x_0;
  assign flux_slope_y_1 = flux_0_y * slope_y_0;
  assign column_x_1     = flux_slope_x_1[27:8];
  assign column_y_1     = flux_slope_y_1[27:8];

  logic signed [13:0] jac_p_1;
  logic signed [17:0] jac_x_1;
  logic signed [17:0] jac_y_1;
  logic signed [18:0] pixel_less_bg_1;
  logic signed [17:0] flux_1;

  always_ff @(posedge clk) begin
    jac_p_1         <= $signed({2'b00, psf_value_0}) + $signed(correction_1[18:6]);
    jac_x_1         <= saturate_18(21'(column_x_1));
    jac_y_1         <= saturate_18(21'(column_y_1));
    pixel_less_bg_1 <= $signed({3'b000, pixel_0}) - background_0;
    flux_1          <= flux_0;
  end

  // --------------------------------------------------------------------------
  // Stage 2: model flux term
  // --------------------------------------------------------------------------
  logic signed [31:0] flux_psf_2;

  assign flux_psf_2 = flux_1 * jac_p_1;

  logic signed [13:0] jac_p_2;
  logic signed [17:0] jac_x_2;
  logic signed [17:0] jac_y_2;
  logic signed [18:0] pixel_less_bg_2;
  logic signed [19:0] model_flux_2;

  always_ff @(posedge clk) begin
    jac_p_2         <= jac_p_1;
    jac_x_2         <= jac_x_1;
    jac_y_2         <= jac_y_1;
    pixel_less_bg_2 <= pixel_less_bg_1;
    model_flux_2    <= flux_psf_2[31:12];
  end

  // --------------------------------------------------------------------------
  // Stage 3: residual, masked pixels forced to zero
  // --------------------------------------------------------------------------
  logic signed [20:0] residual_3;

  assign residual_3 = 21'(pixel_less_bg_2) - 21'(model_flux_2);

  // Each operand of stage 4 has one copy for each product that reads it
  // (suffix: the other operand), so that no register bit drives more than
  // one multiplier array. The first copy also feeds the square and the
  // pass-through term.
  logic signed [13:0] jac_p_3;
  logic signed [13:0] jac_p_3_x;
  logic signed [13:0] jac_p_3_y;
  logic signed [13:0] jac_p_3_r;
  logic signed [17:0] jac_x_3;
  logic signed [17:0] jac_x_3_p;
  logic signed [17:0] jac_x_3_y;
  logic signed [17:0] jac_x_3_r;
  logic signed [17:0] jac_y_3;
  logic signed [17:0] jac_y_3_p;
  logic signed [17:0] jac_y_3_x;
  logic signed [17:0] jac_y_3_r;
  logic signed [17:0] resid_3;
  logic signed [17:0] resid_3_x;
  logic signed [17:0] resid_3_y;
  logic signed [17:0] resid_sat_3;

  assign resid_sat_3 = saturate_18(residual_3);

  always_ff @(posedge clk) begin
    jac_p_3   <= valid[2] ? jac_p_2 : 14'sd0;
    jac_p_3_x <= valid[2] ? jac_p_2 : 14'sd0;
    jac_p_3_y <= valid[2] ? jac_p_2 : 14'sd0;
    jac_p_3_r <= valid[2] ? jac_p_2 : 14'sd0;
    jac_x_3   <= valid[2] ? jac_x_2 : 18'sd0;
    jac_x_3_p <= valid[2] ? jac_x_2 : 18'sd0;
    jac_x_3_y <= valid[2] ? jac_x_2 : 18'sd0;
    jac_x_3_r <= valid[2] ? jac_x_2 : 18'sd0;
    jac_y_3   <= valid[2] ? jac_y_2 : 18'sd0;
    jac_y_3_p <= valid[2] ? jac_y_2 : 18'sd0;
    jac_y_3_x <= valid[2] ? jac_y_2 : 18'sd0;
    jac_y_3_r <= valid[2] ? jac_y_2 : 18'sd0;
    resid_3   <= valid[2] ? resid_sat_3 : 18'sd0;
    resid_3_x <= valid[2] ? resid_sat_3 : 18'sd0;
    resid_3_y <= valid[2] ? resid_sat_3 : 18'sd0;
  end

  // --------------------------------------------------------------------------
  // Stage 4: products
  // --------------------------------------------------------------------------
  logic signed [26:0] pp_4;
  logic signed [31:0] px_4;
  logic signed [31:0] py_4;
  logic signed [13:0] p_4;
  logic signed [35:0] xx_4;
  logic signed [35:0] xy_4;
  logic signed [17:0] x_4;
  logic signed [35:0] yy_4;
  logic signed [17:0] y_4;
  logic signed [31:0] pr_4;
  logic signed [35:0] xr_4;
  logic signed [35:0] yr_4;
  logic signed [17:0] r_4;

  always_ff @(posedge clk) begin
    pp_4 <= jac_p_3 * jac_p_3;
    px_4 <= jac_p_3_x * jac_x_3_p;
    py_4 <= jac_p_3_y * jac_y_3_p;
    p_4  <= jac_p_3;
    xx_4 <= jac_x_3 * jac_x_3;
    xy_4 <= jac_x_3_y * jac_y_3_x;
    x_4  <= jac_x_3;
    yy_4 <= jac_y_3 * jac_y_3;
    y_4  <= jac_y_3;
    pr_4 <= jac_p_3_r * resid_3;
    xr_4 <= jac_x_3_r * resid_3_x;
    yr_4 <= jac_y_3_r * resid_3_y;
    r_4  <= resid_3;
  end

  // --------------------------------------------------------------------------
  // Terms, 36 bits each in sum order
  // --------------------------------------------------------------------------
  assign terms[35:0]    = 36'(pp_4);
  assign terms[71:36]   = 36'(px_4);
  assign terms[107:72]  = 36'(py_4);
  assign terms[143:108] = 36'(p_4);
  assign terms[179:144] = xx_4;
  assign terms[215:180] = xy_4;
  assign terms[251:216] = 36'(x_4);
  assign terms[287:252] = yy_4;
  assign terms[323:288] = 36'(y_4);
  assign terms[359:324] = {35'd0, valid[4]};
  assign terms[395:360] = 36'(pr_4);
  assign terms[431:396] = xr_4;
  assign terms[467:432] = yr_4;
  assign terms[503:468] = 36'(r_4);

  // --------------------------------------------------------------------------
  // Saturation to 18 bits
  // --------------------------------------------------------------------------
  function automatic logic signed [17:0] saturate_18(input logic signed [20:0] value);
    if (value > 21'sd131071) begin
      return 18'sd131071;
    end
    if (value < -21'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

endmodule
