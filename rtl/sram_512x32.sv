// ----------------------------------------------------------------------------
// sram_512x32.sv - 512 x 32 dual-port SRAM with read flops
// ----------------------------------------------------------------------------

module sram_512x32 (
  input  logic        clk,

  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [3:0]  p0_wmask,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,

  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        p0_read;
  logic        p1_read;

  sky130_sram_2kbyte_1rw1r_32x512_8 macro (
    .clk0   (clk),
    .csb0   (~p0_en),
    .web0   (~p0_we),
    .wmask0 (p0_wmask),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (~p1_en),
    .addr1  (p1_addr),
    .dout1  (dout1)
  );

  // --------------------------------------------------------------------------
  // Read flops
  // --------------------------------------------------------------------------
  // Read data is valid only from after the falling edge to just after the
  // next rising edge, so each flop loads at exactly that edge and holds.
  always_ff @(posedge clk) begin
    p0_read <= p0_en & ~p0_we;
    p1_read <= p1_en;
  end

  always_ff @(posedge clk) begin
    if (p0_read) begin
      p0_rdata <= dout0;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_read) begin
      p1_rdata <= dout1;
    end
  end

endmodule
