// ----------------------------------------------------------------------------
// sync_2ff.sv - two-flop synchronizer
// ----------------------------------------------------------------------------

module sync_2ff #(
  parameter int               WIDTH       = 1,
  parameter bit               HAS_RESET   = 1'b1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  if (HAS_RESET) begin : with_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1 <= RESET_VALUE;
        stage2 <= RESET_VALUE;
      end else begin
        stage1 <= d;
        stage2 <= stage1;
      end
    end
  end else begin : without_reset
    logic unused_reset;

    assign unused_reset = rst_n;

    always_ff @(posedge clk) begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
