// ----------------------------------------------------------------------------
// fgs_bench.sv - stimulus, monitors and scoreboard of the testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module fgs_bench (
  output logic         core_clk,
  output logic         core_rst_n,
  input  logic         axi_aclk,
  output logic         pix_clk,
  output logic         pix_rst_n,
  output logic [127:0] pix_in_data,
  output logic [7:0]   pix_in_side,
  input  logic [127:0] pix_out_data,
  input  logic [7:0]   pix_out_side,
  output logic [15:0]  s_axi_awaddr,
  output logic [2:0]   s_axi_awprot,
  output logic         s_axi_awvalid,
  input  logic         s_axi_awready,
  output logic [31:0]  s_axi_wdata,
  output logic [3:0]   s_axi_wstrb,
  output logic         s_axi_wvalid,
  input  logic         s_axi_wready,
  input  logic [1:0]   s_axi_bresp,
  input  logic         s_axi_bvalid,
  output logic         s_axi_bready,
  output logic [15:0]  s_axi_araddr,
  output logic [2:0]   s_axi_arprot,
  output logic         s_axi_arvalid,
  input  logic         s_axi_arready,
  input  logic [31:0]  s_axi_rdata,
  input  logic [1:0]   s_axi_rresp,
  input  logic         s_axi_rvalid,
  output logic         s_axi_rready,
  input  logic [63:0]  res_data,
  input  logic         res_valid,
  output logic         res_ready,
  output logic         scan_en,
  output logic         scan_mode,
  output logic [15:0]  scan_in,
  input  logic [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Specification figures
  // --------------------------------------------------------------------------

  localparam real         CORE_PERIOD_NS   = 9.523;
  localparam real         PIX_PERIOD_NS    = 20.0;
  localparam real         RESET_MIN_NS     = 320.0;
  localparam int          SYNC_EDGES       = 2;
  localparam int          PASS_STAGES      = 2;
  localparam int          AXI_STOP_CYCLES  = 3;
  localparam int          TRACK_CYCLES_MAX = 2300;
  localparam int          FIT_CYCLES_MIN   = 1664;
  localparam int          FIFO_LATENCY_PIX = 60;
  localparam real         CONFIG_SETTLE_NS = 1000.0;
  localparam int          FRAME_BEATS      = 8;
  localparam logic [31:0] ID_VALUE         = 32'h4647_5301;
  localparam logic [1:0]  OKAY             = 2'b00;
  localparam logic [1:0]  SLVERR           = 2'b10;

  // register map
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CTRL        = 16'h0004;
  localparam logic [15:0] ADDR_STATUS      = 16'h0008;
  localparam logic [15:0] ADDR_FRAME_COUNT = 16'h000C;
  localparam logic [15:0] ADDR_FRAME_SIZE  = 16'h0010;
  localparam logic [15:0] ADDR_WINDOW      = 16'h0020;
  localparam logic [15:0] ADDR_WINDOW_END  = 16'h0060;
  localparam logic [15:0] ADDR_TABLES      = 16'h4000;
  localparam logic [15:0] ADDR_TABLES_END  = 16'h9000;
  localparam logic [15:0] ADDR_UNMAPPED    = 16'h9000;

  localparam logic [31:0] STATUS_OVERFLOW  = 32'h0000_0001;
  localparam logic [31:0] STATUS_DROP      = 32'h0000_0002;
  localparam logic [31:0] STATUS_PIX_RESET = 32'h0000_0004;
  localparam logic [31:0] STATUS_STICKY    = 32'h0000_0007;

  // --------------------------------------------------------------------------
  // Bench settings
  // --------------------------------------------------------------------------

  localparam int PIX_LINES_MAX  = 1 << 16;
  localparam int AXI_OPS_MAX    = 1 << 14;
  localparam int RES_BEATS_MAX  = 1 << 12;
  localparam int META_MAX       = 1 << 10;
  localparam int FRAMES_MAX     = 256;
  localparam int NO_RESULT      = 32'h0000_FFFF;

  localparam int READY_HIGH     = 0;
  localparam int READY_RANDOM   = 1;
  localparam int READY_LOW      = 2;

  localparam int RESET_PIX      = 0;
  localparam int RESET_CORE     = 1;
  localparam int RESET_BOTH     = 2;

  localparam int AT_FIFO        = 0;
  localparam int AT_FRAME_START = 1;
  localparam int AT_RESULTS     = 2;
  localparam int AT_FIT         = 3;

  localparam int SWEEP_STEPS    = 12;
  localparam int EPISODE_LEAD   = 64;
  localparam int EPISODE_TAIL   = 24;
  localparam int DRAIN_CYCLES   = 6000;
  localparam int QUIET_CYCLES   = 300;

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  string       test_name;
  string       case_name;
  bit          trace = 0;
  int unsigned seed;
  int          error_count = 0;

  logic [135:0] pix_lines  [PIX_LINES_MAX];
  logic [63:0]  axi_ops    [AXI_OPS_MAX];
  logic [63:0]  res_beats  [RES_BEATS_MAX];
  logic [63:0]  meta_words [META_MAX];

  int pix_count;
  int axi_count;
  int res_count;
  int measured_line;
  int measured_frame;
  int frame_total;
  int frame_result     [FRAMES_MAX];
  int frame_start_line [FRAMES_MAX];
  int frame_fit_line   [FRAMES_MAX];
  int frame_starting_at [int];
  int frame_fitting_at  [int];

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // Own generator, so that runs repeat alike in every simulator.
  logic [31:0] random_state = 32'h1234_5678;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (limit == 0) ? 0 : random_state % limit;
  endfunction

  function automatic logic [31:0] random_word();
    void'(random_below(0));
    return random_state;
  endfunction

  function automatic logic [127:0] random_pixels();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real core_period_ns = CORE_PERIOD_NS;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = CORE_PERIOD_NS;
    core_clk = 1'b0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The pixel clock starts at an odd phase that differs with the seed.
  initial begin
    int unsigned phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    pix_clk = 1'b0;
    #(3.14159 + 0.7071 * (phase_seed % 13));
    forever #(PIX_PERIOD_NS / 2.0) pix_clk = ~pix_clk;
  end

  longint unsigned core_edges = 0;

  always @(posedge core_clk) core_edges <= core_edges + 1;

  // --------------------------------------------------------------------------
  // Reset windows
  // --------------------------------------------------------------------------

  // Edges seen since each reset was released, saturating. A port may still be
  // held by its synchronizer for SYNC_EDGES edges after the pin rises.
  int  core_release_edges;
  int  pix_release_edges;
  bit  checks_on       = 0;
  bit  registers_ready = 0;

  release_counter core_release (.clk(core_clk), .rst_n(core_rst_n), .edges(core_release_edges));
  release_counter pix_release  (.clk(pix_clk),  .rst_n(pix_rst_n),  .edges(pix_release_edges));

  function automatic bit core_quiet();
    return core_rst_n !== 1'b1 || core_release_edges < SYNC_EDGES;
  endfunction

  // outputs behind an asserted reset
  always @(negedge core_rst_n)
    if (checks_on) begin
      #0.5;
      if (res_valid !== 1'b0)
        fail("res_valid not low while core_rst_n is asserted");
      if (res_data !== 64'h0)
        fail($sformatf("res_data %h not 0 while core_rst_n is asserted", res_data));
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        fail("AXI ready or valid not low while core_rst_n is asserted");
    end

  always @(negedge pix_rst_n)
    if (checks_on) begin
      #0.5;
      if (pix_out_side[0] !== 1'b0)
        fail("pix_out valid not low while pix_rst_n is asserted");
    end

  // --------------------------------------------------------------------------
  // Pixel pass-through monitor
  // --------------------------------------------------------------------------

  logic [135:0] pix_in_one_ago;
  logic [135:0] pix_in_two_ago;

  // After the pixel reset the valid bit stays low for the synchronizer's two
  // edges and the two stages, so the first input beat that passes is the one
  // taken at the third pix_clk edge after the pin rises. The edge count read
  // here is that of the edges before this one.
  always @(posedge pix_clk) begin
    logic [135:0] seen;
    logic [135:0] expected;
    seen     = {pix_out_side, pix_out_data};
    expected = pix_in_two_ago;
    if (checks_on) begin
      if ({seen[135:129], seen[127:0]} !== {expected[135:129], expected[127:0]})
        fail($sformatf("pix_out %h is not pix_in of two cycles before, %h", seen, expected));
      if (pix_rst_n !== 1'b1) begin
        if (seen[128] !== 1'b0)
          fail("pix_out valid not low during pixel reset");
      end else if (pix_release_edges < SYNC_EDGES + PASS_STAGES) begin
        if (seen[128] !== 1'b0)
          fail($sformatf("pix_out valid high %0d pix_clk edges after the pixel reset",
                         pix_release_edges));
      end else if (seen[128] !== expected[128]) begin
        fail($sformatf("pix_out valid %b, expected %b", seen[128], expected[128]));
      end
    end
    pix_in_two_ago <= pix_in_one_ago;
    pix_in_one_ago <= {pix_in_side, pix_in_data};
  end

  // --------------------------------------------------------------------------
  // AXI clock and AXI protocol monitor
  // --------------------------------------------------------------------------

  // The gated clock is high for half a core period and low for at least one
  // and a half, and a reset may only lengthen a period. A core reset stops it
  // once the reset has passed the divider's two-flop clear and its enable
  // flop, so no rising edge comes after the third core_clk edge.
  realtime axi_rise_time = 0;
  realtime axi_fall_time = 0;
  bit      axi_edges_seen = 0;
  realtime core_reset_time = 0;

  always @(negedge core_rst_n) core_reset_time = $realtime;

  always @(posedge axi_aclk) begin
    if (checks_on && axi_edges_seen) begin
      if ($realtime - axi_rise_time < 2.0 * core_period_ns - 0.01)
        fail($sformatf("axi_aclk period of %0.3f ns", $realtime - axi_rise_time));
      if ($realtime - axi_fall_time < 1.5 * core_period_ns - 0.01)
        fail($sformatf("axi_aclk low for %0.3f ns", $realtime - axi_fall_time));
    end
    if (checks_on && core_rst_n !== 1'b1
        && $realtime - core_reset_time > AXI_STOP_CYCLES * core_period_ns + 0.01)
      fail($sformatf("axi_aclk still running %0.3f ns into a core reset",
                     $realtime - core_reset_time));
    axi_rise_time = $realtime;
  end

  always @(negedge axi_aclk) begin
    if (checks_on && axi_edges_seen && $realtime - axi_rise_time < core_period_ns / 2.0 - 0.01)
      fail($sformatf("axi_aclk high for %0.3f ns", $realtime - axi_rise_time));
    axi_fall_time  = $realtime;
    axi_edges_seen = 1;
  end

  bit          write_address_taken = 0;
  bit          write_data_taken    = 0;
  bit          read_address_taken  = 0;
  bit          write_response_held = 0;
  bit          read_response_held  = 0;
  bit          core_reset_for_axi  = 0;
  logic [1:0]  held_bresp;
  logic [31:0] held_rdata;
  logic [1:0]  held_rresp;

  // The AXI logic leaves reset SYNC_EDGES axi_aclk edges after the core logic.
  int axi_release_edges;

  release_counter axi_release (.clk(axi_aclk), .rst_n(core_rst_n), .edges(axi_release_edges));

  function automatic bit axi_quiet();
    return core_quiet() || axi_release_edges < SYNC_EDGES;
  endfunction

  always @(negedge core_rst_n) core_reset_for_axi = 1;

  always @(posedge axi_aclk) begin
    if (core_reset_for_axi || axi_quiet()) begin
      write_address_taken = 0;
      write_data_taken    = 0;
      read_address_taken  = 0;
      write_response_held = 0;
      read_response_held  = 0;
      core_reset_for_axi  = 0;
    end
    if (checks_on && axi_quiet()) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        fail("AXI ready or valid not low while the AXI logic is in reset");
    end else if (checks_on) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail("AXI ready or valid unknown");

      // held responses
      if (write_response_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== held_bresp))
        fail("bvalid or bresp changed before bready");
      if (read_response_held && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== held_rdata
                                 || s_axi_rresp !== held_rresp))
        fail("rvalid, rdata or rresp changed before rready");

      // responses need their requests
      if (s_axi_bvalid === 1'b1 && !(write_address_taken && write_data_taken))
        fail("bvalid before both the write address and data were accepted");
      if (s_axi_rvalid === 1'b1 && !read_address_taken)
        fail("rvalid before the read address was accepted");
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp))
        fail("rresp unknown with rvalid");

      write_response_held = s_axi_bvalid && !s_axi_bready;
      read_response_held  = s_axi_rvalid && !s_axi_rready;
      held_bresp          = s_axi_bresp;
      held_rdata          = s_axi_rdata;
      held_rresp          = s_axi_rresp;
      if (s_axi_bvalid && s_axi_bready) begin
        write_address_taken = 0;
        write_data_taken    = 0;
      end
      if (s_axi_rvalid && s_axi_rready)
        read_address_taken = 0;
      if (s_axi_awvalid && s_axi_awready)
        write_address_taken = 1;
      if (s_axi_wvalid && s_axi_wready)
        write_data_taken = 1;
      if (s_axi_arvalid && s_axi_arready)
        read_address_taken = 1;
    end
  end

  // --------------------------------------------------------------------------
  // Result scoreboard
  // --------------------------------------------------------------------------

  // Expected frames in order. An optional frame may be missing whole, because a
  // pixel reset came while its end marker could still be in the FIFO.
  int      slot_frame    [$];
  bit      slot_optional [$];
  realtime slot_fit_time [$];
  int      beat_in_frame      = 0;
  int      next_number        = 0;
  bit      bench_numbers      = 0;
  int      beats_accepted     = 0;
  int      frames_since_reset = 0;
  int      optional_missed    = 0;
  realtime last_beat_time     = 0;
  int      resets_applied     = 0;

  int      measured_beat      = -1;
  longint  measured_core_edge = 0;
  bit      measured_pixel     = 0;
  bit      track_measured     = 0;
  longint  track_cycles       = 0;

  // A fit that starts with the fit units idle ends, and its beats leave, within
  // the throughput bound plus a margin for back-pressure.
  function automatic realtime result_deadline();
    return (TRACK_CYCLES_MAX + 200) * core_period_ns;
  endfunction

  // Frames expected from the start of a run get their fit time when the
  // stream reaches their fit start point.
  localparam realtime NOT_YET = 1.0e15;

  function automatic void add_slot(input int frame, input realtime fit_time);
    slot_frame.push_back(frame);
    slot_optional.push_back(1'b0);
    slot_fit_time.push_back(fit_time);
  endfunction

  function automatic void drop_first_slot();
    void'(slot_frame.pop_front());
    void'(slot_optional.pop_front());
    void'(slot_fit_time.pop_front());
  endfunction

  // An optional frame whose results are later than any fit could be was lost.
  function automatic void drop_expired_slots();
    while (slot_frame.size() != 0 && beat_in_frame == 0 && slot_optional[0]
           && $realtime - slot_fit_time[0] > result_deadline()) begin
      drop_first_slot();
      optional_missed++;
    end
  endfunction

  function automatic logic [63:0] expected_beat(input int frame, input int beat);
    logic [63:0] expected;
    expected = res_beats[frame * FRAME_BEATS + beat];
    if (bench_numbers)
      expected[63:56] = next_number[7:0];
    return expected;
  endfunction

  function automatic void score_beat(input logic [63:0] beat);
    beats_accepted++;
    last_beat_time = $realtime;
    if (trace)
      $display("[%0.3f ns] result beat %h", $realtime, beat);
    if (beats_accepted == measured_beat + 1 && measured_pixel) begin
      track_cycles   = core_edges + 1 - measured_core_edge;
      track_measured = 1;
    end

    // an optional frame that did not come
    drop_expired_slots();
    while (slot_frame.size() > 1 && beat_in_frame == 0 && slot_optional[0]
           && beat !== expected_beat(slot_frame[0], 0)) begin
      drop_first_slot();
      optional_missed++;
    end

    if (slot_frame.size() == 0) begin
      fail($sformatf("unexpected result beat %h", beat));
      return;
    end
    if (beat !== expected_beat(slot_frame[0], beat_in_frame))
      fail($sformatf("result beat %0d of frame %0d is %h, expected %h", beat_in_frame,
                     slot_frame[0], beat, expected_beat(slot_frame[0], beat_in_frame)));
    beat_in_frame++;
    if (beat_in_frame == FRAME_BEATS) begin
      drop_first_slot();
      beat_in_frame = 0;
      next_number++;
      frames_since_reset++;
    end
  endfunction

  function automatic void slots_after_core_reset();
    foreach (slot_frame[index])
      if (!slot_optional[index] && $realtime - slot_fit_time[index] > result_deadline())
        fail($sformatf("results of frame %0d had not come %0.0f ns after its fit start point",
                       slot_frame[index], $realtime - slot_fit_time[index]));
    slot_frame.delete();
    slot_optional.delete();
    slot_fit_time.delete();
    beat_in_frame      = 0;
    next_number        = 0;
    frames_since_reset = 0;
  endfunction

  function automatic void slots_after_pix_reset();
    foreach (slot_frame[index])
      if (!(index == 0 && beat_in_frame != 0)
          && $realtime - slot_fit_time[index] <= FIFO_LATENCY_PIX * PIX_PERIOD_NS)
        slot_optional[index] = 1'b1;
  endfunction

  function automatic int mandatory_slots();
    int count;
    count = 0;
    foreach (slot_optional[index])
      if (!slot_optional[index] || (index == 0 && beat_in_frame != 0))
        count++;
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Result port
  // --------------------------------------------------------------------------

  int          ready_mode     = READY_HIGH;
  bit          late_check     = 1;
  bit          result_held    = 0;
  bit          core_reset_res = 0;
  logic [63:0] held_result;

  always @(posedge core_clk) begin
    #1;
    if (ready_mode == READY_LOW)
      res_ready = 1'b0;
    else if (core_rst_n !== 1'b1 || core_release_edges < 4 || ready_mode == READY_HIGH)
      res_ready = 1'b1;
    else
      res_ready = random_below(10) < 7;
  end

  always @(negedge core_rst_n) core_reset_res = 1;

  always @(posedge core_clk) begin
    if (checks_on && core_quiet()) begin
      if (res_valid !== 1'b0)
        fail("res_valid not low while the core logic is in reset");
      result_held = 0;
    end else if (checks_on) begin
      if ($isunknown(res_valid))
        fail("res_valid unknown");
      if (res_valid === 1'b1 && $isunknown(res_data))
        fail("res_data unknown with res_valid");
      if (result_held && !core_reset_res && (res_valid !== 1'b1 || res_data !== held_result))
        fail("res_valid or res_data changed before res_ready");
      result_held = res_valid && !res_ready;
      held_result = res_data;
      drop_expired_slots();
      if (late_check && slot_frame.size() != 0 && !slot_optional[0]
          && $realtime - slot_fit_time[0] > 2.0 * result_deadline()) begin
        fail($sformatf("results of frame %0d are late", slot_frame[0]));
        drop_first_slot();
        beat_in_frame = 0;
      end
      if (res_valid === 1'b1 && res_ready === 1'b1)
        score_beat(res_data);
    end
    core_reset_res = 0;
  end

  // From every core reset, the power-up reset included, res_data stays 0
  // until the first beat is offered. Reported once per reset.
  bit result_zero_due = 0;

  always @(negedge core_rst_n) result_zero_due = 1;

  always @(posedge core_clk)
    if (result_zero_due) begin
      if (core_rst_n === 1'b1 && res_valid === 1'b1)
        result_zero_due = 0;
      else if (res_data !== 64'h0) begin
        fail($sformatf("res_data %h with res_valid low after a core reset", res_data));
        result_zero_due = 0;
      end
    end

  // --------------------------------------------------------------------------
  // Pixel bus driver
  // --------------------------------------------------------------------------

  int      pix_lines_sent      = 0;
  bit      pix_go              = 0;
  bit      stream_slots        = 0;
  int      live_frame          = -1;
  bit      episode_reset_seen  = 0;
  bit      episode_done        = 0;
  bit      first_beat_due      = 0;
  realtime pix_release_at      = 0;

  function automatic logic [135:0] idle_beat();
    return {5'(random_below(32)), 3'b000, random_pixels()};
  endfunction

  function automatic bit stream_clean();
    return core_rst_n === 1'b1 && pix_rst_n === 1'b1 && registers_ready
           && core_release_edges >= 16 && pix_release_edges >= 16;
  endfunction

  function automatic void note_line(input int line);
    int frame;
    pix_lines_sent = line + 1;
    if (line == measured_line) begin
      measured_core_edge = core_edges;
      measured_pixel     = 1;
    end
    if (frame_fitting_at.exists(line)) begin
      frame = frame_fitting_at[line];
      if (trace)
        $display("[%0.3f ns] fit start point of frame %0d", $realtime, frame);
      if (stream_slots && live_frame == frame && frame_result[frame] != NO_RESULT)
        add_slot(frame_result[frame], $realtime);
      else if (!stream_slots)
        foreach (slot_frame[index])
          if (slot_frame[index] == frame_result[frame])
            slot_fit_time[index] = $realtime;
      if (live_frame == frame)
        live_frame = -1;
    end
    if (frame_starting_at.exists(line)) begin
      live_frame = stream_clean() ? frame_starting_at[line] : -1;
      if (trace)
        $display("[%0.3f ns] frame start of frame %0d", $realtime, frame_starting_at[line]);
    end
  endfunction

  // The beat in the first pixel cycle after a pixel reset ends is a valid beat
  // of random data, put in ahead of the stream.
  task automatic first_beat_after_reset();
    if (first_beat_due && $realtime + PIX_PERIOD_NS - 1.0 > pix_release_at) begin
      first_beat_due = 0;
      {pix_in_side, pix_in_data} = {5'(random_below(32)), 3'b001, random_pixels()};
      @(posedge pix_clk);
      #1;
    end
  endtask

  task automatic pix_idle(input int cycles);
    repeat (cycles) begin
      first_beat_after_reset();
      {pix_in_side, pix_in_data} = idle_beat();
      @(posedge pix_clk);
      #1;
    end
  endtask

  task automatic play_pix(input int first, input int last);
    for (int line = first; line < last; line++) begin
      if (episode_reset_seen && frame_starting_at.exists(line))
        break;
      first_beat_after_reset();
      {pix_in_side, pix_in_data} = pix_lines[line];
      @(posedge pix_clk);
      note_line(line);
      #1;
    end
    {pix_in_side, pix_in_data} = idle_beat();
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------

  // Register and table contents written so far, by byte address
  logic [31:0] shadow_value [logic [15:0]];
  logic [3:0]  shadow_known [logic [15:0]];
  logic [15:0] table_words [$];
  int          register_writes [$];

  function automatic logic [31:0] register_mask(input logic [15:0] address);
    if (address == ADDR_CTRL)
      return 32'h0000_0001;
    if (address == ADDR_FRAME_SIZE)
      return 32'h0FFF_0FFF;
    if (address >= ADDR_WINDOW && address < ADDR_WINDOW_END)
      case (address[3:0])
        4'h0:    return 32'h0FFF_0FFF;
        4'h4:    return 32'hFFFF_FFFF;
        4'h8:    return 32'h00FF_FFFF;
        4'hC:    return 32'h00FF_FFFF;
        default: return 32'h0;
      endcase
    return 32'h0;
  endfunction

  function automatic logic [31:0] register_reset(input logic [15:0] address);
    if (address >= ADDR_WINDOW && address < ADDR_WINDOW_END && address[3:0] == 4'h4)
      return 32'h2000_2000;
    if (address >= ADDR_WINDOW && address < ADDR_WINDOW_END && address[3:0] == 4'h8)
      return 32'h0000_FA00;
    return 32'h0;
  endfunction

  function automatic logic [31:0] register_value(input logic [15:0] address);
    if (shadow_known.exists(address))
      return shadow_value[address];
    return register_reset(address);
  endfunction

  function automatic void note_write(input logic [15:0] address, input logic [31:0] data,
                                     input logic [3:0] strobe);
    logic [31:0] value;
    logic [3:0]  known;
    bit          is_table;
    is_table = address >= ADDR_TABLES && address < ADDR_TABLES_END;
    value = shadow_value.exists(address) ? shadow_value[address] : register_reset(address);
    known = shadow_known.exists(address) ? shadow_known[address] : (is_table ? 4'h0 : 4'hF);
    for (int lane = 0; lane < 4; lane++)
      if (strobe[lane])
        value[8 * lane +: 8] = data[8 * lane +: 8];
    if (is_table && known != 4'hF && (known | strobe) == 4'hF)
      table_words.push_back(address);
    shadow_value[address] = value;
    shadow_known[address] = known | strobe;
  endfunction

  task automatic axi_edge(output bit aborted);
    if (core_rst_n !== 1'b1) begin
      aborted = 1;
      return;
    end
    @(posedge axi_aclk or negedge core_rst_n);
    aborted = core_rst_n !== 1'b1;
  endtask

  // Address and data go out together or in either order, and a response is
  // refused for at most two cycles. A core reset ends the transfer with
  // completed low.
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input bit at_once,
                           output logic [1:0] response, output bit completed);
    int address_wait;
    int data_wait;
    int refusals;
    bit address_done;
    bit data_done;
    bit aborted;
    completed    = 0;
    response     = 2'b11;
    address_done = 0;
    data_done    = 0;
    address_wait = 0;
    data_wait    = 0;
    refusals     = 0;
    if (!at_once)
      case (random_below(3))
        0:       data_wait = 1 + random_below(3);
        1:       address_wait = 1 + random_below(3);
        default: ;
      endcase
    if (core_rst_n !== 1'b1)
      return;
    s_axi_awaddr = address;
    s_axi_awprot = 3'(random_below(8));
    s_axi_wdata  = data;
    s_axi_wstrb  = strobe;
    while (!completed) begin
      s_axi_awvalid = !address_done && address_wait == 0;
      s_axi_wvalid  = !data_done && data_wait == 0;
      s_axi_bready  = at_once || refusals >= 2 || random_below(4) != 0;
      axi_edge(aborted);
      if (aborted)
        break;
      if (s_axi_awvalid && s_axi_awready)
        address_done = 1;
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1;
      if (s_axi_bvalid && !s_axi_bready)
        refusals++;
      if (s_axi_bvalid && s_axi_bready) begin
        response  = s_axi_bresp;
        completed = 1;
      end
      if (address_wait > 0)
        address_wait--;
      if (data_wait > 0)
        data_wait--;
      #1;
    end
    s_axi_awvalid = 0;
    s_axi_wvalid  = 0;
    s_axi_bready  = 0;
    s_axi_awaddr  = 16'(random_word());
    s_axi_wdata   = random_word();
    s_axi_wstrb   = 4'(random_below(16));
  endtask

  task automatic axi_read(input logic [15:0] address, input bit at_once,
                          output logic [31:0] data, output logic [1:0] response,
                          output bit completed);
    int address_wait;
    int refusals;
    bit address_done;
    bit aborted;
    completed    = 0;
    response     = 2'b11;
    data         = 32'h0;
    refusals     = 0;
    address_done = 0;
    address_wait = at_once ? 0 : random_below(2);
    if (core_rst_n !== 1'b1)
      return;
    s_axi_araddr = address;
    s_axi_arprot = 3'(random_below(8));
    while (!completed) begin
      s_axi_arvalid = !address_done && address_wait == 0;
      s_axi_rready  = at_once || refusals >= 2 || random_below(4) != 0;
      axi_edge(aborted);
      if (aborted)
        break;
      if (s_axi_arvalid && s_axi_arready)
        address_done = 1;
      if (s_axi_rvalid && !s_axi_rready)
        refusals++;
      if (s_axi_rvalid && s_axi_rready) begin
        data      = s_axi_rdata;
        response  = s_axi_rresp;
        completed = 1;
      end
      if (address_wait > 0)
        address_wait--;
      #1;
    end
    s_axi_arvalid = 0;
    s_axi_rready  = 0;
    s_axi_araddr  = 16'(random_word());
  endtask

  task automatic check_write(input logic [15:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, input logic [1:0] expected_response,
                             input bit at_once);
    logic [1:0] response;
    bit         completed;
    axi_write(address, data, strobe, at_once, response, completed);
    if (!completed)
      fail($sformatf("write of %h to %h did not complete", data, address));
    else if (response !== expected_response)
      fail($sformatf("write to %h gave bresp %b, expected %b", address, response, expected_response));
    else if (response == OKAY)
      note_write(address, data, strobe);
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input logic [1:0] expected_response,
                            input bit at_once);
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    axi_read(address, at_once, data, response, completed);
    if (!completed)
      fail($sformatf("read of %h did not complete", address));
    else if (response !== expected_response || (data & mask) !== (expected & mask))
      fail($sformatf("read of %h gave %h with rresp %b, expected %h (mask %h) with %b",
                     address, data, response, expected, mask, expected_response));
  endtask

  function automatic logic [3:0] op_strobe(input logic [11:0] aux);
    return (aux[3:0] == 4'h0) ? 4'hF : aux[3:0];
  endfunction

  // Plays axi.hex from the first line. With config_only it stops at the first
  // wait on the pixel stream, which marks the end of the configuration.
  task automatic play_axi(input bit config_only);
    bit          at_once;
    logic [63:0] word;
    logic [3:0]  op;
    logic [11:0] aux;
    logic [15:0] address;
    logic [31:0] data;
    at_once = 1;
    for (int index = 0; index < axi_count; index++) begin
      word    = axi_ops[index];
      op      = word[63:60];
      aux     = word[59:48];
      address = word[47:32];
      data    = word[31:0];
      if (trace)
        $display("[%0.3f ns] axi.hex line %0d: %h", $realtime, index, word);
      if (op == 4'd0)
        break;
      // A register write takes effect at a frame start CONFIG_SETTLE_NS later.
      if (op == 4'd4 && !pix_go)
        #(CONFIG_SETTLE_NS);
      if (op == 4'd4) begin
        at_once = 0;
        pix_go  = 1;
        if (config_only)
          break;
        wait (pix_lines_sent >= data);
        continue;
      end
      case (op)
        4'd1: begin
          check_write(address, data, op_strobe(aux), OKAY, at_once && random_below(4) != 0);
          if (address < ADDR_TABLES)
            register_writes.push_back(index);
        end
        4'd2: check_read(address, data, aux[2] ? 32'h0 : 32'hFFFF_FFFF, aux[1:0], 0);
        4'd3: begin
          repeat (data) @(posedge core_clk);
          #1;
        end
        4'd5: wait (beats_accepted >= data);
        4'd6: check_write(address, data, op_strobe(aux), SLVERR, 0);
        default: fail($sformatf("axi.hex line %0d has unknown op %0d", index, op));
      endcase
    end
    pix_go = 1;
  endtask

  // Reads with known answers, in the background of an episode
  bit background_stop    = 0;
  bit background_running = 0;

  task automatic axi_background();
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0]  response;
    bit          completed;
    background_running = 1;
    while (!background_stop) begin
      case (random_below(4))
        0: begin
          address = ADDR_ID;
          axi_read(address, 0, data, response, completed);
          if (completed && (response !== OKAY || data !== ID_VALUE))
            fail($sformatf("ID read gave %h with rresp %b", data, response));
        end
        1: begin
          address = ADDR_WINDOW + 16'(random_below(16) * 4);
          axi_read(address, 0, data, response, completed);
          value = register_value(address);
          if (completed && (response !== OKAY || ((data ^ value) & register_mask(address)) != 0))
            fail($sformatf("register %h read %h with rresp %b, expected %h", address, data,
                           response, value));
        end
        2: begin
          address = (table_words.size() == 0) ? ADDR_ID : table_words[random_below(table_words.size())];
          axi_read(address, 0, data, response, completed);
          if (completed && address != ADDR_ID && (response !== OKAY || data !== shadow_value[address]))
            fail($sformatf("table word %h read %h with rresp %b, expected %h", address, data,
                           response, shadow_value[address]));
        end
        default: begin
          address = ADDR_UNMAPPED + 16'(random_below(1024) * 4);
          axi_read(address, 0, data, response, completed);
          if (completed && (response !== SLVERR || data !== 32'h0))
            fail($sformatf("unmapped read of %h gave %h with rresp %b", address, data, response));
        end
      endcase
      if (!completed)
        break;
      repeat (random_below(6)) @(posedge core_clk);
      #1;
    end
    background_running = 0;
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic wait_line(input int line);
    wait (pix_lines_sent > line);
  endtask

  task automatic wait_core_edges(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Assertion time of an episode's reset. The FIFO sweep moves in whole pixel
  // cycles for a pixel reset and in whole core cycles for a core reset. A half
  // row enters the FIFO four pixel cycles after its last beat, so the core
  // sweep starts two pixel cycles after the last window pixel and spans the
  // write and the read of the last half rows.
  task automatic wait_reference(input int kind, input int place, input int step, input int base_beats);
    case (place)
      AT_FIFO:
        if (kind == RESET_CORE) begin
          wait_line(frame_fit_line[1] + 2);
          wait_core_edges(step);
          #3.1;
        end else begin
          wait_line(frame_fit_line[1] - 2 + step);
          #(2.3 + 1.7 * (step % 10));
        end
      AT_FRAME_START: begin
        wait_line(frame_start_line[1] - 1 + step);
        #5.3;
      end
      AT_RESULTS: begin
        wait (beats_accepted >= base_beats + 4);
        wait_core_edges(step);
        #3.1;
      end
      default: begin
        wait_line(frame_fit_line[0]);
        wait_core_edges(1000 + step);
        #3.1;
      end
    endcase
  endtask

  // The reset pins change by nonblocking assignment, because Verilator missed
  // a blocking change of them in processes bound into the design. The new
  // level has settled when the task returns, one picosecond later.
  localparam real PIN_SETTLE_NS = 0.001;

  task automatic set_resets(input bit core, input bit pixel, input logic level);
    if (core)
      core_rst_n <= level;
    if (pixel)
      pix_rst_n <= level;
    #(PIN_SETTLE_NS);
  endtask

  task automatic assert_resets(input int kind);
    resets_applied++;
    episode_reset_seen = 1;
    background_stop    = 1;
    live_frame         = -1;
    if (kind != RESET_CORE) begin
      first_beat_due = 1;
      pix_release_at = $realtime + RESET_MIN_NS;
    end
    if (kind != RESET_PIX) begin
      registers_ready = 0;
      slots_after_core_reset();
    end else begin
      slots_after_pix_reset();
    end
    set_resets(kind != RESET_PIX, kind != RESET_CORE, 1'b0);
  endtask

  // Accesses right after the release, then the configuration that the reset
  // cleared. Writing a start register makes every window start from its start
  // values, as after a core reset.
  task automatic after_reset(input int kind);
    logic [15:0] address;
    logic [31:0] mask;
    logic [31:0] value;
    logic [63:0] word;
    if (kind != RESET_PIX) begin

      // a write and a read of one register in the first cycle, the write first
      address = ADDR_WINDOW + 16'h4;
      value   = register_value(address);
      if (value == register_reset(address))
        value = value ^ 32'h0001_0001;
      fork
        check_write(address, value, 4'hF, OKAY, 1);
        check_read(address, value, 32'hFFFF_FFFF, OKAY, 1);
      join

      // reset values
      mask = (kind == RESET_BOTH) ? STATUS_OVERFLOW | STATUS_DROP : STATUS_STICKY;
      check_read(ADDR_STATUS, 32'h0, mask, OKAY, 0);
      check_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY, 0);
      check_read(ADDR_FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, OKAY, 0);
      for (address = ADDR_CTRL; address < ADDR_WINDOW_END; address += 4)
        if (register_mask(address) != 0 && address != ADDR_WINDOW + 16'h4)
          check_read(address, register_reset(address), register_mask(address), OKAY, 0);

      // configuration again
      foreach (register_writes[index]) begin
        word = axi_ops[register_writes[index]];
        check_write(word[47:32], word[31:0], op_strobe(word[59:48]), OKAY, 0);
      end
      registers_ready = 1;
    end
    if (kind != RESET_CORE) begin
      if (kind == RESET_PIX)
        check_read(ADDR_STATUS, STATUS_PIX_RESET, STATUS_STICKY, OKAY, 0);
      check_write(ADDR_STATUS, STATUS_PIX_RESET, 4'hF, OKAY, 0);
      check_read(ADDR_STATUS, 32'h0, STATUS_STICKY, OKAY, 0);
    end
    if (kind == RESET_PIX)
      for (int window = 0; window < 4; window++) begin
        address = ADDR_WINDOW + 16'(16 * window + 8);
        check_write(address, register_value(address), 4'hF, OKAY, 0);
      end
  endtask

  task automatic reset_episode(input int kind, input int place, input int step, input int base_beats);
    wait_reference(kind, place, step, base_beats);
    if (trace)
      $display("[%0.3f ns] reset kind %0d, place %0d, step %0d", $realtime, kind, place, step);
    assert_resets(kind);
    #(RESET_MIN_NS - PIN_SETTLE_NS);
    set_resets(kind != RESET_PIX, kind != RESET_CORE, 1'b1);
    wait (!background_running);
    after_reset(kind);
    episode_done = 1;
  endtask

  // One episode plays frames 0 and 1 of the case, with the reset placed by
  // place and step. Frame 1 goes on after a reset that lands inside it, and is
  // never begun after a reset that lands before it.
  task automatic run_episode(input int kind, input int place, input int step);
    int last;
    int base_beats;
    last = frame_fit_line[1] + EPISODE_TAIL;
    if (frame_total > 2 && last > frame_start_line[2])
      last = frame_start_line[2];
    if (last > pix_count)
      last = pix_count;
    base_beats         = beats_accepted;
    pix_lines_sent     = frame_start_line[0];
    episode_reset_seen = 0;
    episode_done       = 0;
    background_stop    = 0;
    fork
      begin
        play_pix(frame_start_line[0], last);
        while (!episode_done || first_beat_due)
          pix_idle(1);
      end
      axi_background();
      reset_episode(kind, place, step, base_beats);
    join
    pix_idle(EPISODE_LEAD);
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  task automatic load_case();
    string folder;
    folder = {"tests/cases/", case_name, "/"};
    foreach (meta_words[index])
      meta_words[index] = '0;
    $readmemh({folder, "meta.hex"}, meta_words);
    axi_count      = int'(meta_words[0]);
    pix_count      = int'(meta_words[1]);
    res_count      = int'(meta_words[2]);
    measured_line  = int'(meta_words[3]);
    measured_frame = int'(meta_words[4]);
    if (axi_count < 1 || axi_count > AXI_OPS_MAX || pix_count < 1 || pix_count > PIX_LINES_MAX
        || res_count > RES_BEATS_MAX || res_count % FRAME_BEATS != 0) begin
      give_up($sformatf("meta.hex of %s gives unusable sizes %0d %0d %0d", case_name, axi_count,
                        pix_count, res_count));
      return;
    end
    $readmemh({folder, "axi.hex"}, axi_ops, 0, axi_count - 1);
    $readmemh({folder, "pix.hex"}, pix_lines, 0, pix_count - 1);
    if (res_count > 0)
      $readmemh({folder, "res.hex"}, res_beats, 0, res_count - 1);

    frame_total = 0;
    if (meta_words[5] <= 64'(FRAMES_MAX))
      frame_total = int'(meta_words[5]);
    for (int frame = 0; frame < frame_total; frame++) begin
      frame_result[frame]     = int'(meta_words[6 + frame][63:48]);
      frame_start_line[frame] = int'(meta_words[6 + frame][47:24]);
      frame_fit_line[frame]   = int'(meta_words[6 + frame][23:0]);
      frame_starting_at[frame_start_line[frame]] = frame;
      frame_fitting_at[frame_fit_line[frame]]    = frame;
    end
  endtask

  task automatic wait_results();
    int cycles;
    cycles = 0;
    while (mandatory_slots() != 0 && cycles < DRAIN_CYCLES) begin
      @(posedge core_clk);
      cycles++;
    end
    if (mandatory_slots() != 0)
      fail($sformatf("%0d expected result frames did not come", mandatory_slots()));
    wait_core_edges(QUIET_CYCLES);
    #1;
  endtask

  // The tracking part of the workload, without the table loads, is the window
  // for power.
  realtime stream_start = 0;

  task automatic run_case(input bit measure);
    for (int frame = 0; frame < res_count / FRAME_BEATS; frame++)
      add_slot(frame, NOT_YET);
    if (measure)
      measured_beat = measured_frame * FRAME_BEATS + FRAME_BEATS - 1;
    ready_mode = measure ? READY_HIGH : READY_RANDOM;
    fork
      play_axi(0);
      begin
        wait (pix_go);
        @(posedge pix_clk);
        #1;
        stream_start = $realtime;
        play_pix(0, pix_count);
      end
    join
    wait_results();
    if (measure) begin
      $display("FIGURE power_from_ns %0d", longint'(stream_start));
      $display("FIGURE power_to_ns %0d", longint'(last_beat_time));
      if (!track_measured)
        fail("track_cycles was not measured");
      else begin
        $display("FIGURE track_cycles %0d", track_cycles);
        if (track_cycles > longint'(TRACK_CYCLES_MAX))
          fail($sformatf("track_cycles %0d is over %0d", track_cycles, TRACK_CYCLES_MAX));
      end
    end
  endtask

  // Results are refused from the start, so the queue holds frames 0 and 1 and
  // frames 2 and 3 find it full. Refusal ends between the end of frame 3's fit
  // and the earliest end of frame 4's.
  task automatic run_backpressure();
    real frame_gap;
    int  release_cycles;
    if (frame_total < 5 || frame_result[4] == NO_RESULT) begin
      give_up("the case needs at least five frames with results");
      return;
    end
    for (int frame = 0; frame < res_count / FRAME_BEATS; frame++)
      if (frame != frame_result[2] && frame != frame_result[3])
        add_slot(frame, NOT_YET);
    frame_gap      = (frame_fit_line[4] - frame_fit_line[3]) * PIX_PERIOD_NS / core_period_ns;
    release_cycles = int'((TRACK_CYCLES_MAX + frame_gap + FIT_CYCLES_MIN) / 2.0);
    if (frame_gap + FIT_CYCLES_MIN < TRACK_CYCLES_MAX + 100) begin
      give_up("frames 3 and 4 of the case are too close for the drop test");
      return;
    end
    ready_mode = READY_LOW;
    late_check = 0;
    play_axi(1);
    fork
      begin
        @(posedge pix_clk);
        #1;
        play_pix(0, pix_count);
      end
      begin
        wait_line(frame_fit_line[3]);
        wait_core_edges(release_cycles);
        ready_mode = READY_RANDOM;
      end
    join
    wait_results();
    check_read(ADDR_STATUS, STATUS_DROP, 32'h3, OKAY, 0);
    check_write(ADDR_STATUS, STATUS_DROP, 4'hF, OKAY, 0);
    check_read(ADDR_STATUS, 32'h0, 32'h3, OKAY, 0);
    check_read(ADDR_FRAME_COUNT, res_count / FRAME_BEATS, 32'hFFFF_FFFF, OKAY, 0);
  endtask

  task automatic run_resets(input int kind);
    if (frame_total < 2 || frame_result[0] == NO_RESULT) begin
      give_up("the case needs two frames with results in the frame table of meta.hex");
      return;
    end
    bench_numbers = 1;
    stream_slots  = 1;
    ready_mode    = READY_RANDOM;
    play_axi(1);
    if (register_writes.size() == 0) begin
      give_up("the case writes no register before its first pixel");
      return;
    end
    registers_ready = 1;
    pix_idle(EPISODE_LEAD);

    for (int step = 0; step < SWEEP_STEPS; step++)
      run_episode(kind, AT_FIFO, step);
    run_episode(kind, AT_FRAME_START, 0);
    run_episode(kind, AT_FRAME_START, 1);
    run_episode(kind, AT_RESULTS, random_below(4));
    run_episode(kind, AT_FIT, random_below(64));

    // both frames again without a reset
    pix_lines_sent     = frame_start_line[0];
    episode_reset_seen = 0;
    play_pix(frame_start_line[0], (frame_total > 2) ? frame_start_line[2] : pix_count);
    pix_idle(EPISODE_LEAD);
    wait_results();
    check_read(ADDR_FRAME_COUNT, frames_since_reset, 32'hFFFF_FFFF, OKAY, 0);
    check_read(ADDR_STATUS, 32'h0, STATUS_STICKY, OKAY, 0);
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------

  initial begin
    core_rst_n    = 1'b1;
    pix_rst_n     = 1'b1;
    pix_in_data   = '0;
    pix_in_side   = '0;
    s_axi_awaddr  = '0;
    s_axi_awprot  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arprot  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    res_ready     = 1'b1;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;

    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("case=%s", case_name))
      case (test_name)
        "backpressure", "reset_pix", "reset_core", "reset_both": case_name = "workload";
        default: case_name = test_name;
      endcase
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 32'h1;
    $display("test %s, case %s, seed %0d, core period %0.3f ns", test_name, case_name, seed,
             core_period_ns);
    load_case();

    // Both resets from the start state, at the minimum length. They fall
    // before the first clock edge, so that the start state never meets an edge
    // without a reset.
    #0.1;
    set_resets(1, 1, 1'b0);
    #(RESET_MIN_NS - PIN_SETTLE_NS);
    set_resets(1, 1, 1'b1);
    checks_on = 1;

    case (test_name)
      "workload":     run_case(1);
      "backpressure": run_backpressure();
      "reset_pix":    run_resets(RESET_PIX);
      "reset_core":   run_resets(RESET_CORE);
      "reset_both":   run_resets(RESET_BOTH);
      default:        run_case(0);
    endcase
    finish_run();
  end

  task automatic give_up(input string message);
    fail(message);
    finish_run();
  endtask

  task automatic finish_run();
    $display("%0d result beats checked, %0d optional frames missed, %0d resets", beats_accepted,
             optional_missed, resets_applied);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", error_count);
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  // Generous bound from the case size: the stream, the AXI operations at a few
  // AXI cycles each, and the reset episodes, each about two frames long.
  initial begin
    realtime limit;
    wait (checks_on);
    limit = 4.0 * pix_count * PIX_PERIOD_NS + 400.0 * axi_count + 1.0e6;
    if (test_name.substr(0, 5) == "reset_")
      limit = limit + 4.0 * (SWEEP_STEPS + 6) * (frame_fit_line[1] - frame_start_line[0] + 400)
                      * PIX_PERIOD_NS;
    #(limit);
    fail($sformatf("watchdog expired after %0.0f ns", limit));
    finish_run();
  end

endmodule
