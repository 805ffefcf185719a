// ----------------------------------------------------------------------------
// win_capture_tb.sv - half-row extraction against a reference
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module win_capture_tb;

  localparam realtime WATCHDOG = 20ms;

  `include "unit_bench.svh"

  // --------------------------------------------------------------------------
  // Stimulus signals and unit under test
  // --------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         clear_n = 1'b1;
  logic [127:0] beat_data = '0;
  logic [2:0]   beat_side = '0;
  logic         cfg_offer = 1'b0;
  logic         cfg_enable = 1'b0;
  logic [23:0]  cfg_frame_size = '0;
  logic [95:0]  cfg_origin = '0;
  logic         cfg_taken;
  logic         fifo_wr_en;
  logic [139:0] fifo_wr_data;
  logic         fifo_wr_full = 1'b0;
  logic         overflow_toggle;

  always #10 clk = ~clk;

  win_capture dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear_n         (clear_n),
    .beat_data       (beat_data),
    .beat_side       (beat_side),
    .cfg_offer       (cfg_offer),
    .cfg_enable      (cfg_enable),
    .cfg_frame_size  (cfg_frame_size),
    .cfg_origin      (cfg_origin),
    .cfg_taken       (cfg_taken),
    .fifo_wr_en      (fifo_wr_en),
    .fifo_wr_data    (fifo_wr_data),
    .fifo_wr_full    (fifo_wr_full),
    .overflow_toggle (overflow_toggle)
  );

  // --------------------------------------------------------------------------
  // Frame records, a ring of eight frames in flight
  // --------------------------------------------------------------------------
  int unsigned frame_id [8];
  int          origin_x [8][4];
  int          origin_y [8][4];
  int          limit_w [8];
  int          limit_h [8];
  int          reg_w [8];
  int          reg_h [8];
  bit          before_next [8];
  bit          got [4][16][2];

  int unsigned frames_sent = 0;
  int unsigned markers_seen = 0;
  int unsigned entries_seen = 0;
  int unsigned errors = 0;
  int unsigned overflow_frames = 0;
  int unsigned toggles = 0;
  int unsigned checked_before = 0;
  bit          allow_drop = 1'b0;
  int          stress_percent = 0;

  function automatic logic [15:0] pixel_value(int unsigned frame, int line, int column);
    return 16'h8000 | 16'((frame & 1) << 14) | 16'((line & 63) << 8) | 16'(column & 255);
  endfunction

  function automatic int expected_count(int slot, int w, int j, int h);
    int start;
    int count;
    if (reg_w[slot] != 0 && origin_x[slot][w] >= reg_w[slot]) return 0;
    if (reg_h[slot] != 0 && origin_y[slot][w] >= reg_h[slot]) return 0;
    if (origin_y[slot][w] + j >= limit_h[slot]) return 0;
    start = origin_x[slot][w] + 8 * h;
    count = limit_w[slot] - start;
    if (count < 0) count = 0;
    if (count > 8) count = 8;
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Checker on the FIFO write port
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n && fifo_wr_en) begin
      int slot;
      slot = markers_seen % 8;
      if (markers_seen >= frames_sent) begin
        $error("write with no frame open: %h", fifo_wr_data);
        errors++;
      end else if (!fifo_wr_data[139]) begin
        int w;
        int j;
        int h;
        int n;
        int expected_n;
        w = int'(fifo_wr_data[133:132]);
        j = int'(fifo_wr_data[137:134]);
        h = int'(fifo_wr_data[138]);
        n = int'(fifo_wr_data[131:128]);
        expected_n = expected_count(slot, w, j, h);
        entries_seen++;
        if (got[w][j][h]) begin
          $error("frame %0d window %0d row %0d half %0d written twice", frame_id[slot], w, j, h);
          errors++;
        end
        got[w][j][h] = 1'b1;
        if (n != expected_n || n == 0) begin
          $error("frame %0d window %0d row %0d half %0d count %0d expected %0d", frame_id[slot], w, j, h, n, expected_n);
          errors++;
        end
        for (int s = 0; s < 8; s++) begin
          logic [15:0] expected_pixel;
          expected_pixel = (s < expected_n) ? pixel_value(frame_id[slot], origin_y[slot][w] + j, origin_x[slot][w] + 8 * h + s) : 16'd0;
          if (fifo_wr_data[16*s +: 16] !== expected_pixel) begin
            $error("frame %0d window %0d row %0d half %0d pixel %0d is %h expected %h", frame_id[slot], w, j, h, s, fifo_wr_data[16*s +: 16], expected_pixel);
            errors++;
          end
        end
      end else begin
        logic [3:0] incomplete;
        logic [3:0] overflow;
        incomplete = fifo_wr_data[3:0];
        overflow = fifo_wr_data[7:4];
        if (fifo_wr_data[138:8] != '0) begin
          $error("marker carries stray bits");
          errors++;
        end
        for (int w = 0; w < 4; w++) begin
          bit complete;
          bit missing;
          complete = 1'b1;
          missing = 1'b0;
          for (int j = 0; j < 16; j++) begin
            for (int h = 0; h < 2; h++) begin
              int expected_n;
              expected_n = expected_count(slot, w, j, h);
              if (expected_n != 8) complete = 1'b0;
              if (expected_n != 0 && !got[w][j][h]) missing = 1'b1;
              got[w][j][h] = 1'b0;
            end
          end
          if (incomplete[w] != !complete) begin
            $error("frame %0d window %0d incomplete flag %0b expected %0b", frame_id[slot], w, incomplete[w], !complete);
            errors++;
          end
          if (overflow[w] != missing) begin
            $error("frame %0d window %0d overflow flag %0b but entries missing %0b", frame_id[slot], w, overflow[w], missing);
            errors++;
          end
          if (overflow[w] && !allow_drop) begin
            $error("frame %0d window %0d dropped entries without back-pressure", frame_id[slot], w);
            errors++;
          end
        end
        if (overflow != '0) overflow_frames++;
        markers_seen++;
      end
    end
  end

  logic toggle_seen = 1'b0;

  always @(posedge clk) begin
    toggle_seen <= overflow_toggle;
    if (rst_n && overflow_toggle != toggle_seen) toggles++;
  end

  always @(posedge clk) begin
    fifo_wr_full <= ($urandom % 100) < stress_percent;
  end

  // --------------------------------------------------------------------------
  // Driver
  // --------------------------------------------------------------------------
  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      beat_side = 3'b000;
      beat_data = {4{$urandom}};
    end
  endtask

  task automatic send_frame(bit enable, int beats, int lines, int gap, int blank);
    int slot;
    int x0 [4];
    int y0 [4];
    int width;
    int height;
    int choice;
    logic taken_before;

    // New configuration for this frame
    width = 8 * beats;
    height = lines;
    choice = $urandom % 4;
    cfg_frame_size[11:0] = (choice == 0) ? 12'd0 : (choice == 1) ? 12'(width) : (choice == 2) ? 12'(width - 1 - ($urandom % 12)) : 12'(width + 1 + ($urandom % 20));
    choice = $urandom % 4;
    cfg_frame_size[23:12] = (choice == 0) ? 12'd0 : (choice == 1) ? 12'(height) : (choice == 2) ? 12'(height - 1 - ($urandom % 4)) : 12'(height + 1 + ($urandom % 5));
    for (int w = 0; w < 4; w++) begin
      x0[w] = $urandom % (width + 6);
      y0[w] = $urandom % (height + 3);
      if ($urandom % 3 == 0 && w > 0) begin
        x0[w] = x0[0];
      end
      cfg_origin[24*w +: 24] = {12'(y0[w]), 12'(x0[w])};
    end
    cfg_enable = enable;

    @(negedge clk);
    cfg_offer = ~cfg_offer;
    taken_before = cfg_taken;
    idle(6);

    // Frame record
    if (enable) begin
      slot = frames_sent % 8;
      frame_id[slot] = frames_sent;
      reg_w[slot] = int'(cfg_frame_size[11:0]);
      reg_h[slot] = int'(cfg_frame_size[23:12]);
      limit_w[slot] = (reg_w[slot] != 0 && reg_w[slot] < width) ? reg_w[slot] : width;
      limit_h[slot] = (reg_h[slot] != 0 && reg_h[slot] < height) ? reg_h[slot] : height;
      before_next[slot] = 1'b1;
      for (int w = 0; w < 4; w++) begin
        origin_x[slot][w] = x0[w];
        origin_y[slot][w] = y0[w];
        if (!(x0[w] + 16 <= limit_w[slot] && y0[w] + 16 <= limit_h[slot])) begin
          before_next[slot] = before_next[slot] & (reg_w[slot] != 0 && reg_w[slot] <= width && reg_h[slot] != 0 && reg_h[slot] <= height);
        end
      end
    end

    // Previous frame's marker must already be out when the done rule applies
    if (frames_sent > 0 && before_next[(frames_sent - 1) % 8]) begin
      checked_before++;
      if (markers_seen != frames_sent) begin
        $error("frame %0d marker not written before the next frame start", frames_sent - 1);
        errors++;
      end
    end

    if (enable) frames_sent++;

    // Lines
    for (int line = 0; line < lines; line++) begin
      if (line > 0) idle(blank);
      for (int beat = 0; beat < beats; beat++) begin
        if (beat > 0 && gap > 0) idle($urandom % (gap + 1));
        @(negedge clk);
        beat_side = {beat == 0, line == 0 && beat == 0, 1'b1};
        for (int k = 0; k < 8; k++) begin
          beat_data[16*k +: 16] = pixel_value(frames_sent - 1, line, 8 * beat + k);
        end
      end
    end
    idle(1);
    if (cfg_taken == taken_before) begin
      $error("configuration was not taken at the frame start");
      errors++;
    end
    idle(30);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    idle(3);
    rst_n = 1'b1;
    idle(5);

    // Aligned and unaligned windows, no back-pressure, no drops allowed
    for (int frame = 0; frame < 120; frame++) begin
      send_frame(frame % 17 != 5, 3 + $urandom % 10, 8 + $urandom % 30, frame % 3, 10 + $urandom % 4);
    end
    idle(40);
    if (toggles != 0) begin
      $error("overflow toggled without back-pressure");
      errors++;
    end

    // Back-pressure and no line blanking, drops must be flagged
    allow_drop = 1'b1;
    stress_percent = 70;
    for (int frame = 0; frame < 60; frame++) begin
      send_frame(1'b1, 2 + $urandom % 6, 16 + $urandom % 8, 0, 0);
      idle(60);
    end
    stress_percent = 0;

    // A last frame start closes a frame that waits for it
    send_frame(1'b0, 4, 4, 0, 2);
    idle(100);

    if (markers_seen != frames_sent) begin
      $error("%0d frames sent, %0d markers written", frames_sent, markers_seen);
      errors++;
    end
    if ((overflow_frames != 0) != (toggles != 0)) begin
      $error("overflow flags in %0d frames but %0d toggles", overflow_frames, toggles);
      errors++;
    end
    if (overflow_frames == 0) begin
      $error("the stress phase dropped nothing, so the overflow path went untested");
      errors++;
    end
    $display("win_capture_tb: %0d frames, %0d entries, %0d checked before the next frame, %0d frames with drops", frames_sent, entries_seen, checked_before, overflow_frames);
    finish_bench(errors);
  end

endmodule
