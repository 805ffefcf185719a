// ----------------------------------------------------------------------------
// axi_regs.sv - AXI4-Lite slave, registers and table access
// ----------------------------------------------------------------------------

module axi_regs (
  input  logic            axi_clk,
  input  logic            axi_rst_n,
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            axi_tick,
  input  logic            pix_rst_axi_n,

  input  logic [15:0]     s_axi_awaddr,
  input  logic            s_axi_awvalid,
  output logic            s_axi_awready,
  input  logic [31:0]     s_axi_wdata,
  input  logic [3:0]      s_axi_wstrb,
  input  logic            s_axi_wvalid,
  output logic            s_axi_wready,
  output logic [1:0]      s_axi_bresp,
  output logic            s_axi_bvalid,
  input  logic            s_axi_bready,
  input  logic [15:0]     s_axi_araddr,
  input  logic            s_axi_arvalid,
  output logic            s_axi_arready,
  output logic [31:0]     s_axi_rdata,
  output logic [1:0]      s_axi_rresp,
  output logic            s_axi_rvalid,
  input  logic            s_axi_rready,

  output logic [4*32-1:0] start_xy,
  output logic [4*24-1:0] start_f,
  output logic [4*24-1:0] start_b,
  output logic [3:0]      restart,
  input  logic [31:0]     frame_count,
  input  logic            fit_busy,
  input  logic            result_drop,

  output logic            cfg_offer,
  output logic            cfg_enable,
  output logic [23:0]     cfg_frame_size,
  output logic [95:0]     cfg_origin,
  input  logic            cfg_taken,
  input  logic            overflow_toggle,

  output logic            tbl_we,
  output logic [3:0]      tbl_wmask,
  output logic [11:0]     tbl_index,
  output logic [31:0]     tbl_wdata,
  output logic            psf_en,
  input  logic            psf_hold,
  input  logic [31:0]     psf_rdata,
  output logic            map_en,
  input  logic            map_hold,
  input  logic [31:0]     map_rdata,
  output logic            wb_en,
  input  logic            wb_wait,
  input  logic [31:0]     wb_rdata
);

  localparam logic [31:0] ID_VALUE     = 32'h4647_5301;
  localparam logic [31:0] START_XY_RST = 32'h2000_2000;
  localparam logic [23:0] START_F_RST  = 24'h00_FA00;
  localparam logic [1:0]  OKAY         = 2'b00;
  localparam logic [1:0]  SLVERR       = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    EXEC,
    TABLE,
    RESP
  } state_t;

  // --------------------------------------------------------------------------
  // Channel holding registers
  // --------------------------------------------------------------------------
  // One write and one read are held at a time. A channel is ready again once
  // the response of its transfer has been taken.
  logic        live;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [15:2] aw_addr;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic [15:2] ar_addr;
  logic [3:0]  unused_byte_address;
  logic        write_done;
  logic        read_done;

  assign s_axi_awready = live & ~aw_held;
  assign s_axi_wready  = live & ~w_held;
  assign s_axi_arready = live & ~ar_held;
  assign write_done    = s_axi_bvalid & s_axi_bready;
  assign read_done     = s_axi_rvalid & s_axi_rready;

  // Registers and tables are word-wide, so address bits [1:0] are ignored
  assign unused_byte_address = {s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      live <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      live <= 1'b1;
      if (s_axi_awvalid && s_axi_awready) begin
        aw_held <= 1'b1;
      end else if (write_done) begin
        aw_held <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_held <= 1'b1;
      end else if (write_done) begin
        w_held <= 1'b0;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        ar_held <= 1'b1;
      end else if (read_done) begin
        ar_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      aw_addr <= s_axi_awaddr[15:2];
    end
    if (s_axi_wvalid && s_axi_wready) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      ar_addr <= s_axi_araddr[15:2];
    end
  end

  // --------------------------------------------------------------------------
  // Operation decode
  // --------------------------------------------------------------------------
  // A complete write is taken before a read held in the same cycle.
  state_t      state;
  logic        op_write;
  logic [15:2] op_addr;
  logic        in_regs;
  logic [5:0]  word;
  logic        is_id;
  logic        is_ctrl;
  logic        is_status;
  logic        is_count;
  logic        is_size;
  logic        is_window;
  logic [1:0]  window;
  logic        in_psf;
  logic        in_map;
  logic        in_buffer;
  logic        reg_readable;
  logic        reg_writable;
  logic        op_error;
  logic        op_table;
  logic        op_register;

  assign in_regs   = op_addr[15:8] == 8'h00;
  assign word      = op_addr[7:2];
  assign is_id     = in_regs && word == 6'h00;
  assign is_ctrl   = in_regs && word == 6'h01;
  assign is_status = in_regs && word == 6'h02;
  assign is_count  = in_regs && word == 6'h03;
  assign is_size   = in_regs && word == 6'h04;
  assign is_window = in_regs && op_addr[7:4] >= 4'h2 && op_addr[7:4] <= 4'h5;
  assign window    = op_addr[5:4] + 2'd2;
  assign in_psf    = op_addr[15:14] == 2'b01;
  assign in_map    = op_addr[15:12] == 4'h8;
  assign in_buffer = op_addr[15:12] == 4'hA;

  assign reg_writable = is_ctrl | is_status | is_size | is_window;
  assign reg_readable = reg_writable | is_id | is_count;
  assign op_error     = op_write ? ~(reg_writable | in_psf | in_map) : ~(reg_readable | in_psf | in_map | in_buffer);
  assign op_table     = ~op_error & (in_psf | in_map | in_buffer);
  assign op_register  = ~op_error & ~op_table;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      op_write <= 1'b0;
      op_addr <= '0;
    end else if (state == IDLE) begin
      if (aw_held && w_held) begin
        op_write <= 1'b1;
        op_addr <= aw_addr;
      end else if (ar_held) begin
        op_write <= 1'b0;
        op_addr <= ar_addr;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic        ctrl_enable;
  logic [11:0] frame_width;
  logic [11:0] frame_height;
  logic [11:0] origin_x [4];
  logic [11:0] origin_y [4];
  logic [31:0] start_xy_word [4];
  logic [23:0] start_f_word [4];
  logic [23:0] start_b_word [4];
  logic [2:0]  sticky;
  logic [31:0] reg_value;
  logic [31:0] byte_mask;
  logic [31:0] merged;
  logic        reg_write;
  logic [2:0]  sticky_clear;
  logic [2:0]  sticky_set;
  logic        config_write;
  logic [3:0]  restart_write;

  always_comb begin
    reg_value = '0;
    if (is_id) begin
      reg_value = ID_VALUE;
    end
    if (is_ctrl) begin
      reg_value = {31'd0, ctrl_enable};
    end
    if (is_status) begin
      reg_value = {23'd0, fit_busy, 5'd0, sticky};
    end
    if (is_count) begin
      reg_value = frame_count;
    end
    if (is_size) begin
      reg_value = {4'd0, frame_height, 4'd0, frame_width};
    end
    if (is_window) begin
      case (op_addr[3:2])
        2'd0: reg_value = {4'd0, origin_y[window], 4'd0, origin_x[window]};
        2'd1: reg_value = start_xy_word[window];
        2'd2: reg_value = {8'd0, start_f_word[window]};
        default: reg_value = {8'd0, start_b_word[window]};
      endcase
    end
  end

  assign byte_mask = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};
  assign merged    = (reg_value & ~byte_mask) | (w_data & byte_mask);
  assign reg_write = state == EXEC && op_write && op_register;

  assign config_write = reg_write & (is_ctrl | is_size | (is_window & op_addr[3:2] == 2'd0));

  for (genvar w = 0; w < 4; w++) begin : restart_select
    assign restart_write[w] = reg_write & is_window & (window == 2'(w));
  end

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      ctrl_enable <= 1'b0;
      frame_width <= '0;
      frame_height <= '0;
      for (int w = 0; w < 4; w++) begin
        origin_x[w] <= '0;
        origin_y[w] <= '0;
        start_xy_word[w] <= START_XY_RST;
        start_f_word[w] <= START_F_RST;
        start_b_word[w] <= '0;
      end
    end else if (reg_write) begin
      if (is_ctrl) begin
        ctrl_enable <= merged[0];
      end
      if (is_size) begin
        frame_width <= merged[11:0];
        frame_height <= merged[27:16];
      end
      if (is_window) begin
        case (op_addr[3:2])
          2'd0: begin
            origin_x[window] <= merged[11:0];
            origin_y[window] <= merged[27:16];
          end
          2'd1: start_xy_word[window] <= merged;
          2'd2: start_f_word[window] <= merged[23:0];
          default: start_b_word[window] <= merged[23:0];
        endcase
      end
    end
  end

  for (genvar w = 0; w < 4; w++) begin : start_ports
    assign start_xy[32*w +: 32] = start_xy_word[w];
    assign start_f[24*w +: 24]  = start_f_word[w];
    assign start_b[24*w +: 24]  = start_b_word[w];
  end

  // Restart pulses last one core cycle, the first of the AXI cycle
  logic [3:0] restart_held;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      restart_held <= '0;
    end else begin
      restart_held <= restart_write;
    end
  end

  assign restart = restart_held & {4{~axi_tick}};

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  // result_drop is a core-cycle strobe that may fall between two AXI edges,
  // so it is held in a core flop until the next AXI edge samples it.
  logic drop_held;
  logic overflow_sync;
  logic overflow_seen;
  logic overflow_prev;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_held <= 1'b0;
    end else if (axi_tick) begin
      drop_held <= 1'b0;
    end else if (result_drop) begin
      drop_held <= 1'b1;
    end
  end

  sync_2ff u_overflow_sync (
    .clk   (axi_clk),
    .rst_n (axi_rst_n),
    .d     (overflow_toggle),
    .q     (overflow_sync)
  );

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      overflow_seen <= 1'b0;
      overflow_prev <= 1'b0;
    end else begin
      overflow_seen <= overflow_sync;
      overflow_prev <= overflow_seen;
    end
  end

  assign sticky_set[0] = (overflow_seen ^ overflow_prev) & pix_rst_axi_n;
  assign sticky_set[1] = drop_held | result_drop;
  assign sticky_set[2] = ~pix_rst_axi_n;
  assign sticky_clear  = (reg_write & is_status) ? (w_data[2:0] & byte_mask[2:0]) : 3'd0;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // --------------------------------------------------------------------------
  // Capture configuration mailbox
  // --------------------------------------------------------------------------
  // A new set is offered only when the pixel side has taken the previous one,
  // so cfg_* never change while the pixel side may copy them. A pixel reset
  // marks the set to be offered again.
  logic taken_sync;
  logic taken_seen;
  logic dirty;
  logic load_offer;

  sync_2ff u_taken_sync (
    .clk   (axi_clk),
    .rst_n (axi_rst_n),
    .d     (cfg_taken),
    .q     (taken_sync)
  );

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      taken_seen <= 1'b0;
    end else begin
      taken_seen <= taken_sync;
    end
  end

  assign load_offer = pix_rst_axi_n & dirty & (cfg_offer == taken_seen);

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      cfg_offer <= 1'b0;
      dirty <= 1'b1;
    end else if (!pix_rst_axi_n) begin
      cfg_offer <= 1'b0;
      dirty <= 1'b1;
    end else begin
      if (load_offer) begin
        cfg_offer <= ~cfg_offer;
      end
      dirty <= config_write | (dirty & ~load_offer);
    end
  end

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      cfg_enable <= 1'b0;
      cfg_frame_size <= '0;
      cfg_origin <= '0;
    end else if (load_offer) begin
      cfg_enable <= ctrl_enable;
      cfg_frame_size <= {frame_height, frame_width};
      for (int w = 0; w < 4; w++) begin
        cfg_origin[24*w +: 24] <= {origin_y[w], origin_x[w]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Table access
  // --------------------------------------------------------------------------
  // The request is held by axi_clk flops for two core cycles or more. The
  // core flop 'issued' lets exactly one core cycle through to the macro port,
  // and read data is taken two core cycles after that cycle.
  logic        table_pending;
  logic        issued;
  logic        table_done;
  logic        table_request;
  logic        table_held;
  logic [31:0] table_rdata;

  assign tbl_we        = op_write;
  assign tbl_wmask     = w_strb;
  assign tbl_index     = op_addr[13:2];
  assign tbl_wdata     = w_data;
  assign table_request = table_pending & ~issued;
  assign psf_en        = table_request & in_psf;
  assign map_en        = table_request & in_map;
  assign wb_en         = table_request & in_buffer;
  assign table_held    = (in_psf & psf_hold) | (in_map & map_hold) | (in_buffer & wb_wait);
  assign table_rdata   = in_psf ? psf_rdata : in_map ? map_rdata : wb_rdata;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issued <= 1'b0;
      table_done <= 1'b0;
    end else begin
      issued <= table_pending & (issued | (table_request & ~table_held));
      table_done <= table_pending & (table_done | issued);
    end
  end

  // --------------------------------------------------------------------------
  // Transfer state and responses
  // --------------------------------------------------------------------------
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      state <= IDLE;
      table_pending <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if ((aw_held && w_held) || ar_held) begin
            state <= EXEC;
          end
        end
        EXEC: begin
          if (op_table) begin
            table_pending <= 1'b1;
            state <= TABLE;
          end else begin
            state <= RESP;
            if (op_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= op_error ? SLVERR : OKAY;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= op_error ? SLVERR : OKAY;
              s_axi_rdata <= op_error ? 32'd0 : reg_value;
            end
          end
        end
        TABLE: begin
          if (table_done) begin
            table_pending <= 1'b0;
            state <= RESP;
            if (op_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= OKAY;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= OKAY;
              s_axi_rdata <= table_rdata;
            end
          end
        end
        default: begin
          if (write_done || read_done) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
