// ----------------------------------------------------------------------------
// win_capture.sv - window hit test and half-row extraction
// ----------------------------------------------------------------------------

module win_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear_n,

  input  logic [127:0] beat_data,
  input  logic [2:0]   beat_side,

  input  logic         cfg_offer,
  input  logic         cfg_enable,
  input  logic [23:0]  cfg_frame_size,
  input  logic [95:0]  cfg_origin,
  output logic         cfg_taken,

  output logic         fifo_wr_en,
  output logic [139:0] fifo_wr_data,
  input  logic         fifo_wr_full,

  output logic         overflow_toggle
);

  localparam int WINDOWS = 4;
  localparam int DEPTH   = 3;
  localparam int SLOTS   = DEPTH * WINDOWS;

  function automatic logic [3:0] clip_count(input logic [11:0] size, input logic signed [12:0] span);
    if (size == 12'd0) begin
      return 4'd8;
    end else if (span <= 13'sd0) begin
      return 4'd0;
    end else if (span >= 13'sd8) begin
      return 4'd8;
    end else begin
      return span[3:0];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Configuration handshake
  // --------------------------------------------------------------------------
  // The core side holds cfg_* steady from the offer toggle until it sees the
  // taken toggle, so they are copied here without further synchronization.
  // The copy waits in a shadow set and becomes active at the next frame start.
  logic        offer_sync;
  logic        offer_seen;
  logic        taken;
  logic        take;
  logic        frame_start_in;
  logic        shadow_enable;
  logic [23:0] shadow_size;
  logic [95:0] shadow_origin;

  sync_2ff u_offer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_offer),
    .q     (offer_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_seen <= 1'b0;
    end else begin
      offer_seen <= offer_sync;
    end
  end

  assign take           = clear_n & (offer_seen ^ taken);
  assign frame_start_in = clear_n & beat_side[0] & beat_side[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      shadow_enable <= 1'b0;
      shadow_size <= '0;
      shadow_origin <= '0;
    end else if (!clear_n) begin
      taken <= 1'b0;
      shadow_enable <= 1'b0;
      shadow_size <= '0;
      shadow_origin <= '0;
    end else if (take) begin
      taken <= ~taken;
      shadow_enable <= cfg_enable;
      shadow_size <= cfg_frame_size;
      shadow_origin <= cfg_origin;
    end
  end

  assign cfg_taken = taken;

  // --------------------------------------------------------------------------
  // Window geometry for the frame
  // --------------------------------------------------------------------------
  logic [11:0] frame_width;
  logic [11:0] frame_height;
  logic        enable;
  logic [9:0]  x_beat [WINDOWS];
  logic [2:0]  x_offset [WINDOWS];
  logic [11:0] y_origin [WINDOWS];
  logic [3:0]  clip0 [WINDOWS];
  logic [3:0]  clip1 [WINDOWS];
  logic [3:0]  last_row [WINDOWS];
  logic [WINDOWS-1:0] last_half;
  logic [WINDOWS-1:0] outside;

  assign frame_width  = shadow_size[11:0];
  assign frame_height = shadow_size[23:12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (!clear_n) begin
      enable <= 1'b0;
    end else if (frame_start_in) begin
      enable <= shadow_enable;
    end
  end

  for (genvar w = 0; w < WINDOWS; w++) begin : geometry
    logic [11:0]        x0;
    logic [11:0]        y0;
    logic signed [12:0] span;
    logic signed [12:0] rows;
    logic [3:0]         next_last_row;
    logic               next_outside;

    assign x0   = shadow_origin[24*w +: 12];
    assign y0   = shadow_origin[24*w+12 +: 12];
    assign span = signed'({1'b0, frame_width}) - signed'({1'b0, x0});
    assign rows = signed'({1'b0, frame_height}) - signed'({1'b0, y0});

    assign next_outside  = (frame_width != 12'd0 && span <= 13'sd0) || (frame_height != 12'd0 && rows <= 13'sd0);
    assign next_last_row = (frame_height == 12'd0 || rows >= 13'sd16) ? 4'd15 : 4'(rows - 13'sd1);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        x_beat[w] <= '0;
        x_offset[w] <= '0;
        y_origin[w] <= '0;
        clip0[w] <= '0;
        clip1[w] <= '0;
        last_row[w] <= '0;
        last_half[w] <= 1'b0;
        outside[w] <= 1'b0;
      end else if (frame_start_in) begin
        x_beat[w] <= {1'b0, x0[11:3]};
        x_offset[w] <= x0[2:0];
        y_origin[w] <= y0;
        clip0[w] <= clip_count(frame_width, span);
        clip1[w] <= clip_count(frame_width, span - 13'sd8);
        last_row[w] <= next_last_row;
        last_half[w] <= frame_width == 12'd0 || span > 13'sd8;
        outside[w] <= next_outside;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat stage and position counters
  // --------------------------------------------------------------------------
  // Counters saturate well beyond any window position, so an overlong line
  // or frame never wraps back into a window.
  logic [127:0] data;
  logic         valid;
  logic         frame_first;
  logic         line_first;
  logic [9:0]   column;
  logic [12:0]  line;

  always_ff @(posedge clk) begin
    data <= beat_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      frame_first <= 1'b0;
      line_first <= 1'b0;
      column <= '0;
      line <= '0;
    end else begin
      valid <= beat_side[0];
      frame_first <= beat_side[0] & beat_side[1];
      line_first <= beat_side[0] & (beat_side[1] | beat_side[2]);
      if (beat_side[0]) begin
        if (beat_side[1] || beat_side[2]) begin
          column <= '0;
        end else if (column != '1) begin
          column <= column + 10'd1;
        end
        if (beat_side[1]) begin
          line <= '0;
        end else if (beat_side[2] && line != '1) begin
          line <= line + 13'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame state
  // --------------------------------------------------------------------------
  // Frames alternate between two tags, so the entries of a new frame can
  // queue behind the end marker of the previous one.
  logic       capturing;
  logic       current_tag;
  logic       output_tag;
  logic [1:0] marker_pending;
  logic [7:0] marker_flags [2];
  logic       frame_cycle;
  logic       new_frame;
  logic       skip_frame;
  logic       live;
  logic       beat_tag;

  assign frame_cycle = valid & frame_first;
  assign new_frame   = frame_cycle & enable & ~marker_pending[~current_tag];
  assign skip_frame  = frame_cycle & enable & marker_pending[~current_tag];
  assign live        = frame_cycle ? new_frame : capturing;
  assign beat_tag    = frame_cycle ? ~current_tag : current_tag;

  // --------------------------------------------------------------------------
  // Half-row extraction per window
  // --------------------------------------------------------------------------
  // A half row is built in a slot of its window. One whose window columns span
  // two beats starts in a slot on its first beat, stays open, and completes on
  // the next beat (event A), or is closed with its first part only when a line
  // start comes first. A half row that fits in one beat completes at once
  // (event B). Both events can occur on one beat. A start that finds no free
  // slot is dropped.
  logic [WINDOWS-1:0] start_drop;
  logic [WINDOWS-1:0] done_next;
  logic [WINDOWS-1:0] old_incomplete;
  logic [WINDOWS-1:0] old_overflow;
  logic [WINDOWS-1:0] new_incomplete;
  logic [WINDOWS-1:0] new_overflow;

  logic [SLOTS-1:0]   slot_valid;
  logic [SLOTS-1:0]   slot_open;
  logic [SLOTS-1:0]   slot_tag;
  logic [127:0]       slot_data [SLOTS];
  logic [3:0]         slot_count [SLOTS];
  logic [3:0]         slot_row [SLOTS];
  logic [SLOTS-1:0]   slot_half;
  logic [SLOTS-1:0]   slot_start;
  logic [SLOTS-1:0]   slot_close;
  logic [SLOTS-1:0]   dequeue;

  logic [127:0]       rotated [WINDOWS];
  logic [3:0]         start_count [WINDOWS];
  logic [3:0]         start_row [WINDOWS];
  logic [WINDOWS-1:0] start_half;
  logic [WINDOWS-1:0] start_immediate;
  logic [3:0]         close_count [WINDOWS];
  logic [3:0]         partial_split [WINDOWS];

  for (genvar w = 0; w < WINDOWS; w++) begin : window
    logic [12:0]        row_diff;
    logic [9:0]         column_diff;
    logic               row_hit;
    logic               at_half0;
    logic               at_half1;
    logic               start;
    logic [3:0]         start_clip;
    logic [3:0]         split;
    logic               immediate;
    logic [255:0]       doubled;

    logic               partial_valid;
    logic               partial_kept;
    logic [DEPTH-1:0]   partial_slot;
    logic [3:0]         partial_final;
    logic [3:0]         partial_row;
    logic               partial_half;

    logic [DEPTH-1:0]   free;
    logic [DEPTH-1:0]   claim;
    logic               a_event;
    logic               a_full;
    logic               a_last;
    logic               b_event;
    logic               b_full;
    logic               b_last;

    logic               done;
    logic [5:0]         full_rows;
    logic               overflow;
    logic [5:0]         full_rows_next;
    logic               overflow_next;

    // Hit test
    assign row_diff    = line - {1'b0, y_origin[w]};
    assign column_diff = column - x_beat[w];
    assign row_hit     = ~row_diff[12] && row_diff[11:4] == '0 && row_diff[3:0] <= last_row[w] && ~outside[w];
    assign at_half0    = column_diff == 10'd0 && clip0[w] != 4'd0;
    assign at_half1    = column_diff == 10'd1 && clip1[w] != 4'd0;
    assign start       = valid & live & row_hit & (at_half0 | at_half1);
    assign start_clip  = at_half1 ? clip1[w] : clip0[w];
    assign split       = 4'd8 - {1'b0, x_offset[w]};
    assign immediate   = start_clip <= split;

    // Slot s of the rotated beat holds pixel (s + offset) mod 8
    assign doubled    = {data, data};
    assign rotated[w] = doubled[16*x_offset[w] +: 128];

    // Event B: half row complete on this beat
    assign b_event = start & immediate;
    assign b_full  = start_clip == 4'd8;
    assign b_last  = row_diff[3:0] == last_row[w] && at_half1 == last_half[w];

    // Event A: open half row completed, or closed at a line start
    assign a_event        = valid & partial_valid;
    assign close_count[w] = line_first ? partial_split[w] : partial_final;
    assign a_full         = close_count[w] == 4'd8;
    assign a_last         = partial_row == last_row[w] && partial_half == last_half[w];

    // A start takes the lowest free slot of its window
    assign free           = ~slot_valid[DEPTH*w +: DEPTH];
    assign claim          = {DEPTH{start}} & free & ~(free - DEPTH'(1));
    assign start_drop[w]  = start & (free == '0);

    assign start_count[w]     = start_clip;
    assign start_row[w]       = row_diff[3:0];
    assign start_half[w]      = at_half1;
    assign start_immediate[w] = immediate;

    assign slot_start[DEPTH*w +: DEPTH] = claim;
    assign slot_close[DEPTH*w +: DEPTH] = {DEPTH{a_event & partial_kept}} & partial_slot;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        partial_valid <= 1'b0;
      end else if (!clear_n) begin
        partial_valid <= 1'b0;
      end else if (start && !immediate) begin
        partial_valid <= 1'b1;
      end else if (a_event) begin
        partial_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (start && !immediate) begin
        partial_kept <= free != '0;
        partial_slot <= claim;
        partial_split[w] <= split;
        partial_final <= start_clip;
        partial_row <= row_diff[3:0];
        partial_half <= at_half1;
      end
    end

    // Frame statistics; on a frame start event A still belongs to the old frame
    assign full_rows_next = frame_cycle ? 6'(b_event & b_full) : full_rows + 6'(a_event & a_full) + 6'(b_event & b_full);
    assign overflow_next  = frame_cycle ? start_drop[w] : overflow | start_drop[w];
    assign done_next[w]   = frame_cycle ? outside[w] | (b_event & b_last) : done | (a_event & a_last) | (b_event & b_last);

    assign old_incomplete[w] = full_rows != 6'd32;
    assign old_overflow[w]   = overflow;
    assign new_incomplete[w] = full_rows_next != 6'd32;
    assign new_overflow[w]   = overflow_next;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        done <= 1'b0;
        full_rows <= '0;
        overflow <= 1'b0;
      end else begin
        done <= done_next[w];
        full_rows <= full_rows_next;
        overflow <= overflow_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame end and markers
  // --------------------------------------------------------------------------
  logic all_done;
  logic end_old;
  logic end_new;
  logic write_entry;
  logic write_marker;

  assign all_done = &done_next;
  assign end_old  = capturing & (frame_cycle | all_done);
  assign end_new  = new_frame & all_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing <= 1'b0;
      current_tag <= 1'b1;
      output_tag <= 1'b0;
      marker_pending <= '0;
    end else if (!clear_n) begin
      capturing <= 1'b0;
      current_tag <= 1'b1;
      output_tag <= 1'b0;
      marker_pending <= '0;
    end else begin
      capturing <= live & ~all_done;
      if (new_frame) begin
        current_tag <= ~current_tag;
      end
      if (write_marker) begin
        output_tag <= ~output_tag;
        marker_pending[output_tag] <= 1'b0;
      end
      if (end_old) begin
        marker_pending[current_tag] <= 1'b1;
      end
      if (end_new) begin
        marker_pending[~current_tag] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_old) begin
      marker_flags[current_tag] <= frame_cycle ? {old_overflow, old_incomplete} : {new_overflow, new_incomplete};
    end
    if (end_new) begin
      marker_flags[~current_tag] <= {new_overflow, new_incomplete};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (!clear_n) begin
      overflow_toggle <= 1'b0;
    end else if (start_drop != '0 || skip_frame) begin
      overflow_toggle <= ~overflow_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Capture slots
  // --------------------------------------------------------------------------
  // A slot takes the whole rotated beat that starts its half row, and an open
  // slot takes the pixels from its split on from the next beat. Pixels at or
  // beyond the count are cleared on the way into the FIFO.
  for (genvar k = 0; k < SLOTS; k++) begin : slot
    localparam int W = k / DEPTH;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid[k] <= 1'b0;
        slot_open[k] <= 1'b0;
      end else if (!clear_n) begin
        slot_valid[k] <= 1'b0;
        slot_open[k] <= 1'b0;
      end else if (slot_start[k]) begin
        slot_valid[k] <= 1'b1;
        slot_open[k] <= ~start_immediate[W];
      end else if (slot_close[k]) begin
        slot_open[k] <= 1'b0;
      end else if (dequeue[k]) begin
        slot_valid[k] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (slot_start[k]) begin
        slot_tag[k] <= beat_tag;
        slot_count[k] <= start_count[W];
        slot_row[k] <= start_row[W];
        slot_half[k] <= start_half[W];
      end else if (slot_close[k]) begin
        slot_count[k] <= close_count[W];
      end
    end

    for (genvar s = 0; s < 8; s++) begin : pixel
      always_ff @(posedge clk) begin
        if (slot_start[k] || (slot_close[k] && s >= partial_split[W])) begin
          slot_data[k][16*s +: 16] <= rotated[W][16*s +: 16];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // FIFO write
  // --------------------------------------------------------------------------
  // Closed entries of the oldest open frame go first, lowest slot first, and
  // the frame's marker follows its last entry.
  logic [SLOTS-1:0] eligible;
  logic [SLOTS-1:0] grant;
  logic [139:0]     entry_word [SLOTS];
  logic [139:0]     marker_word;
  logic [139:0]     selected;
  logic [139:0]     cleared;

  for (genvar k = 0; k < SLOTS; k++) begin : eligibility
    assign eligible[k]   = slot_valid[k] & ~slot_open[k] & (slot_tag[k] == output_tag);
    assign entry_word[k] = {1'b0, slot_half[k], slot_row[k], 2'(k / DEPTH), slot_count[k], slot_data[k]};
  end

  assign grant        = eligible & ~(eligible - SLOTS'(1));
  assign write_entry  = (eligible != '0) & ~fifo_wr_full;
  assign write_marker = (eligible == '0) & marker_pending[output_tag] & ~fifo_wr_full;
  assign dequeue      = grant & {SLOTS{write_entry}};
  assign marker_word  = {1'b1, 131'd0, marker_flags[output_tag]};

  always_comb begin
    selected = '0;
    for (int k = 0; k < SLOTS; k++) begin
      selected = selected | ({140{grant[k]}} & entry_word[k]);
    end
  end

  assign cleared[139:128] = selected[139:128];

  for (genvar s = 0; s < 8; s++) begin : clear_pixel
    assign cleared[16*s +: 16] = (s < selected[131:128]) ? selected[16*s +: 16] : 16'd0;
  end

  assign fifo_wr_en   = write_entry | write_marker;
  assign fifo_wr_data = write_marker ? marker_word : cleared;

endmodule
