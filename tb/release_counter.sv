// ----------------------------------------------------------------------------
// release_counter.sv - clock edges since a reset was released
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module release_counter (
  input  logic clk,
  input  logic rst_n,
  output int   edges
);

  // Saturates well above any synchronizer depth
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      edges <= 0;
    else if (edges < 16)
      edges <= edges + 1;

endmodule
