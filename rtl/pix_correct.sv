// ----------------------------------------------------------------------------
// pix_correct.sv - dark and flat correction into the window buffers
// ----------------------------------------------------------------------------

module pix_correct (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear_n,

  output logic         fifo_rd_en,
  input  logic [139:0] fifo_rd_data,
  input  logic         fifo_rd_empty,

  output logic         wb_wr_en,
  output logic [7:0]   wb_wr_addr,
  output logic [127:0] wb_wr_data,
  output logic [3:0]   wb_wr_count,

  output logic         frame_ready,
  output logic         frame_half,
  output logic [3:0]   frame_incomplete,
  output logic [3:0]   frame_overflow,
  input  logic         release_en,
  input  logic         release_half,

  input  logic         map_en,
  input  logic         map_we,
  input  logic [3:0]   map_wmask,
  input  logic [9:0]   map_index,
  input  logic [31:0]  map_wdata,
  output logic         map_hold,
  output logic [31:0]  map_rdata
);

  localparam int STAGES = 4;

  // --------------------------------------------------------------------------
  // Buffer halves
  // --------------------------------------------------------------------------
  logic       write_half;
  logic [1:0] half_free;
  logic       marker_done;
  logic       written;
  logic       scrub;
  logic [6:0] scrub_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_half <= 1'b0;
      half_free <= 2'b11;
    end else begin
      if (marker_done) begin
        write_half <= ~write_half;
        half_free[write_half] <= 1'b0;
      end
      if (release_en) begin
        half_free[release_half] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry sequencer
  // --------------------------------------------------------------------------
  // A half row takes four cycles, one map word (two pixels) each. A marker
  // takes one cycle and stops the sequencer until it has left the pipeline,
  // since the next frame may have to wait for a free buffer half.
  logic         busy;
  logic [1:0]   step;
  logic         entry_marker;
  logic [127:0] entry_pixels;
  logic [3:0]   entry_count;
  logic [1:0]   entry_window;
  logic [3:0]   entry_row;
  logic         entry_half;
  logic [7:0]   entry_flags;
  logic         marker_wait;
  logic         pop;
  logic         issue_read;
  logic [8:0]   read_addr;

  assign pop = clear_n & ~scrub & ~marker_wait & half_free[write_half] & ~fifo_rd_empty & (~busy | (step == 2'd3 & ~entry_marker));

  assign fifo_rd_en = pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      entry_marker <= 1'b0;
      marker_wait <= 1'b0;
    end else if (!clear_n) begin
      busy <= 1'b0;
      step <= '0;
      entry_marker <= 1'b0;
      marker_wait <= 1'b0;
    end else begin
      if (pop) begin
        busy <= 1'b1;
        entry_marker <= fifo_rd_data[139];
        step <= fifo_rd_data[139] ? 2'd3 : 2'd0;
      end else if (busy) begin
        step <= step + 2'd1;
        if (step == 2'd3) begin
          busy <= 1'b0;
        end
      end
      if (busy && step == 2'd3 && entry_marker) begin
        marker_wait <= 1'b1;
      end else if (marker_done) begin
        marker_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      entry_pixels <= fifo_rd_data[127:0];
      entry_count <= fifo_rd_data[131:128];
      entry_window <= fifo_rd_data[133:132];
      entry_row <= fifo_rd_data[137:134];
      entry_half <= fifo_rd_data[138];
      entry_flags <= fifo_rd_data[7:0];
    end
  end

  assign issue_read = busy & ~entry_marker;
  assign read_addr  = {entry_window, entry_row, entry_half, step};

  // --------------------------------------------------------------------------
  // Maps
  // --------------------------------------------------------------------------
  // An AXI write to the word that port 1 reads in the same cycle is held for
  // one cycle, because the macro's read result is undefined then.
  logic        dark_p0_en;
  logic        flat_p0_en;
  logic [31:0] dark_p0_rdata;
  logic [31:0] flat_p0_rdata;
  logic [31:0] dark_word;
  logic [31:0] flat_word;
  logic        map_flat_d1;
  logic        map_flat_d2;

  assign map_hold   = map_en & map_we & issue_read & (read_addr == map_index[8:0]);
  assign dark_p0_en = map_en & ~map_hold & ~map_index[9];
  assign flat_p0_en = map_en & ~map_hold & map_index[9];

  sram_512x32 dark_map (
    .clk      (clk),
    .p0_en    (dark_p0_en),
    .p0_we    (map_we),
    .p0_wmask (map_wmask),
    .p0_addr  (map_index[8:0]),
    .p0_wdata (map_wdata),
    .p0_rdata (dark_p0_rdata),
    .p1_en    (issue_read),
    .p1_addr  (read_addr),
    .p1_rdata (dark_word)
  );

  sram_512x32 flat_map (
    .clk      (clk),
    .p0_en    (flat_p0_en),
    .p0_we    (map_we),
    .p0_wmask (map_wmask),
    .p0_addr  (map_index[8:0]),
    .p0_wdata (map_wdata),
    .p0_rdata (flat_p0_rdata),
    .p1_en    (issue_read),
    .p1_addr  (read_addr),
    .p1_rdata (flat_word)
  );

  always_ff @(posedge clk) begin
    map_flat_d1 <= map_index[9];
    map_flat_d2 <= map_flat_d1;
  end

  assign map_rdata = map_flat_d2 ? flat_p0_rdata : dark_p0_rdata;

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------
  // Stages 1 and 2 wait for the map words, stage 3 holds the pixel less its
  // dark level, stage 4 the partial products. Their sum is saturated, masked
  // and placed in the half row at the end of stage 4.
  logic [STAGES:1] stage_pair;
  logic [STAGES:1] stage_marker;
  logic [1:0]      stage_step [1:STAGES];
  logic [3:0]      stage_count [1:STAGES];
  logic [6:0]      stage_place [1:STAGES];
  logic [31:0]     pair_in [1:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_pair <= '0;
      stage_marker <= '0;
    end else if (!clear_n) begin
      stage_pair <= '0;
      stage_marker <= '0;
    end else begin
      stage_pair <= {stage_pair[STAGES-1:1], issue_read};
      stage_marker <= {stage_marker[STAGES-1:1], busy & entry_marker};
    end
  end

  always_ff @(posedge clk) begin
    stage_step[1] <= step;
    stage_count[1] <= entry_count;
    stage_place[1] <= {entry_window, entry_row, entry_half};
    pair_in[1] <= entry_pixels[32*step +: 32];
    pair_in[2] <= pair_in[1];
    for (int i = 2; i <= STAGES; i++) begin
      stage_step[i] <= stage_step[i-1];
      stage_count[i] <= stage_count[i-1];
      stage_place[i] <= stage_place[i-1];
    end
  end

  // --------------------------------------------------------------------------
  // Correction datapath, two pixels per cycle
  // --------------------------------------------------------------------------
  logic [15:0] level [2];
  logic [15:0] gain [2];
  logic [19:0] partial [2][4];
  logic [15:0] corrected [2];

  for (genvar b = 0; b < 2; b++) begin : lane
    logic [16:0] difference;
    logic [31:0] product;
    logic [17:0] scaled;
    logic [13:0] unused_fraction;
    logic        slot_valid;

    // Stage 3
    assign difference = {1'b0, pair_in[2][16*b +: 16]} - {1'b0, dark_word[16*b +: 16]};

    always_ff @(posedge clk) begin
      level[b] <= difference[16] ? 16'd0 : difference[15:0];
      gain[b] <= flat_word[16*b +: 16];
    end

    // Stage 4, gain taken four bits at a time
    for (genvar q = 0; q < 4; q++) begin : digit
      always_ff @(posedge clk) begin
        partial[b][q] <= 20'(level[b]) * 20'(gain[b][4*q +: 4]);
      end
    end

    // Sum, saturation and mask
    assign product = 32'(partial[b][0]) + (32'(partial[b][1]) << 4) + (32'(partial[b][2]) << 8) + (32'(partial[b][3]) << 12);
    assign slot_valid = {1'b0, stage_step[STAGES], 1'(b)} < stage_count[STAGES];
    assign {scaled, unused_fraction} = product;
    assign corrected[b] = !slot_valid ? 16'd0 : (scaled[17:16] != 2'd0) ? 16'hFFFF : scaled[15:0];
  end

  // --------------------------------------------------------------------------
  // Half-row assembly and window buffer write
  // --------------------------------------------------------------------------
  // Pixel s of the half row goes to bank s mod 4, high half word for s >= 4.
  logic [15:0] assembled [8];
  logic        last_pair;

  assign last_pair   = stage_pair[STAGES] & (stage_step[STAGES] == 2'd3);
  assign marker_done = stage_marker[STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        assembled[s] <= '0;
      end
    end else if (!clear_n) begin
      for (int s = 0; s < 8; s++) begin
        assembled[s] <= '0;
      end
    end else if (stage_pair[STAGES]) begin
      assembled[2*stage_step[STAGES]] <= corrected[0];
      assembled[2*stage_step[STAGES]+1] <= corrected[1];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : bank
    assign wb_wr_data[32*k +: 16]      = assembled[k];
    assign wb_wr_data[32*k+16 +: 16]   = assembled[k+4];
  end

  // After a pixel reset alone the half being written may hold rows of the
  // discarded frame, so its 128 words and counts are written with zeros.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 1'b0;
      scrub <= 1'b0;
      scrub_addr <= '0;
    end else begin
      if (!clear_n && written) begin
        scrub <= 1'b1;
      end else if (scrub && scrub_addr == '1) begin
        scrub <= 1'b0;
      end
      if (scrub) begin
        scrub_addr <= scrub_addr + 7'd1;
      end
      if (!clear_n || marker_done) begin
        written <= 1'b0;
      end else if (last_pair) begin
        written <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_wr_en <= 1'b0;
      wb_wr_addr <= '0;
      wb_wr_count <= '0;
    end else begin
      wb_wr_en <= last_pair | scrub;
      if (scrub) begin
        wb_wr_addr <= {write_half, scrub_addr};
        wb_wr_count <= '0;
      end else if (last_pair) begin
        wb_wr_addr <= {write_half, stage_place[STAGES]};
        wb_wr_count <= stage_count[STAGES];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame hand-over
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ready <= 1'b0;
      frame_half <= 1'b0;
      frame_incomplete <= '0;
      frame_overflow <= '0;
    end else begin
      frame_ready <= marker_done;
      if (marker_done) begin
        frame_half <= write_half;
        frame_incomplete <= entry_flags[3:0];
        frame_overflow <= entry_flags[7:4];
      end
    end
  end

endmodule
