// ----------------------------------------------------------------------------
// pix_fifo_tb.sv - FIFO order and lone resets of either side
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module pix_fifo_tb;

  localparam realtime WATCHDOG = 5ms;

  `include "unit_bench.svh"

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  // The crossing clears are modeled here with two or three flops, chosen at
  // random at every reset edge, to stand for a synchronizer that resolves a
  // cycle late while the pointer synchronizer of the FIFO does not.
  logic core_clk = 1'b0;
  logic pix_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic pix_rst_n = 1'b0;
  logic core_rst_sync_n;
  logic pix_rst_sync_n;
  logic pix_rst_core_n;
  logic core_rst_pix_n;

  initial begin
    #3.1;
    forever #4.7615 core_clk = ~core_clk;
  end

  always #10 pix_clk = ~pix_clk;

  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (1'b0),
    .rst_sync_n (core_rst_sync_n)
  );

  reset_sync u_pix_reset (
    .clk        (pix_clk),
    .rst_n      (pix_rst_n),
    .scan_mode  (1'b0),
    .rst_sync_n (pix_rst_sync_n)
  );

  logic [2:0] pix_in_core = '0;
  logic [2:0] core_in_pix = '0;
  bit         core_late = 1'b0;
  bit         pix_late = 1'b0;

  always @(posedge core_clk) begin
    if (pix_in_core[0] != pix_rst_n) core_late <= $urandom % 2;
    pix_in_core <= {pix_in_core[1:0], pix_rst_n};
  end

  always @(posedge pix_clk) begin
    if (core_in_pix[0] != core_rst_n) pix_late <= $urandom % 2;
    core_in_pix <= {core_in_pix[1:0], core_rst_n};
  end

  assign pix_rst_core_n = core_late ? pix_in_core[2] : pix_in_core[1];
  assign core_rst_pix_n = pix_late ? core_in_pix[2] : core_in_pix[1];

  // --------------------------------------------------------------------------
  // Unit under test
  // --------------------------------------------------------------------------
  logic         wr_en = 1'b0;
  logic [139:0] wr_data = '0;
  logic         wr_full;
  logic         rd_en = 1'b0;
  logic [139:0] rd_data;
  logic         rd_empty;

  pix_fifo dut (
    .wr_clk     (pix_clk),
    .wr_rst_n   (pix_rst_sync_n),
    .wr_clear_n (core_rst_pix_n),
    .wr_en      (wr_en),
    .wr_data    (wr_data),
    .wr_full    (wr_full),
    .rd_clk     (core_clk),
    .rd_rst_n   (core_rst_sync_n),
    .rd_clear_n (pix_rst_core_n),
    .rd_en      (rd_en),
    .rd_data    (rd_data),
    .rd_empty   (rd_empty)
  );

  // --------------------------------------------------------------------------
  // Writer: generation and sequence_number number in every word
  // --------------------------------------------------------------------------
  // Each reset or clear of the write side starts a new generation at sequence_number
  // number 0. The rest of the word is a function of the two, so a word that
  // was never written or is read torn fails the check.
  int unsigned generation = 0;
  int unsigned sequence_number = 0;
  bit          in_clear = 1'b1;
  int          write_percent = 90;
  int unsigned written = 0;

  function automatic logic [139:0] make_word(int unsigned gen, int unsigned seq);
    logic [139:0] word;
    word[31:0] = gen;
    word[63:32] = seq;
    word[95:64] = gen * 32'h9E37_79B9 ^ seq;
    word[127:96] = ~(seq * 32'h85EB_CA6B) ^ gen;
    word[139:128] = 12'(gen + seq);
    return word;
  endfunction

  always @(posedge pix_clk) begin
    if (!pix_rst_sync_n || !core_rst_pix_n) begin
      if (!in_clear) generation <= generation + 1;
      in_clear <= 1'b1;
      sequence_number <= 0;
    end else begin
      in_clear <= 1'b0;
      if (wr_en && !wr_full) begin
        sequence_number <= sequence_number + 1;
        written <= written + 1;
      end
    end
  end

  always @(negedge pix_clk) begin
    wr_en <= ($urandom % 100) < write_percent;
    wr_data <= make_word(generation, sequence_number);
  end

  // --------------------------------------------------------------------------
  // Reader and check
  // --------------------------------------------------------------------------
  int unsigned last_generation = 0;
  int unsigned last_sequence = 0;
  bit          started = 1'b0;
  int          read_percent = 30;
  int unsigned read_count = 0;
  int unsigned errors = 0;

  always @(negedge core_clk) begin
    rd_en <= ($urandom % 100) < read_percent;
  end

  always @(posedge core_clk) begin
    if (core_rst_sync_n && rd_en && !rd_empty) begin
      int unsigned gen;
      int unsigned seq;
      gen = rd_data[31:0];
      seq = rd_data[63:32];
      read_count++;
      if (rd_data !== make_word(gen, seq)) begin
        $error("word %h was never written", rd_data);
        errors++;
      end else if (started && gen == last_generation && seq != last_sequence + 1) begin
        $error("generation %0d: sequence_number %0d after %0d", gen, seq, last_sequence);
        errors++;
      end else if (started && gen < last_generation) begin
        $error("generation %0d read after %0d", gen, last_generation);
        errors++;
      end else if ((!started || gen > last_generation) && seq != 0) begin
        $error("generation %0d starts at sequence_number %0d", gen, seq);
        errors++;
      end
      started = 1'b1;
      last_generation = gen;
      last_sequence = seq;
    end
  end

  // No word may be read in the cycles while its side is being cleared
  always @(posedge core_clk) begin
    if (core_rst_sync_n && !pix_rst_core_n && !rd_empty) begin
      $error("read side shows data during the clear");
      errors++;
    end
  end

  always @(posedge pix_clk) begin
    if (pix_rst_sync_n && !core_rst_pix_n && !wr_full) begin
      $error("write side accepts data during the clear");
      errors++;
    end
  end

  // --------------------------------------------------------------------------
  // Reset sequence_number
  // --------------------------------------------------------------------------
  localparam real MIN_RESET_NS = 320.0;

  int unsigned lone_core = 0;
  int unsigned lone_pix = 0;
  int unsigned both = 0;

  task automatic wait_ns(real ns);
    #(ns);
  endtask

  initial begin
    wait_ns(MIN_RESET_NS);
    core_rst_n = 1'b1;
    pix_rst_n = 1'b1;

    for (int round = 0; round < 400; round++) begin
      int kind;
      int unsigned reads_before;
      real length;

      // Traffic with the FIFO filling or draining
      read_percent = (round % 3 == 0) ? 10 : 60;
      wait_ns(200.0 + real'($urandom % 3000) + real'($urandom % 1000) / 100.0);

      // One reset at the minimum length or a little longer
      kind = $urandom % 3;
      length = MIN_RESET_NS + real'($urandom % 200) * ((round % 4 == 0) ? 0.0 : 1.0);
      if (kind == 0) begin
        lone_core++;
        core_rst_n = 1'b0;
        wait_ns(length);
        core_rst_n = 1'b1;
      end else if (kind == 1) begin
        lone_pix++;
        pix_rst_n = 1'b0;
        wait_ns(length);
        pix_rst_n = 1'b1;
      end else begin
        both++;
        core_rst_n = 1'b0;
        wait_ns(real'($urandom % 50));
        pix_rst_n = 1'b0;
        wait_ns(length);
        core_rst_n = 1'b1;
        wait_ns(real'($urandom % 50));
        pix_rst_n = 1'b1;
      end

      // Both sides must carry traffic again
      reads_before = read_count;
      read_percent = 60;
      wait_ns(1500.0);
      if (read_count == reads_before) begin
        $error("no traffic after reset in round %0d", round);
        errors++;
      end
    end

    $display("pix_fifo_tb: %0d written, %0d read, resets: %0d core, %0d pixel, %0d both", written, read_count, lone_core, lone_pix, both);
    finish_bench(errors);
  end

endmodule
