// ----------------------------------------------------------------------------
// fgs_tracker.sv - guide-star tracker top level
// ----------------------------------------------------------------------------

module fgs_tracker #(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         axi_aclk,
  input  logic         pix_clk,
  input  logic         pix_rst_n,

  input  logic [127:0] pix_in_data,
  input  logic [7:0]   pix_in_side,
  output logic [127:0] pix_out_data,
  output logic [7:0]   pix_out_side,

  input  logic [15:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  output logic [63:0]  res_data,
  output logic         res_valid,
  input  logic         res_ready,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic axi_clk;
  logic axi_tick;
  logic core_rst_sync_n;
  logic axi_rst_sync_n;
  logic pix_rst_sync_n;
  logic pix_rst_core_n;
  logic pix_rst_axi_n;
  logic core_rst_pix_n;

  clk_rst u_clk_rst (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .axi_clk         (axi_clk),
    .axi_aclk        (axi_aclk),
    .axi_tick        (axi_tick),
    .core_rst_sync_n (core_rst_sync_n),
    .axi_rst_sync_n  (axi_rst_sync_n),
    .pix_rst_sync_n  (pix_rst_sync_n),
    .pix_rst_core_n  (pix_rst_core_n),
    .pix_rst_axi_n   (pix_rst_axi_n),
    .core_rst_pix_n  (core_rst_pix_n)
  );

  // --------------------------------------------------------------------------
  // Pixel domain
  // --------------------------------------------------------------------------
  logic [127:0] beat_data;
  logic [7:0]   beat_side;
  logic         cfg_offer;
  logic         cfg_enable;
  logic [23:0]  cfg_frame_size;
  logic [95:0]  cfg_origin;
  logic         cfg_taken;
  logic         overflow_toggle;
  logic         fifo_wr_en;
  logic [139:0] fifo_wr_data;
  logic         fifo_wr_full;

  pix_pass u_pix_pass (
    .clk         (pix_clk),
    .rst_n       (pix_rst_sync_n),
    .in_data     (pix_in_data),
    .in_side     (pix_in_side),
    .stage1_data (beat_data),
    .stage1_side (beat_side),
    .out_data    (pix_out_data),
    .out_side    (pix_out_side)
  );

  win_capture u_win_capture (
    .clk             (pix_clk),
    .rst_n           (pix_rst_sync_n),
    .clear_n         (core_rst_pix_n),
    .beat_data       (beat_data),
    .beat_side       (beat_side[2:0]),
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
  // Crossing and correction
  // --------------------------------------------------------------------------
  logic         fifo_rd_en;
  logic [139:0] fifo_rd_data;
  logic         fifo_rd_empty;

  pix_fifo u_pix_fifo (
    .wr_clk     (pix_clk),
    .wr_rst_n   (pix_rst_sync_n),
    .wr_clear_n (core_rst_pix_n),
    .wr_en      (fifo_wr_en),
    .wr_data    (fifo_wr_data),
    .wr_full    (fifo_wr_full),
    .rd_clk     (core_clk),
    .rd_rst_n   (core_rst_sync_n),
    .rd_clear_n (pix_rst_core_n),
    .rd_en      (fifo_rd_en),
    .rd_data    (fifo_rd_data),
    .rd_empty   (fifo_rd_empty)
  );

  logic         wb_wr_en;
  logic [7:0]   wb_wr_addr;
  logic [127:0] wb_wr_data;
  logic [3:0]   wb_wr_count;
  logic         frame_ready;
  logic         frame_half;
  logic [3:0]   frame_incomplete;
  logic [3:0]   frame_overflow;
  logic         release_en;
  logic         release_half;
  logic         tbl_we;
  logic [3:0]   tbl_wmask;
  logic [11:0]  tbl_index;
  logic [31:0]  tbl_wdata;
  logic         map_en;
  logic         map_hold;
  logic [31:0]  map_rdata;

  pix_correct u_pix_correct (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .clear_n          (pix_rst_core_n),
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
    .map_we           (tbl_we),
    .map_wmask        (tbl_wmask),
    .map_index        (tbl_index[9:0]),
    .map_wdata        (tbl_wdata),
    .map_hold         (map_hold),
    .map_rdata        (map_rdata)
  );

  // --------------------------------------------------------------------------
  // Window buffers and PSF table
  // --------------------------------------------------------------------------
  logic                 fit_half;
  logic                 feed_active;
  logic                 feed_first;
  logic [1:0]           feed_window;
  logic [8:0]           feed_index;
  logic                 pass_load;
  logic [7:0]           pass_offset_x;
  logic [7:0]           pass_offset_y;
  logic [LANES*16-1:0]  lane_pixel;
  logic [LANES-1:0]     lane_valid;
  logic [LANES*32-1:0]  lane_psf;
  logic                 wb_en;
  logic                 wb_wait;
  logic [31:0]          wb_rdata;
  logic                 psf_en;
  logic                 psf_hold;
  logic [31:0]          psf_rdata;

  win_buffer #(
    .LANES (LANES)
  ) u_win_buffer (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .wr_en        (wb_wr_en),
    .wr_addr      (wb_wr_addr),
    .wr_data      (wb_wr_data),
    .wr_count     (wb_wr_count),
    .release_en   (release_en),
    .release_half (release_half),
    .axi_en       (wb_en),
    .axi_index    (tbl_index[9:0]),
    .axi_hold     (wb_wait),
    .axi_rdata    (wb_rdata),
    .fit_half     (fit_half),
    .feed_active  (feed_active),
    .feed_first   (feed_first),
    .feed_window  (feed_window),
    .feed_index   (feed_index),
    .lane_pixel   (lane_pixel),
    .lane_valid   (lane_valid)
  );

  psf_table #(
    .LANES (LANES)
  ) u_psf_table (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .pass_load     (pass_load),
    .pass_offset_x (pass_offset_x),
    .pass_offset_y (pass_offset_y),
    .feed_active   (feed_active),
    .feed_index    (feed_index),
    .lane_psf      (lane_psf),
    .table_en      (psf_en),
    .table_we      (tbl_we),
    .table_wmask   (tbl_wmask),
    .table_index   (tbl_index),
    .table_wdata   (tbl_wdata),
    .table_hold    (psf_hold),
    .table_rdata   (psf_rdata)
  );

  // --------------------------------------------------------------------------
  // Lanes and accumulators
  // --------------------------------------------------------------------------
  logic [7:0]           lane_frac_x;
  logic [7:0]           lane_frac_y;
  logic [23:0]          lane_flux;
  logic [23:0]          lane_background;
  logic [LANES*504-1:0] lane_terms;

  for (genvar k = 0; k < LANES; k++) begin : lane
    jac_lane u_jac_lane (
      .clk        (core_clk),
      .rst_n      (core_rst_sync_n),
      .pix_valid  (lane_valid[k]),
      .pix_value  (lane_pixel[k*16 +: 16]),
      .psf_word   (lane_psf[k*32 +: 32]),
      .frac_x     (lane_frac_x),
      .frac_y     (lane_frac_y),
      .flux       (lane_flux),
      .background (lane_background),
      .terms      (lane_terms[k*504 +: 504])
    );
  end

  logic         acc_first;
  logic         acc_last;
  logic [1:0]   acc_window;
  logic         sums_valid;
  logic [1:0]   sums_window;
  logic [671:0] sums;

  normal_acc #(
    .LANES (LANES)
  ) u_normal_acc (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .lane_terms  (lane_terms),
    .acc_first   (acc_first),
    .acc_last    (acc_last),
    .acc_window  (acc_window),
    .sums_valid  (sums_valid),
    .sums_window (sums_window),
    .sums        (sums)
  );

  // --------------------------------------------------------------------------
  // Solvers
  // --------------------------------------------------------------------------
  logic [1:0]   solver_start;
  logic [1:0]   solver_window;
  logic [87:0]  solver_est;
  logic         solver_last_iter;
  logic [1:0]   solver_busy;
  logic [1:0]   solver_done;
  logic [3:0]   solver_out_window;
  logic [175:0] solver_out_est;
  logic [1:0]   solver_singular;
  logic [1:0]   solver_outside;
  logic [1:0]   solver_small_step;

  nls_solver solver0 (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .start          (solver_start[0]),
    .in_window      (solver_window),
    .in_sums        (sums),
    .in_est         (solver_est),
    .in_last_iter   (solver_last_iter),
    .busy           (solver_busy[0]),
    .done           (solver_done[0]),
    .out_window     (solver_out_window[1:0]),
    .out_est        (solver_out_est[87:0]),
    .out_singular   (solver_singular[0]),
    .out_outside    (solver_outside[0]),
    .out_small_step (solver_small_step[0])
  );

  nls_solver solver1 (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .start          (solver_start[1]),
    .in_window      (solver_window),
    .in_sums        (sums),
    .in_est         (solver_est),
    .in_last_iter   (solver_last_iter),
    .busy           (solver_busy[1]),
    .done           (solver_done[1]),
    .out_window     (solver_out_window[3:2]),
    .out_est        (solver_out_est[175:88]),
    .out_singular   (solver_singular[1]),
    .out_outside    (solver_outside[1]),
    .out_small_step (solver_small_step[1])
  );

  // --------------------------------------------------------------------------
  // Schedule and results
  // --------------------------------------------------------------------------
  logic [4*32-1:0] start_xy;
  logic [4*24-1:0] start_f;
  logic [4*24-1:0] start_b;
  logic [3:0]      restart;
  logic            fit_busy;
  logic [31:0]     frame_count;
  logic            result_valid;
  logic [7:0]      result_number;
  logic [4*88-1:0] result_est;
  logic [4*5-1:0]  result_flags;
  logic [4*4-1:0]  result_iterations;
  logic [4*9-1:0]  result_pixels;
  logic            result_taken;
  logic            result_drop;

  track_ctrl #(
    .LANES (LANES)
  ) u_track_ctrl (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .frame_ready       (frame_ready),
    .frame_half        (frame_half),
    .frame_incomplete  (frame_incomplete),
    .frame_overflow    (frame_overflow),
    .release_en        (release_en),
    .release_half      (release_half),
    .start_xy          (start_xy),
    .start_f           (start_f),
    .start_b           (start_b),
    .restart           (restart),
    .fit_busy          (fit_busy),
    .frame_count       (frame_count),
    .fit_half          (fit_half),
    .feed_active       (feed_active),
    .feed_first        (feed_first),
    .feed_window       (feed_window),
    .feed_index        (feed_index),
    .pass_load         (pass_load),
    .pass_offset_x     (pass_offset_x),
    .pass_offset_y     (pass_offset_y),
    .lane_valid        (lane_valid),
    .lane_frac_x       (lane_frac_x),
    .lane_frac_y       (lane_frac_y),
    .lane_flux         (lane_flux),
    .lane_background   (lane_background),
    .acc_first         (acc_first),
    .acc_last          (acc_last),
    .acc_window        (acc_window),
    .sums_valid        (sums_valid),
    .sums_window       (sums_window),
    .solver_start      (solver_start),
    .solver_window     (solver_window),
    .solver_est        (solver_est),
    .solver_last_iter  (solver_last_iter),
    .solver_busy       (solver_busy),
    .solver_done       (solver_done),
    .solver_out_window (solver_out_window),
    .solver_out_est    (solver_out_est),
    .solver_singular   (solver_singular),
    .solver_outside    (solver_outside),
    .solver_small_step (solver_small_step),
    .result_valid      (result_valid),
    .result_number     (result_number),
    .result_est        (result_est),
    .result_flags      (result_flags),
    .result_iterations (result_iterations),
    .result_pixels     (result_pixels),
    .result_taken      (result_taken)
  );

  result_out u_result_out (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .frame_valid      (result_valid),
    .frame_number     (result_number),
    .frame_est        (result_est),
    .frame_flags      (result_flags),
    .frame_iterations (result_iterations),
    .frame_pixels     (result_pixels),
    .frame_taken      (result_taken),
    .result_drop      (result_drop),
    .res_data         (res_data),
    .res_valid        (res_valid),
    .res_ready        (res_ready)
  );

  // --------------------------------------------------------------------------
  // AXI4-Lite slave
  // --------------------------------------------------------------------------
  axi_regs u_axi_regs (
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_sync_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .axi_tick        (axi_tick),
    .pix_rst_axi_n   (pix_rst_axi_n),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .start_xy        (start_xy),
    .start_f         (start_f),
    .start_b         (start_b),
    .restart         (restart),
    .frame_count     (frame_count),
    .fit_busy        (fit_busy),
    .result_drop     (result_drop),
    .cfg_offer       (cfg_offer),
    .cfg_enable      (cfg_enable),
    .cfg_frame_size  (cfg_frame_size),
    .cfg_origin      (cfg_origin),
    .cfg_taken       (cfg_taken),
    .overflow_toggle (overflow_toggle),
    .tbl_we          (tbl_we),
    .tbl_wmask       (tbl_wmask),
    .tbl_index       (tbl_index),
    .tbl_wdata       (tbl_wdata),
    .psf_en          (psf_en),
    .psf_hold        (psf_hold),
    .psf_rdata       (psf_rdata),
    .map_en          (map_en),
    .map_hold        (map_hold),
    .map_rdata       (map_rdata),
    .wb_en           (wb_en),
    .wb_wait         (wb_wait),
    .wb_rdata        (wb_rdata)
  );

endmodule
