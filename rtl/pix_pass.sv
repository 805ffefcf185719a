// ----------------------------------------------------------------------------
// pix_pass.sv - two-stage pixel bus pass-through
// ----------------------------------------------------------------------------

module pix_pass (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] in_data,
  input  logic [7:0]   in_side,

  output logic [127:0] stage1_data,
  output logic [7:0]   stage1_side,

  output logic [127:0] out_data,
  output logic [7:0]   out_side
);

  logic [127:0] stage1_bus;
  logic [7:1]   stage1_flags;
  logic         stage1_valid;
  logic [127:0] stage2_bus;
  logic [7:1]   stage2_flags;
  logic         stage2_valid;

  // --------------------------------------------------------------------------
  // Data and sideband, no reset
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    stage1_bus <= in_data;
    stage1_flags <= in_side[7:1];
    stage2_bus <= stage1_bus;
    stage2_flags <= stage1_flags;
  end

  // --------------------------------------------------------------------------
  // Valid, low in reset
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= in_side[0];
      stage2_valid <= stage1_valid;
    end
  end

  assign stage1_data = stage1_bus;
  assign stage1_side = {stage1_flags, stage1_valid};
  assign out_data    = stage2_bus;
  assign out_side    = {stage2_flags, stage2_valid};

endmodule
