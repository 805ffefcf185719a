// ----------------------------------------------------------------------------
// psf_table.sv - PSF banks, sample addressing and lane rotation
// ----------------------------------------------------------------------------

module psf_table #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 pass_load,
  input  logic [7:0]           pass_offset_x,
  input  logic [7:0]           pass_offset_y,
  input  logic                 feed_active,
  input  logic [8:0]           feed_index,
  output logic [LANES*32-1:0]  lane_psf,

  input  logic                 table_en,
  input  logic                 table_we,
  input  logic [3:0]           table_wmask,
  input  logic [11:0]          table_index,
  input  logic [31:0]          table_wdata,
  output logic                 table_hold,
  output logic [31:0]          table_rdata
);

  localparam int BANKS = 8;

  // --------------------------------------------------------------------------
  // Pass constants
  // --------------------------------------------------------------------------
  // Pixel (i, j) reads u = base_u + 4i with base_u = 32 - (X >>> 8), and v
  // likewise. Only the add of i to base_u[5:2] is left to each lane. Its
  // carry, with the upper bits of base_u taken at the pass start, tells
  // whether u stays within 0 to 63.
  logic [9:0] load_base_u;
  logic [9:0] load_base_v;
  logic [1:0] u_fine;
  logic [1:0] v_fine;
  logic [3:0] u_step;
  logic [3:0] v_step;
  logic       u_base_zero;
  logic       u_base_minus;
  logic       v_base_zero;
  logic       v_base_minus;

  assign load_base_u = 10'd32 - 10'(signed'(pass_offset_x));
  assign load_base_v = 10'd32 - 10'(signed'(pass_offset_y));

  always_ff @(posedge clk) begin
    if (pass_load) begin
      u_fine <= load_base_u[1:0];
      v_fine <= load_base_v[1:0];
      u_step <= load_base_u[5:2];
      v_step <= load_base_v[5:2];
      u_base_zero <= load_base_u[9:6] == 4'b0000;
      u_base_minus <= load_base_u[9:6] == 4'b1111;
      v_base_zero <= load_base_v[9:6] == 4'b0000;
      v_base_minus <= load_base_v[9:6] == 4'b1111;
    end
  end

  // --------------------------------------------------------------------------
  // Sample index per lane
  // --------------------------------------------------------------------------
  logic [8:0] sample_addr [LANES];
  logic [LANES-1:0] sample_read;
  logic [2:0] sample_bank [LANES];

  for (genvar k = 0; k < LANES; k++) begin : lane_index
    logic [8:0] index;
    logic [4:0] u_coarse;
    logic [4:0] v_coarse;
    logic       u_in_range;
    logic       v_in_range;

    assign index      = feed_index + 9'(k);
    assign u_coarse   = {1'b0, u_step} + {1'b0, index[3:0]};
    assign v_coarse   = {1'b0, v_step} + {1'b0, index[7:4]};
    assign u_in_range = u_coarse[4] ? u_base_minus : u_base_zero;
    assign v_in_range = v_coarse[4] ? v_base_minus : v_base_zero;

    assign sample_addr[k] = {u_coarse[3], v_coarse[3:0], v_fine, u_fine};
    assign sample_read[k] = feed_active && !index[8] && u_in_range && v_in_range;
    assign sample_bank[k] = u_coarse[2:0];
  end

  // --------------------------------------------------------------------------
  // Stage A: lane addresses
  // --------------------------------------------------------------------------
  logic [8:0] a_addr [LANES];
  logic [LANES-1:0] a_read;
  logic [2:0] a_first_bank;

  always_ff @(posedge clk) begin
    a_addr <= sample_addr;
    a_first_bank <= sample_bank[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read <= '0;
    end else begin
      a_read <= sample_read;
    end
  end

  // --------------------------------------------------------------------------
  // Stage B: rotation to the banks
  // --------------------------------------------------------------------------
  logic [8:0] b_addr [BANKS];
  logic [BANKS-1:0] b_en;
  logic [2:0] b_first_bank;
  logic [LANES-1:0] b_read;

  for (genvar b = 0; b < BANKS; b++) begin : bank_select
    logic [8:0] addr;
    logic       read;

    always_comb begin
      addr = '0;
      read = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        if (a_first_bank + 3'(k) == 3'(b)) begin
          addr = a_addr[k];
          read = a_read[k];
        end
      end
    end

    always_ff @(posedge clk) begin
      b_addr[b] <= addr;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        b_en[b] <= 1'b0;
      end else begin
        b_en[b] <= read;
      end
    end
  end

  always_ff @(posedge clk) begin
    b_first_bank <= a_first_bank;
  end

  // --------------------------------------------------------------------------
  // Table port
  // --------------------------------------------------------------------------
  // A write to the word that port 1 reads in the same cycle is held, because
  // the macro's read result is undefined then. The reader moves on each cycle.
  logic [2:0]  table_bank;
  logic [8:0]  table_addr;
  logic [2:0]  table_bank_d1;
  logic [2:0]  table_bank_d2;
  logic [BANKS-1:0] port0_en;
  logic [31:0] port0_rdata [BANKS];
  logic [31:0] port1_rdata [BANKS];

  assign table_bank = table_index[4:2];
  assign table_addr = {table_index[5], table_index[11:6], table_index[1:0]};
  assign table_hold = table_en & table_we & b_en[table_bank] & (b_addr[table_bank] == table_addr);

  for (genvar b = 0; b < BANKS; b++) begin : bank_port0
    assign port0_en[b] = table_en & ~table_hold & (table_bank == 3'(b));
  end

  always_ff @(posedge clk) begin
    table_bank_d1 <= table_bank;
    table_bank_d2 <= table_bank_d1;
  end

  assign table_rdata = port0_rdata[table_bank_d2];

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  sram_512x32 psf_bank0 (.clk(clk), .p0_en(port0_en[0]), .p0_we(table_we), .p0_wmask(table_wmask), .p0_addr(table_addr), .p0_wdata(table_wdata), .p0_rdata(port0_rdata[0]), .p1_en(b_en[0]), .p1_addr(b_addr[0]), .p1_rdata(port1_rdata[0]));
  sram_512x32 psf_bank1 (.clk(clk), .p0_en(port0_en[1]), .p0_we(table_we), .p0_wmask(table_wmask), .p0_addr(table_addr), .p0_wdata(table_wdata), .p0_rdata(port0_rdata[1]), .p1_en(b_en[1]), .p1_addr(b_addr[1]), .p1_rdata(port1_rdata[1]));
  sram_512x32 psf_bank2 (.clk(clk), .p0_en(port0_en[2]), .p0_we(table_we), .p0_wmask(table_wmask), .p0_addr(table_addr), .p0_wdata(table_wdata), .p0_rdata(port0_rdata[2]), .p1_en(b_en[2]), .p1_addr(b_addr[2]), .p1_rdata(port1_rdata[2]));
  sram_512x32 psf_bank3 (.clk(clk), .p0_en(port0_en[3]), .p0_we(table_we), .p0_wmask(table_wmask), .p0_addr(table_addr), .p0_wdata(table_wdata), .p0_rdata(port0_rdata[3]), .p1_en(b_en[3]), .p1_addr(b_addr[3]), .p1_rdata(port1_rdata[3]));
  sram_512x32 psf_bank4 (.clk(clk), .p0_en(port0_en[4]), .p0_we(table_we), .p0_wmask(table_wmask), .p0_addr(table_addr), .p0_wdata(table_wdata), .p0_rdata(port0_rdata[4]), .p1_en(b_en[4]), .p1_addr(b_addr[4]), .p1_rdata(port1_rdata[4]));
  sram_512x32 psf_bank5 (.clk(clk), .p0_en(port0_en[5]), .p0_we(table_we), .p0_wmask(table_wmask), .p0_addr(table_addr), .p0_wdata(table_wdata), .p0_rdata(port0_rdata[5]), .p1_en(b_en[5]), .p1_addr(b_addr[5]), .p1_rdata(port1_rdata[5]));
  sram_512x32 psf_bank6 (.clk(clk), .p0_en(port0_en[6]), .p0_we(table_we), .p0_wmask(table_wmask), .p0_addr(table_addr), .p0_wdata(table_wdata), .p0_rdata(port0_rdata[6]), .p1_en(b_en[6]), .p1_addr(b_addr[6]), .p1_rdata(port1_rdata[6]));
  sram_512x32 psf_bank7 (.clk(clk), .p0_en(port0_en[7]), .p0_we(table_we), .p0_wmask(table_wmask), .p0_addr(table_addr), .p0_wdata(table_wdata), .p0_rdata(port0_rdata[7]), .p1_en(b_en[7]), .p1_addr(b_addr[7]), .p1_rdata(port1_rdata[7]));

  // --------------------------------------------------------------------------
  // Stages C and D: read data back to the lanes
  // --------------------------------------------------------------------------
  logic [2:0] c_first_bank;
  logic [2:0] d_first_bank;
  logic [LANES-1:0] c_read;
  logic [LANES-1:0] d_read;

  always_ff @(posedge clk) begin
    c_first_bank <= b_first_bank;
    d_first_bank <= c_first_bank;
  end

  // Read flags are reset, so that no macro output reaches a lane before the
  // first read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_read <= '0;
      c_read <= '0;
      d_read <= '0;
    end else begin
      b_read <= a_read;
      c_read <= b_read;
      d_read <= c_read;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : lane_data
    logic [2:0] bank;

    assign bank = d_first_bank + 3'(k);

    always_ff @(posedge clk) begin
      if (d_read[k]) begin
        lane_psf[k*32 +: 32] <= port1_rdata[bank];
      end else begin
        lane_psf[k*32 +: 32] <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Consecutive pixels of a cycle, across a row end too, must fall in
  // consecutive banks, or the rotation would pair a lane with a wrong bank.
  for (genvar k = 1; k < LANES; k++) begin : bank_order
    assert property (@(posedge clk) disable iff (!rst_n)
                     feed_active |-> sample_bank[k] == sample_bank[0] + 3'(k));
  end

endmodule
