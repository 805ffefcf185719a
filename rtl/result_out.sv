// ----------------------------------------------------------------------------
// result_out.sv - result beats and the two-frame result queue
// ----------------------------------------------------------------------------

module result_out (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              frame_valid,
  input  logic [7:0]        frame_number,
  input  logic [4*88-1:0]   frame_est,
  input  logic [4*5-1:0]    frame_flags,
  input  logic [4*4-1:0]    frame_iterations,
  input  logic [4*9-1:0]    frame_pixels,
  output logic              frame_taken,
  output logic              result_drop,

  output logic [63:0]       res_data,
  output logic              res_valid,
  input  logic              res_ready
);

  // The output register and its skid register hold a beat each, so the ring
  // has 14 entries for 16 beats in all.
  localparam int DEPTH    = 14;
  localparam int BEATS    = 8;
  localparam int CAPACITY = DEPTH + 2;

  // --------------------------------------------------------------------------
  // Beat formatting
  // --------------------------------------------------------------------------
  logic        writing;
  logic [2:0]  beat;
  logic [1:0]  window;
  logic [87:0] est;
  logic [4:0]  flags;
  logic [63:0] beat_data;

  assign window = beat[2:1];
  assign est    = frame_est[window*88 +: 88];
  assign flags  = frame_flags[window*5 +: 5];

  always_comb begin
    if (beat[0]) begin
      beat_data = {frame_number, window, 1'b1, flags, est[39:24], est[55:40],
                   frame_iterations[window*4 +: 4], 3'd0, frame_pixels[window*9 +: 9]};
    end else begin
      beat_data = {frame_number, window, 1'b0, flags, est[23:0], est[79:56]};
    end
  end

  // --------------------------------------------------------------------------
  // Frame admission
  // --------------------------------------------------------------------------
  // A frame is taken whole or dropped whole, decided on its first cycle.
  logic [3:0] ring_count;
  logic       skid_valid;
  logic [4:0] queued;
  logic       admit;
  logic       push;
  logic       pop;

  assign queued      = {1'b0, ring_count} + {4'd0, res_valid} + {4'd0, skid_valid};
  assign admit       = (CAPACITY - 32'(queued)) >= BEATS;
  assign push        = writing;
  assign frame_taken = (writing && beat == 3'(BEATS - 1)) || (!writing && frame_valid && !admit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      beat <= '0;
    end else if (writing) begin
      beat <= beat + 3'd1;
      if (beat == 3'(BEATS - 1)) begin
        writing <= 1'b0;
      end
    end else if (frame_valid && admit) begin
      writing <= 1'b1;
      beat <= '0;
    end
  end

  assign result_drop = !writing && frame_valid && !admit;

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------
  // The ring is read only into an empty skid register, never by res_ready,
  // which arrives late in the cycle and so drives only the output register's
  // enable.
  logic [63:0] ring [DEPTH];
  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic        ring_filled;
  logic [3:0]  ring_next;

  assign pop       = ring_filled && !skid_valid;
  assign ring_next = ring_count + {3'd0, push} - {3'd0, pop};

  always_ff @(posedge clk) begin
    if (push) begin
      ring[write_ptr] <= beat_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      ring_count <= '0;
      ring_filled <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == 4'(DEPTH - 1)) ? 4'd0 : write_ptr + 4'd1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == 4'(DEPTH - 1)) ? 4'd0 : read_ptr + 4'd1;
      end
      ring_count <= ring_next;
      ring_filled <= ring_next != 4'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Output and skid registers
  // --------------------------------------------------------------------------
  // A beat popped while the port is stalled waits in the skid register. The
  // port registers are reset, and res_data takes only beats that leave the
  // queue, so it stays 0 from a reset to the first result.
  logic        out_load;
  logic [63:0] skid_data;

  assign out_load = !res_valid || res_ready;

  always_ff @(posedge clk) begin
    if (pop && !out_load) begin
      skid_data <= ring[read_ptr];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (out_load) begin
      skid_valid <= 1'b0;
    end else if (pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= '0;
      res_valid <= 1'b0;
    end else if (out_load) begin
      if (skid_valid || pop) begin
        res_data <= skid_valid ? skid_data : ring[read_ptr];
      end
      res_valid <= skid_valid || pop;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(push && !pop && ring_count == 4'(DEPTH)));

  assert property (@(posedge clk) disable iff (!rst_n)
                   32'(queued) <= CAPACITY);

  assert property (@(posedge clk) disable iff (!rst_n)
                   res_valid && !res_ready |=> res_valid && $stable(res_data));

endmodule
