// ----------------------------------------------------------------------------
// sum_scaler.sv - power-of-two scaling of the normal-equation sums
// ----------------------------------------------------------------------------

module sum_scaler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [6:0]   step,
  input  logic [671:0] in_sums,
  output logic [19:0]  unknown_exp,
  output logic [6:0]   rhs_peak,
  output logic         write_enable,
  output logic [3:0]   write_index,
  output logic [23:0]  write_value
);

  // --------------------------------------------------------------------------
  // Sum fields
  // --------------------------------------------------------------------------
  logic [47:0] sum_field [16];

  for (genvar k = 0; k < 14; k++) begin : field
    assign sum_field[k] = in_sums[k*48 +: 48];
  end

  assign sum_field[14] = 48'd0;
  assign sum_field[15] = 48'd0;

  // Row and column of each matrix sum, in sum order
  localparam logic [1:0] ROW [10]    = '{2'd0, 2'd0, 2'd0, 2'd0, 2'd1, 2'd1, 2'd1, 2'd2, 2'd2, 2'd3};
  localparam logic [1:0] COLUMN [10] = '{2'd0, 2'd1, 2'd2, 2'd3, 2'd1, 2'd2, 2'd3, 2'd2, 2'd3, 2'd3};
  localparam int         DIAGONAL [4] = '{0, 4, 7, 9};

  // --------------------------------------------------------------------------
  // Unknown exponents from the diagonal sums
  // --------------------------------------------------------------------------
  logic signed [4:0] exponent [4];

  for (genvar k = 0; k < 4; k++) begin : unknown
    logic [5:0] length;

    always_ff @(posedge clk) begin
      if (start) begin
        length <= magnitude_bits(sum_field[DIAGONAL[k]]);
      end
    end

    assign exponent[k]             = 5'(($signed({1'b0, length}) - 7'sd21) >>> 1);
    assign unknown_exp[k*5 +: 5] = exponent[k];
  end

  // --------------------------------------------------------------------------
  // Right-hand side exponent
  // --------------------------------------------------------------------------
  // rhs_peak is the largest of nb(b[k]) - s[k]; the exponent t is 16 less.
  // Bit lengths are taken in steps 1 to 4 and compared in steps 2 to 5.
  logic [5:0]        rhs_length;
  logic [1:0]        rhs_index;
  logic signed [6:0] rhs_exp;
  logic signed [6:0] peak;

  always_ff @(posedge clk) begin
    rhs_length <= magnitude_bits(sum_field[4'd10 + 4'(step - 7'd1)]);
    rhs_index  <= 2'(step - 7'd1);
  end

  assign rhs_exp = $signed({1'b0, rhs_length}) - 7'(exponent[rhs_index]);

  always_ff @(posedge clk) begin
    if (step == 7'd2) begin
      peak <= rhs_exp;
    end else if (step >= 7'd3 && step <= 7'd5 && rhs_exp > peak) begin
      peak <= rhs_exp;
    end
  end

  assign rhs_peak = peak;

  // --------------------------------------------------------------------------
  // Selection, one sum a cycle in sum order
  // --------------------------------------------------------------------------
  logic [3:0]        item;
  logic signed [6:0] item_shift;
  logic              held_valid;
  logic [3:0]        held_index;
  logic [47:0]       held_value;
  logic signed [6:0] held_shift;

  assign item = 4'(step - 7'd1);

  always_comb begin
    if (item < 4'd10) begin
      item_shift = 7'(exponent[ROW[item]]) + 7'(exponent[COLUMN[item]]);
    end else begin
      item_shift = 7'(exponent[2'(item - 4'd10)]) + peak - 7'sd16;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= step >= 7'd1 && step <= 7'd14;
    end
  end

  always_ff @(posedge clk) begin
    if (step >= 7'd1 && step <= 7'd14) begin
      held_index <= item;
      held_value <= sum_field[item];
      held_shift <= item_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Shift to a 24-bit mantissa
  // --------------------------------------------------------------------------
  // Shifts run from 22 left to 55 right. The value is placed 22 bits up so
  // that one arithmetic right shift covers both, and shifts past 69 give the
  // sign alone, as 69 does.
  logic signed [69:0] placed;
  logic [6:0]         right_amount;
  logic signed [69:0] shifted;

  assign placed       = {held_value, 22'd0};
  assign right_amount = (held_shift > 7'sd47) ? 7'd69 : 7'(held_shift + 7'sd22);
  assign shifted      = placed >>> right_amount;

  assign write_enable = held_valid;
  assign write_index  = held_index;
  assign write_value  = shifted[23:0];

  // --------------------------------------------------------------------------
  // Bit length beside the sign
  // --------------------------------------------------------------------------
  function automatic logic [5:0] magnitude_bits(input logic [47:0] value);
    logic [47:0] folded;
    folded = value ^ {48{value[47]}};
    magnitude_bits = 6'd0;
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      if (folded[bit_index]) begin
        magnitude_bits = 6'(bit_index + 1);
      end
    end
  endfunction

endmodule
