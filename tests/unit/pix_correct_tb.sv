// ----------------------------------------------------------------------------
// pix_correct_tb.sv - correction results and map write collisions
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module pix_correct_tb;

  localparam realtime WATCHDOG = 5ms;

  `include "unit_bench.svh"

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.7615 clk = ~clk;

  // --------------------------------------------------------------------------
  // Unit under test
  // --------------------------------------------------------------------------
  logic         fifo_rd_en;
  logic [139:0] fifo_rd_data = '0;
  logic         fifo_rd_empty = 1'b1;
  logic         wb_wr_en;
  logic [7:0]   wb_wr_addr;
  logic [127:0] wb_wr_data;
  logic [3:0]   wb_wr_count;
  logic         frame_ready;
  logic         frame_half;
  logic [3:0]   frame_incomplete;
  logic [3:0]   frame_overflow;
  logic         release_en = 1'b0;
  logic         release_half = 1'b0;
  logic         map_en = 1'b0;
  logic         map_we = 1'b0;
  logic [3:0]   map_wmask = 4'hF;
  logic [9:0]   map_index = '0;
  logic [31:0]  map_wdata = '0;
  logic         map_hold;
  logic [31:0]  map_rdata;

  pix_correct dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear_n          (1'b1),
    .fifo_rd_en       (fifo_rd_en),
    .fifo_rd_data     (fifo_rd_data),
    .fifo_rd_empty    (fifo_rd_empty),
    .wb_wr_en         (wb_wr_en),
    .wb_wr_addr       (wb_wr_addr),
    .wb_wr_data       (wb_wr_data),
    .wb_wr_count      (wb_wr_count),
    .frame_ready      (frame_ready),
    .frame_half       (frame_half),
    .frame_incomplete (frame_incomplete),
    .frame_overflow   (frame_overflow),
    .release_en       (release_en),
    .release_half     (release_half),
    .map_en           (map_en),
    .map_we           (map_we),
    .map_wmask        (map_wmask),
    .map_index        (map_index),
    .map_wdata        (map_wdata),
    .map_hold         (map_hold),
    .map_rdata        (map_rdata)
  );

  int unsigned errors = 0;

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------
  logic [15:0] dark [1024];
  logic [15:0] flat [1024];


  // Entries in flight, in FIFO order
  logic [139:0] sent [$];
  int unsigned  rows_checked = 0;
  int unsigned  markers_checked = 0;
  int unsigned  holds = 0;
  int unsigned  port_writes = 0;
  int unsigned  requested_writes = 0;
  logic         half = 1'b0;

  always @(posedge clk) begin
    if (wb_wr_en) begin
      logic [139:0] entry;
      entry = sent.pop_front();
      if (entry[139]) begin
        $error("half row written where a marker was due");
        errors++;
      end else begin
        if (wb_wr_addr !== {half, entry[133:132], entry[137:134], entry[138]} || wb_wr_count !== entry[131:128]) begin
          $error("write address %h count %0d, expected %h count %0d", wb_wr_addr, wb_wr_count, {half, entry[133:132], entry[137:134], entry[138]}, entry[131:128]);
          errors++;
        end
        for (int s = 0; s < 8; s++) begin
          int e;
          logic [15:0] expect_value;
          e = 256 * int'(entry[133:132]) + 16 * int'(entry[137:134]) + 8 * int'(entry[138]) + s;
          expect_value = (s < int'(entry[131:128])) ? corrected(entry[16*s +: 16], dark[e], flat[e]) : 16'd0;
          if (wb_wr_data[32*(s%4) + 16*(s/4) +: 16] !== expect_value) begin
            $error("slot %0d of entry %h: %h expected %h", s, entry, wb_wr_data[32*(s%4) + 16*(s/4) +: 16], expect_value);
            errors++;
          end
        end
        rows_checked++;
      end
    end
    if (frame_ready) begin
      logic [139:0] entry;
      entry = sent.pop_front();
      if (!entry[139] || frame_half !== half || {frame_overflow, frame_incomplete} !== entry[7:0]) begin
        $error("frame_ready half %b flags %h, expected marker %h for half %b", frame_half, {frame_overflow, frame_incomplete}, entry[7:0], half);
        errors++;
      end
      half = ~half;
      markers_checked++;
    end
  end

  // --------------------------------------------------------------------------
  // Map port: a write to the word that port 1 reads in the same cycle
  // --------------------------------------------------------------------------
  // The stimulus looks at the sequencer to aim a rewrite of a map word at the
  // cycle in which that word is read. The word keeps its value, so the
  // corrected data must not change, and the write must reach the macro once.
  bit aim = 1'b0;
  bit aimed = 1'b0;
  bit aim_held = 1'b0;

  always @(posedge clk) begin
    if (dut.dark_p0_en || dut.flat_p0_en) port_writes++;
    if (map_en && map_hold) holds++;
    if ((dut.dark_p0_en || dut.flat_p0_en) && map_we && dut.issue_read && map_index[8:0] == dut.read_addr) begin
      $error("map word %0d written and read in one cycle", map_index[8:0]);
      errors++;
    end
  end

  always @(negedge clk) begin
    if (aimed && !aim_held) begin
      map_en = 1'b0;
      aimed = 1'b0;
    end
    if (aim && !aimed && dut.issue_read && ($urandom % 4 == 0)) begin
      int k;
      aimed = 1'b1;
      k = int'(dut.read_addr);
      map_en = 1'b1;
      map_we = 1'b1;
      map_index = {1'($urandom % 2), 9'(k)};
      map_wdata = map_index[9] ? {flat[2*k+1], flat[2*k]} : {dark[2*k+1], dark[2*k]};
      requested_writes++;
    end
    #1;
    aim_held = map_hold;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  task automatic map_write(logic [9:0] index, logic [31:0] data);
    @(negedge clk);
    map_en = 1'b1;
    map_we = 1'b1;
    map_index = index;
    map_wdata = data;
    @(negedge clk);
    map_en = 1'b0;
    requested_writes++;
  endtask

  task automatic push(logic [139:0] entry);
    @(negedge clk);
    fifo_rd_data = entry;
    fifo_rd_empty = 1'b0;
    sent.push_back(entry);
    #1;
    while (!fifo_rd_en) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    fifo_rd_empty = 1'b1;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    for (int k = 0; k < 512; k++) begin
      for (int e = 0; e < 2; e++) begin
        dark[2*k+e] = ($urandom % 6 == 0) ? 16'($urandom) : 16'($urandom % 2048);
        flat[2*k+e] = 16'($urandom);
      end
      map_write({1'b0, 9'(k)}, {dark[2*k+1], dark[2*k]});
      map_write({1'b1, 9'(k)}, {flat[2*k+1], flat[2*k]});
    end

    aim = 1'b1;
    for (int frame = 0; frame < 40; frame++) begin
      for (int n = 0; n < 20; n++) begin
        logic [139:0] entry;
        entry = {1'b0, 1'($urandom), 4'($urandom), 2'($urandom), 4'(1 + $urandom % 8), {4{$urandom}}};
        push(entry);
      end
      push({1'b1, 131'd0, 8'($urandom)});
      wait (markers_checked == frame + 1);
      repeat ($urandom % 20) @(posedge clk);
      @(negedge clk);
      release_en = 1'b1;
      release_half = ~half;
      @(negedge clk);
      release_en = 1'b0;
    end
    aim = 1'b0;
    repeat (20) @(posedge clk);

    if (holds == 0) begin
      $error("no map write was held");
      errors++;
    end
    if (port_writes != requested_writes) begin
      $error("%0d map writes requested, %0d reached the macros", requested_writes, port_writes);
      errors++;
    end
    if (sent.size() != 0) begin
      $error("%0d entries never written", sent.size());
      errors++;
    end
    $display("pix_correct_tb: %0d half rows, %0d markers, %0d holds, %0d map writes", rows_checked, markers_checked, holds, port_writes);
    finish_bench(errors);
  end

endmodule
