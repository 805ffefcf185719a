// ----------------------------------------------------------------------------
// win_buffer.sv - window buffers, valid counts and lane feeder
// ----------------------------------------------------------------------------

module win_buffer #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 wr_en,
  input  logic [7:0]           wr_addr,
  input  logic [127:0]         wr_data,
  input  logic [3:0]           wr_count,
  input  logic                 release_en,
  input  logic                 release_half,

  input  logic                 axi_en,
  input  logic [9:0]           axi_index,
  output logic                 axi_hold,
  output logic [31:0]          axi_rdata,

  input  logic                 fit_half,
  input  logic                 feed_active,
  input  logic                 feed_first,
  input  logic [1:0]           feed_window,
  input  logic [8:0]           feed_index,
  output logic [LANES*16-1:0]  lane_pixel,
  output logic [LANES-1:0]     lane_valid
);

  localparam int BANKS = 4;
  localparam int ROWS  = 256;

  // --------------------------------------------------------------------------
  // Valid counts
  // --------------------------------------------------------------------------
  // One count per half row and buffer half, indexed like the buffer words.
  // A half released by the fit is cleared before capture writes it again.
  logic [3:0] count [ROWS];

  for (genvar e = 0; e < ROWS; e++) begin : count_entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[e] <= '0;
      end else if (wr_en && wr_addr == 8'(e)) begin
        count[e] <= wr_count;
      end else if (release_en && release_half == e[7]) begin
        count[e] <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port 0: corrected half rows and AXI read-back
  // --------------------------------------------------------------------------
  logic [1:0]  axi_bank;
  logic [1:0]  axi_bank_d1;
  logic [1:0]  axi_bank_d2;
  logic [BANKS-1:0] port0_en;
  logic [7:0]  port0_addr;
  logic [31:0] port0_rdata [BANKS];

  assign axi_bank   = axi_index[1:0];
  assign axi_hold   = axi_en & wr_en;
  assign port0_addr = wr_en ? wr_addr : axi_index[9:2];

  for (genvar b = 0; b < BANKS; b++) begin : bank_port0
    assign port0_en[b] = wr_en | (axi_en & axi_bank == 2'(b));
  end

  always_ff @(posedge clk) begin
    axi_bank_d1 <= axi_bank;
    axi_bank_d2 <= axi_bank_d1;
  end

  assign axi_rdata = port0_rdata[axi_bank_d2];

  // --------------------------------------------------------------------------
  // Feeder read schedule
  // --------------------------------------------------------------------------
  // A half row is read in the cycle that first needs it, so its staging slot
  // is never overwritten while the half row two back is still in use.
  logic [8:0] lookahead;
  logic [5:0] read_row;
  logic [5:0] last_row;
  logic       read_new;

  assign lookahead = feed_index + 9'(LANES - 1);
  assign read_row  = lookahead[8:3];
  assign read_new  = feed_active && !read_row[5] && (feed_first || read_row != last_row);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_row <= '0;
    end else if (feed_active) begin
      last_row <= read_row;
    end
  end

  // --------------------------------------------------------------------------
  // Port 1 read stage
  // --------------------------------------------------------------------------
  logic       r_en;
  logic [7:0] r_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_en <= 1'b0;
    end else begin
      r_en <= read_new;
    end
  end

  always_ff @(posedge clk) begin
    r_addr <= {fit_half, feed_window, read_row[4:0]};
  end

  logic [31:0] port1_rdata [BANKS];

  sram_256x32 win_buf0 (.clk(clk), .p0_en(port0_en[0]), .p0_we(wr_en), .p0_wmask(4'hF), .p0_addr(port0_addr), .p0_wdata(wr_data[31:0]), .p0_rdata(port0_rdata[0]), .p1_en(r_en), .p1_addr(r_addr), .p1_rdata(port1_rdata[0]));
  sram_256x32 win_buf1 (.clk(clk), .p0_en(port0_en[1]), .p0_we(wr_en), .p0_wmask(4'hF), .p0_addr(port0_addr), .p0_wdata(wr_data[63:32]), .p0_rdata(port0_rdata[1]), .p1_en(r_en), .p1_addr(r_addr), .p1_rdata(port1_rdata[1]));
  sram_256x32 win_buf2 (.clk(clk), .p0_en(port0_en[2]), .p0_we(wr_en), .p0_wmask(4'hF), .p0_addr(port0_addr), .p0_wdata(wr_data[95:64]), .p0_rdata(port0_rdata[2]), .p1_en(r_en), .p1_addr(r_addr), .p1_rdata(port1_rdata[2]));
  sram_256x32 win_buf3 (.clk(clk), .p0_en(port0_en[3]), .p0_we(wr_en), .p0_wmask(4'hF), .p0_addr(port0_addr), .p0_wdata(wr_data[127:96]), .p0_rdata(port0_rdata[3]), .p1_en(r_en), .p1_addr(r_addr), .p1_rdata(port1_rdata[3]));

  // --------------------------------------------------------------------------
  // Count lookup, aligned with the read data
  // --------------------------------------------------------------------------
  logic [3:0] s2_count;
  logic [3:0] s3_count;
  logic       s2_load;
  logic       s3_load;
  logic       s2_slot;
  logic       s3_slot;

  always_ff @(posedge clk) begin
    s2_count <= count[r_addr];
    s3_count <= s2_count;
    s2_slot <= r_addr[0];
    s3_slot <= s2_slot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_load <= 1'b0;
      s3_load <= 1'b0;
    end else begin
      s2_load <= r_en;
      s3_load <= s2_load;
    end
  end

  // --------------------------------------------------------------------------
  // Staging register
  // --------------------------------------------------------------------------
  // Sixteen pixels in pixel-index order: slot 0 holds even half rows and slot
  // 1 odd ones. Position p of a half row sits in bank p mod 4, upper half word
  // for p >= 4.
  logic [15:0] stage_pixel [16];
  logic [15:0]  stage_mask;

  for (genvar p = 0; p < 8; p++) begin : stage_position
    always_ff @(posedge clk) begin
      if (s3_load && !s3_slot) begin
        stage_pixel[p] <= port1_rdata[p % 4][(p / 4) * 16 +: 16];
      end
      if (s3_load && s3_slot) begin
        stage_pixel[p + 8] <= port1_rdata[p % 4][(p / 4) * 16 +: 16];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_mask[p] <= 1'b0;
        stage_mask[p + 8] <= 1'b0;
      end else begin
        if (s3_load && !s3_slot) begin
          stage_mask[p] <= s3_count > 4'(p);
        end
        if (s3_load && s3_slot) begin
          stage_mask[p + 8] <= s3_count > 4'(p);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane issue
  // --------------------------------------------------------------------------
  // Pass control runs four cycles ahead of the lanes: one for the read
  // address, two for the macro and its read flop, one for the staging load.
  // Each lane's staging position is found a cycle early, beside the load.
  logic [8:0] index_delay [3];
  logic [2:0] active_delay;

  always_ff @(posedge clk) begin
    index_delay[0] <= feed_index;
    index_delay[1:2] <= index_delay[0:1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_delay <= '0;
    end else begin
      active_delay <= {active_delay[1:0], feed_active};
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : lane_issue
    logic [8:0] index;
    logic [3:0] position;
    logic       live;

    assign index = index_delay[2] + 9'(k);

    always_ff @(posedge clk) begin
      position <= index[3:0];
      lane_pixel[k*16 +: 16] <= stage_pixel[position];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        live <= 1'b0;
        lane_valid[k] <= 1'b0;
      end else begin
        live <= active_delay[2] && !index[8];
        lane_valid[k] <= live && stage_mask[position];
      end
    end
  end

endmodule
