// ----------------------------------------------------------------------------
// recip_unit.sv - radix-4 reciprocal of a solver pivot
// ----------------------------------------------------------------------------

module recip_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [22:0] divisor,
  output logic [22:0] mantissa,
  output logic [4:0]  exponent
);

  localparam int STEPS = 11;

  // --------------------------------------------------------------------------
  // Normalization
  // --------------------------------------------------------------------------
  // The divisor is moved up to [2^22, 2^23). Quotient bit 22 is then always
  // 1, so the remainder starts at 2^23 - Dn, which equals the negated
  // divisor within its own bit length, shifted alike.
  logic [4:0]  length;
  logic [22:0] smear;
  logic [4:0]  left_shift;
  logic [22:0] negated;
  logic [24:0] tripled;

  always_comb begin
    length = 5'd0;
    for (int bit_index = 0; bit_index < 23; bit_index++) begin
      if (divisor[bit_index]) begin
        length = 5'(bit_index + 1);
      end
    end
    for (int bit_index = 0; bit_index < 23; bit_index++) begin
      smear[bit_index] = |(divisor >> bit_index);
    end
  end

  assign left_shift = 5'd23 - length;
  assign negated    = (23'd0 - divisor) & smear;
  assign tripled    = {2'b00, divisor} + {1'b0, divisor, 1'b0};

  // --------------------------------------------------------------------------
  // Iteration state
  // --------------------------------------------------------------------------
  logic        active;
  logic [3:0]  count;
  logic [22:0] divisor_norm;
  logic [24:0] divisor_triple;
  logic [22:0] remainder;
  logic [19:0] quotient;
  logic [4:0]  length_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      count  <= 4'd0;
    end else if (start) begin
      active <= 1'b1;
      count  <= 4'd0;
    end else if (active) begin
      active <= count != 4'(STEPS - 1);
      count  <= count + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Radix-4 step
  // --------------------------------------------------------------------------
  logic [24:0]        remainder_4;
  logic signed [25:0] minus_one;
  logic signed [25:0] minus_two;
  logic signed [25:0] minus_three;
  logic [1:0]         digit;
  logic [24:0]        remainder_next;

  assign remainder_4 = {remainder, 2'b00};
  assign minus_one   = $signed({1'b0, remainder_4}) - $signed({3'b000, divisor_norm});
  assign minus_two   = $signed({1'b0, remainder_4}) - $signed({2'b00, divisor_norm, 1'b0});
  assign minus_three = $signed({1'b0, remainder_4}) - $signed({1'b0, divisor_triple});

  always_comb begin
    if (!minus_three[25]) begin
      digit          = 2'd3;
      remainder_next = minus_three[24:0];
    end else if (!minus_two[25]) begin
      digit          = 2'd2;
      remainder_next = minus_two[24:0];
    end else if (!minus_one[25]) begin
      digit          = 2'd1;
      remainder_next = minus_one[24:0];
    end else begin
      digit          = 2'd0;
      remainder_next = remainder_4;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_norm   <= divisor << left_shift;
      divisor_triple <= tripled << left_shift;
      remainder      <= negated << left_shift;
      length_held    <= length;
    end else if (active) begin
      remainder <= remainder_next[22:0];
      quotient  <= {quotient[17:0], digit};
    end
  end

  // --------------------------------------------------------------------------
  // Result, held until the next reciprocal ends
  // --------------------------------------------------------------------------
  // A divisor of exactly 2^22 after normalization leaves the remainder equal
  // to the divisor, so every digit comes out as 3 and the mantissa as
  // 2^23 - 1, which is the clamped value the definition asks for. Bit 22 of
  // the mantissa is always set, so it is not stored.
  logic [21:0] fraction;

  assign mantissa = {1'b1, fraction};

  always_ff @(posedge clk) begin
    if (active && count == 4'(STEPS - 1)) begin
      fraction <= {quotient[19:0], digit};
      exponent <= length_held;
    end
  end

endmodule
