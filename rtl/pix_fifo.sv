// ----------------------------------------------------------------------------
// pix_fifo.sv - asynchronous FIFO from pixel to core clock
// ----------------------------------------------------------------------------

module pix_fifo #(
  parameter int WIDTH      = 140,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_clear_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR   = DEPTH_LOG2 + 1;

  logic [WIDTH-1:0] mem [DEPTH];

  logic [PTR-1:0] wr_bin;
  logic [PTR-1:0] wr_bin_next;
  logic [PTR-1:0] wr_gray;
  logic [PTR-1:0] wr_gray_sync;
  logic [PTR-1:0] wr_gray_seen;
  logic [PTR-1:0] rd_bin;
  logic [PTR-1:0] rd_bin_next;
  logic [PTR-1:0] rd_gray;
  logic [PTR-1:0] rd_gray_sync;
  logic [PTR-1:0] rd_gray_seen;
  logic           wr_live;
  logic           push;
  logic           pop;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  // Either reset clears both sides. The pointer from the other side passes one
  // flop beyond its synchronizer, so that a pointer cleared by the other reset
  // never arrives before the clear that goes with it.
  assign wr_full     = ~wr_live | ~wr_clear_n | (wr_gray == {~rd_gray_seen[PTR-1:PTR-2], rd_gray_seen[PTR-3:0]});
  assign push        = wr_en & ~wr_full;
  assign wr_bin_next = wr_bin + PTR'(1);

  // Full while the write side is in reset, so no word is written then
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_live <= 1'b0;
    end else begin
      wr_live <= 1'b1;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (!wr_clear_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (push) begin
      mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  sync_2ff #(
    .WIDTH (PTR)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rd_gray_seen <= '0;
    end else begin
      rd_gray_seen <= rd_gray_sync;
    end
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  assign rd_empty    = ~rd_clear_n | (rd_gray == wr_gray_seen);
  assign pop         = rd_en & ~rd_empty;
  assign rd_bin_next = rd_bin + PTR'(1);
  assign rd_data     = mem[rd_bin[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (!rd_clear_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (pop) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  sync_2ff #(
    .WIDTH (PTR)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_gray_seen <= '0;
    end else begin
      wr_gray_seen <= wr_gray_sync;
    end
  end

endmodule
