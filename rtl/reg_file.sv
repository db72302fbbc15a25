// ============================================================================
// reg_file.sv  Control and status registers
// ============================================================================

module reg_file
  import tdfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Register access
  input  logic        wr_en,
  input  logic        rd_en,
  input  logic [6:0]  addr,
  input  logic [15:0] wdata,
  output logic [15:0] rd_data,

  // Resets
  output logic        line_reset,
  output logic [1:0]  port_reset,

  // Transmit extension
  output logic [8:0]  tx_lcp0,
  output logic [8:0]  tx_lcs0,
  output logic [6:0]  tx_beta0,
  output logic [8:0]  tx_lcp1,
  output logic [8:0]  tx_lcs1,
  output logic [6:0]  tx_beta1,

  // Receive alignment
  output logic [12:0] rx_start0,
  output logic [12:0] rx_start1,

  // Resampler coefficients
  output logic [6:0]  coef_index,
  output logic        coef_wr_en,
  output logic [15:0] coef_wr_data,
  input  logic [15:0] coef_rd_data,

  // Training
  output logic        train_start,
  output logic        train_stop,
  output logic        train_port,
  output logic        train_lms_enable,
  output logic [2:0]  train_k,
  output logic [3:0]  train_mu,
  output logic [7:0]  train_avg_symbols,
  output logic [15:0] train_passes,
  output logic [15:0] train_thresh,
  input  logic [31:0] train_error,
  input  logic [15:0] train_pass_count,
  input  logic        train_busy,
  input  logic        train_done,

  // Working taps and tap sets
  output logic [3:0]  tap_index,
  output logic        tap_wr_en,
  output logic [15:0] tap_wr_data,
  input  logic [15:0] tap_rd_data,
  output logic        tap_cmd_valid,
  output logic [3:0]  tap_cmd_set,
  output logic        tap_cmd_save,
  output logic        tap_cmd_load,
  output logic [1:0]  tap_cmd_eq_load,
  output logic        ref_restart,

  // Memory test
  output logic        mbist_start,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [10:0] mbist_fail,
  input  logic [15:0] mbist_diag,

  // Status events
  input  logic        line_ready,
  input  logic [1:0]  tx_underrun,
  input  logic [1:0]  rx_overflow
);

  logic        write_status;
  logic        access_coef;
  logic        access_tap;
  logic        write_train_ctrl;
  logic        write_tap_cmd;
  logic        port_change;

  logic [2:0]  ctrl_reg;
  logic [1:0]  underrun_reg;
  logic [1:0]  overflow_reg;
  logic        train_done_reg;
  logic        mbist_done_reg;
  logic        train_ctrl_held_reg;
  logic [8:0]  lcp0_reg;
  logic [8:0]  lcs0_reg;
  logic [6:0]  beta0_reg;
  logic [8:0]  lcp1_reg;
  logic [8:0]  lcs1_reg;
  logic [6:0]  beta1_reg;
  logic [12:0] rx_start0_reg;
  logic [12:0] rx_start1_reg;
  logic [6:0]  coef_index_reg;
  logic        train_port_reg;
  logic        lms_enable_reg;
  logic [2:0]  k_reg;
  logic [3:0]  mu_reg;
  logic [7:0]  avg_symbols_reg;
  logic [15:0] passes_reg;
  logic [15:0] thresh_reg;
  logic [3:0]  tap_index_reg;
  logic [15:0] status_value;
  logic [15:0] read_value;
  logic [15:0] rd_data_reg;

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  assign write_status     = wr_en && (addr == REG_STATUS);
  assign access_coef      = (wr_en || rd_en) && (addr == REG_COEF_DATA);
  assign access_tap       = (wr_en || rd_en) && (addr == REG_TAP_DATA);
  assign write_train_ctrl = wr_en && (addr == REG_TRAIN_CTRL);
  assign write_tap_cmd    = wr_en && (addr == REG_TAP_CMD);

  // ---------------------------------------------------------------------------
  // Read-write registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_reg       <= 3'd0;
      beta0_reg      <= 7'd0;
      beta1_reg      <= 7'd0;
      train_port_reg <= 1'b0;
      lms_enable_reg <= 1'b0;
      k_reg          <= 3'd0;
      mu_reg         <= 4'd8;
    end else if (wr_en) begin
      case (addr)
        REG_CTRL:     ctrl_reg  <= wdata[2:0];
        REG_TX_BETA0: beta0_reg <= wdata[6:0];
        REG_TX_BETA1: beta1_reg <= wdata[6:0];
        REG_TRAIN_CTRL: begin
          // port keeps its value while training runs
          if (!train_busy) begin
            train_port_reg <= wdata[4];
          end
          lms_enable_reg <= wdata[8];
        end
        REG_TRAIN_K:  k_reg     <= wdata[2:0];
        REG_TRAIN_MU: mu_reg    <= wdata[3:0];
        default: ;
      endcase
    end
  end

  // Wider settings, each behind its own clock gate
  localparam int SETTINGS = 9;

  localparam logic [SETTINGS-1:0][6:0] SETTING_ADDR = {
    REG_TRAIN_THRESH, REG_TRAIN_PASSES, REG_TRAIN_AVG_SYMBOLS, REG_RX_START1, REG_RX_START0,
    REG_TX_LCS1, REG_TX_LCP1, REG_TX_LCS0, REG_TX_LCP0
  };

  logic [SETTINGS-1:0] setting_clk;

  for (genvar i = 0; i < SETTINGS; i++) begin : g_setting
    clock_gate u_gate (
      .clk         (clk),
      .enable      (wr_en && addr == SETTING_ADDR[i]),
      .test_enable (scan_en),
      .gclk        (setting_clk[i])
    );
  end

  always_ff @(posedge setting_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      lcp0_reg <= 9'd320;
    end else begin
      lcp0_reg <= wdata[8:0];
    end
  end

  always_ff @(posedge setting_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      lcs0_reg <= 9'd0;
    end else begin
      lcs0_reg <= wdata[8:0];
    end
  end

  always_ff @(posedge setting_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      lcp1_reg <= 9'd320;
    end else begin
      lcp1_reg <= wdata[8:0];
    end
  end

  always_ff @(posedge setting_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      lcs1_reg <= 9'd0;
    end else begin
      lcs1_reg <= wdata[8:0];
    end
  end

  always_ff @(posedge setting_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      rx_start0_reg <= 13'd320;
    end else begin
      rx_start0_reg <= wdata[12:0];
    end
  end

  always_ff @(posedge setting_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      rx_start1_reg <= 13'd320;
    end else begin
      rx_start1_reg <= wdata[12:0];
    end
  end

  always_ff @(posedge setting_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      avg_symbols_reg <= 8'd1;
    end else begin
      avg_symbols_reg <= wdata[7:0];
    end
  end

  always_ff @(posedge setting_clk[7] or negedge rst_n) begin
    if (!rst_n) begin
      passes_reg <= 16'd1;
    end else begin
      passes_reg <= wdata;
    end
  end

  always_ff @(posedge setting_clk[8] or negedge rst_n) begin
    if (!rst_n) begin
      thresh_reg <= 16'd0;
    end else begin
      thresh_reg <= wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Auto-incrementing indexes
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_index_reg <= 7'd0;
      tap_index_reg  <= 4'd0;
    end else begin
      if (wr_en && (addr == REG_COEF_INDEX)) begin
        coef_index_reg <= wdata[6:0];
      end else if (access_coef) begin
        coef_index_reg <= coef_index_reg + 7'd1;
      end
      if (wr_en && (addr == REG_TAP_INDEX)) begin
        tap_index_reg <= wdata[3:0];
      end else if (access_tap) begin
        tap_index_reg <= tap_index_reg + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sticky status bits
  // ---------------------------------------------------------------------------
  // A write of 1 clears a bit, but an event in the same cycle sets it again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_reg   <= 2'd0;
      overflow_reg   <= 2'd0;
      train_done_reg <= 1'b0;
      mbist_done_reg <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (tx_underrun[p]) begin
          underrun_reg[p] <= 1'b1;
        end else if (write_status && wdata[1+p]) begin
          underrun_reg[p] <= 1'b0;
        end
        if (rx_overflow[p]) begin
          overflow_reg[p] <= 1'b1;
        end else if (write_status && wdata[3+p]) begin
          overflow_reg[p] <= 1'b0;
        end
      end
      if (train_done) begin
        train_done_reg <= 1'b1;
      end else if (write_status && wdata[9]) begin
        train_done_reg <= 1'b0;
      end
      if (mbist_done) begin
        mbist_done_reg <= 1'b1;
      end else if (write_status && wdata[13]) begin
        mbist_done_reg <= 1'b0;
      end
    end
  end

  // A TRAIN_CTRL write without stop that would change port while training
  // runs is held off and flagged.
  assign port_change = write_train_ctrl && !wdata[1] && train_busy && (wdata[4] != train_port_reg);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      train_ctrl_held_reg <= 1'b0;
    end else if (port_change) begin
      train_ctrl_held_reg <= 1'b1;
    end else if (write_status && wdata[10]) begin
      train_ctrl_held_reg <= 1'b0;
    end
  end

  // The done pulses come in the cycle in which busy falls and set the sticky
  // bits one cycle later, so STATUS shows them at once.
  assign status_value = {1'b0, |mbist_fail, mbist_done_reg || mbist_done, mbist_busy,
                         1'b0, train_ctrl_held_reg, train_done_reg || train_done, train_busy,
                         3'b000, overflow_reg, underrun_reg, line_ready};

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  always_comb begin
    case (addr)
      REG_ID:                read_value = CHIP_ID;
      REG_CTRL:              read_value = {13'd0, ctrl_reg};
      REG_STATUS:            read_value = status_value;
      REG_TX_LCP0:           read_value = {7'd0, lcp0_reg};
      REG_TX_LCS0:           read_value = {7'd0, lcs0_reg};
      REG_TX_BETA0:          read_value = {9'd0, beta0_reg};
      REG_TX_LCP1:           read_value = {7'd0, lcp1_reg};
      REG_TX_LCS1:           read_value = {7'd0, lcs1_reg};
      REG_TX_BETA1:          read_value = {9'd0, beta1_reg};
      REG_RX_START0:         read_value = {3'd0, rx_start0_reg};
      REG_RX_START1:         read_value = {3'd0, rx_start1_reg};
      REG_COEF_INDEX:        read_value = {9'd0, coef_index_reg};
      REG_COEF_DATA:         read_value = coef_rd_data;
      REG_TRAIN_CTRL:        read_value = {7'd0, lms_enable_reg, 3'd0, train_port_reg, 4'd0};
      REG_TRAIN_K:           read_value = {13'd0, k_reg};
      REG_TRAIN_MU:          read_value = {12'd0, mu_reg};
      REG_TRAIN_AVG_SYMBOLS: read_value = {8'd0, avg_symbols_reg};
      REG_TRAIN_PASSES:      read_value = passes_reg;
      REG_TRAIN_THRESH:      read_value = thresh_reg;
      REG_TRAIN_ERROR_LO:    read_value = train_error[15:0];
      REG_TRAIN_ERROR_HI:    read_value = train_error[31:16];
      REG_TRAIN_PASS_COUNT:  read_value = train_pass_count;
      REG_TAP_INDEX:         read_value = {12'd0, tap_index_reg};
      REG_TAP_DATA:          read_value = tap_rd_data;
      REG_MBIST_FAIL:        read_value = {5'd0, mbist_fail};
      REG_MBIST_DIAG:        read_value = mbist_diag;
      REG_REVISION:          read_value = REVISION;
      default:               read_value = 16'd0;
    endcase
  end

  // Read data is held until the next read, because the SPI side fetches it
  // several core cycles later.
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data_reg <= 16'd0;
    end else begin
      rd_data_reg <= read_value;
    end
  end

  assign rd_data = rd_data_reg;

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign line_reset        = ctrl_reg[0];
  assign port_reset        = ctrl_reg[2:1];
  assign tx_lcp0           = lcp0_reg;
  assign tx_lcs0           = lcs0_reg;
  assign tx_beta0          = beta0_reg;
  assign tx_lcp1           = lcp1_reg;
  assign tx_lcs1           = lcs1_reg;
  assign tx_beta1          = beta1_reg;
  assign rx_start0         = rx_start0_reg;
  assign rx_start1         = rx_start1_reg;
  assign coef_index        = coef_index_reg;
  assign coef_wr_en        = wr_en && (addr == REG_COEF_DATA);
  assign coef_wr_data      = wdata;
  assign train_start       = write_train_ctrl && wdata[0];
  assign train_stop        = write_train_ctrl && wdata[1];
  assign train_port        = train_port_reg;
  assign train_lms_enable  = lms_enable_reg;
  assign train_k           = k_reg;
  assign train_mu          = mu_reg;
  assign train_avg_symbols = avg_symbols_reg;
  assign train_passes      = passes_reg;
  assign train_thresh      = thresh_reg;
  assign tap_index         = tap_index_reg;
  assign tap_wr_en         = wr_en && (addr == REG_TAP_DATA);
  assign tap_wr_data       = wdata;
  assign tap_cmd_valid     = write_tap_cmd;
  assign tap_cmd_set       = wdata[3:0];
  assign tap_cmd_save      = wdata[4];
  assign tap_cmd_load      = wdata[5];
  assign tap_cmd_eq_load   = wdata[9:8];
  assign ref_restart       = wr_en && (addr == REG_REF_CTRL) && wdata[0];
  assign mbist_start       = wr_en && (addr == REG_MBIST_CTRL) && wdata[0];

endmodule
