// ============================================================================
// afe_if.sv  AFE capture, launch and line-clock FIFOs
// ============================================================================

module afe_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        line_clk,
  input  logic        line_rst_n,
  input  logic        scan_en,

  // AFE pins
  input  logic [13:0] afe_rx_data,
  input  logic        afe_rx_sel,
  output logic [13:0] afe_tx_data,
  output logic        afe_tx_sel,

  // Soft resets and status
  input  logic        line_reset,
  input  logic [1:0]  port_reset,
  output logic        line_ready,
  output logic [1:0]  rx_overflow,

  // Receive streams to the decimators
  output logic        rx0_valid,
  output logic [15:0] rx0_data,
  input  logic        rx0_ready,
  output logic        rx1_valid,
  output logic [15:0] rx1_data,
  input  logic        rx1_ready,

  // Transmit streams from the interpolators
  input  logic        tx0_valid,
  input  logic [15:0] tx0_data,
  output logic        tx0_ready,
  input  logic        tx1_valid,
  input  logic [15:0] tx1_data,
  output logic        tx1_ready
);

  // Line side
  logic        run_sync;
  logic        line_running_reg;
  logic        line_hold;
  logic [13:0] rx_capture_data_reg;
  logic        rx_capture_sel_reg;
  logic [13:0] rx_first_reg;
  logic        rx_have_first_reg;
  logic        rx_write;
  logic        rx_full;
  logic        overflow_toggle_reg;
  logic        tx_slot_reg;
  logic        tx_pop;
  logic        tx_empty;
  logic [27:0] tx_read_data;
  logic [13:0] tx_second_reg;
  logic [13:0] tx_data_reg;
  logic        tx_sel_reg;

  // Core side
  logic        line_run_reg;
  logic        running_sync;
  logic        core_flushed_reg;
  logic        core_stop;
  logic        core_clear;
  logic        overflow_sync;
  logic        overflow_seen_reg;
  logic [1:0]  rx_overflow_reg;
  logic        rx_pop;
  logic        rx_empty;
  logic [27:0] rx_read_data;
  logic        rx0_valid_reg;
  logic [15:0] rx0_data_reg;
  logic        rx1_valid_reg;
  logic [15:0] rx1_data_reg;
  logic        tx_write;
  logic        tx_full;
  logic [13:0] tx0_narrow;
  logic [13:0] tx1_narrow;

  // ---------------------------------------------------------------------------
  // Line soft reset handshake
  // ---------------------------------------------------------------------------
  // The request travels as a run level (line_run_reg), which is low after
  // rst_n, so the line side starts held and line_ready rises only after one
  // full handshake. The core clears its pointers only while the line side is
  // held and raises line_run one cycle later. Either side's pointers thus
  // jump to 0 only while the other side is stopped, and no side acts on a
  // Gray pointer sampled during the jump.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_run_reg     <= 1'b0;
      core_flushed_reg <= 1'b0;
    end else begin
      line_run_reg     <= !line_reset && (line_run_reg || core_flushed_reg);
      core_flushed_reg <= !running_sync;
    end
  end

  sync_2ff u_sync_run (
    .clk   (line_clk),
    .rst_n (line_rst_n),
    .d     (line_run_reg),
    .q     (run_sync)
  );

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      line_running_reg <= 1'b0;
    end else begin
      line_running_reg <= run_sync;
    end
  end

  assign line_hold = !(run_sync && line_running_reg);

  sync_2ff u_sync_running (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (line_running_reg),
    .q     (running_sync)
  );

  assign core_stop  = !(line_run_reg && running_sync);
  assign core_clear = !running_sync;
  assign line_ready = line_run_reg && running_sync;

  // ---------------------------------------------------------------------------
  // Receive capture and pairing
  // ---------------------------------------------------------------------------
  // The capture registers take the pins with no gate in front and are not
  // held by the line soft reset. The pairing logic behind them is held
  // instead, so the dropped samples are the same.
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      rx_capture_data_reg <= 14'h0;
      rx_capture_sel_reg  <= 1'b0;
    end else begin
      rx_capture_data_reg <= afe_rx_data;
      rx_capture_sel_reg  <= afe_rx_sel;
    end
  end

  // Pair assembly
  assign rx_write = !line_hold && rx_capture_sel_reg && rx_have_first_reg;

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      rx_have_first_reg <= 1'b0;
      rx_first_reg      <= 14'h0;
    end else if (line_hold) begin
      rx_have_first_reg <= 1'b0;
    end else begin
      rx_have_first_reg <= !rx_capture_sel_reg;
      if (!rx_capture_sel_reg) begin
        rx_first_reg <= rx_capture_data_reg;
      end
    end
  end

  // A pair dropped on a full FIFO toggles this level, which the core turns
  // into one overflow pulse per port.
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      overflow_toggle_reg <= 1'b0;
    end else if (rx_write && rx_full) begin
      overflow_toggle_reg <= !overflow_toggle_reg;
    end
  end

  async_fifo #(
    .WIDTH      (28),
    .ADDR_WIDTH (4)
  ) u_rx_fifo (
    .test_enable (scan_en),
    .write_clk   (line_clk),
    .write_rst_n (line_rst_n),
    .write_clear (line_hold),
    .write_en    (rx_write),
    .write_data  ({rx_capture_data_reg, rx_first_reg}),
    .write_full  (rx_full),
    .read_clk    (clk),
    .read_rst_n  (rst_n),
    .read_clear  (core_clear),
    .read_en     (rx_pop),
    .read_data   (rx_read_data),
    .read_empty  (rx_empty)
  );

  // ---------------------------------------------------------------------------
  // Receive routing
  // ---------------------------------------------------------------------------
  assign rx_pop = !core_stop && !rx_empty
               && (port_reset[0] || !rx0_valid_reg || rx0_ready)
               && (port_reset[1] || !rx1_valid_reg || rx1_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx0_valid_reg <= 1'b0;
      rx1_valid_reg <= 1'b0;
    end else begin
      if (core_stop || port_reset[0]) begin
        rx0_valid_reg <= 1'b0;
      end else if (rx_pop) begin
        rx0_valid_reg <= 1'b1;
      end else if (rx0_ready) begin
        rx0_valid_reg <= 1'b0;
      end
      if (core_stop || port_reset[1]) begin
        rx1_valid_reg <= 1'b0;
      end else if (rx_pop) begin
        rx1_valid_reg <= 1'b1;
      end else if (rx1_ready) begin
        rx1_valid_reg <= 1'b0;
      end
    end
  end

  logic rx0_data_clk;
  logic rx1_data_clk;

  clock_gate u_rx0_data_gate (
    .clk         (clk),
    .enable      (!(core_stop || port_reset[0]) && rx_pop),
    .test_enable (scan_en),
    .gclk        (rx0_data_clk)
  );

  clock_gate u_rx1_data_gate (
    .clk         (clk),
    .enable      (!(core_stop || port_reset[1]) && rx_pop),
    .test_enable (scan_en),
    .gclk        (rx1_data_clk)
  );

  always_ff @(posedge rx0_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx0_data_reg <= 16'h0;
    end else begin
      rx0_data_reg <= {rx_read_data[13:0], 2'b00};
    end
  end

  always_ff @(posedge rx1_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx1_data_reg <= 16'h0;
    end else begin
      rx1_data_reg <= {rx_read_data[27:14], 2'b00};
    end
  end

  assign rx0_valid = rx0_valid_reg && !port_reset[0];
  assign rx0_data  = rx0_data_reg;
  assign rx1_valid = rx1_valid_reg && !port_reset[1];
  assign rx1_data  = rx1_data_reg;

  // ---------------------------------------------------------------------------
  // Receive overflow
  // ---------------------------------------------------------------------------
  sync_2ff u_sync_overflow (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_toggle_reg),
    .q     (overflow_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_seen_reg <= 1'b0;
      rx_overflow_reg   <= 2'b00;
    end else begin
      overflow_seen_reg <= overflow_sync;
      rx_overflow_reg   <= {2{overflow_sync != overflow_seen_reg}} & ~port_reset;
    end
  end

  assign rx_overflow = rx_overflow_reg;

  // ---------------------------------------------------------------------------
  // Transmit pairing
  // ---------------------------------------------------------------------------
  // Only the positive end can overflow, since -32768 + 2 still fits.
  function automatic logic [13:0] narrow(input logic [15:0] sample);
    logic [14:0] rounded;
    rounded = 15'(({sample[15], sample} + 17'd2) >> 2);
    return (!rounded[14] && rounded[13]) ? 14'h1FFF : rounded[13:0];
  endfunction

  // Pair write
  assign tx_write   = !core_stop && !tx_full && (port_reset[0] || tx0_valid) && (port_reset[1] || tx1_valid);
  assign tx0_ready  = tx_write && !port_reset[0];
  assign tx1_ready  = tx_write && !port_reset[1];
  assign tx0_narrow = port_reset[0] ? 14'h0 : narrow(tx0_data);
  assign tx1_narrow = port_reset[1] ? 14'h0 : narrow(tx1_data);

  async_fifo #(
    .WIDTH      (28),
    .ADDR_WIDTH (4)
  ) u_tx_fifo (
    .test_enable (scan_en),
    .write_clk   (clk),
    .write_rst_n (rst_n),
    .write_clear (core_clear),
    .write_en    (tx_write),
    .write_data  ({tx1_narrow, tx0_narrow}),
    .write_full  (tx_full),
    .read_clk    (line_clk),
    .read_rst_n  (line_rst_n),
    .read_clear  (line_hold),
    .read_en     (tx_pop),
    .read_data   (tx_read_data),
    .read_empty  (tx_empty)
  );

  // ---------------------------------------------------------------------------
  // Transmit launch
  // ---------------------------------------------------------------------------
  assign tx_pop = !line_hold && !tx_slot_reg;

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      tx_slot_reg   <= 1'b0;
      tx_second_reg <= 14'h0;
      tx_data_reg   <= 14'h0;
      tx_sel_reg    <= 1'b0;
    end else if (line_hold) begin
      tx_slot_reg   <= 1'b0;
      tx_second_reg <= 14'h0;
      tx_data_reg   <= 14'h0;
      tx_sel_reg    <= 1'b0;
    end else if (!tx_slot_reg) begin
      tx_slot_reg   <= 1'b1;
      tx_second_reg <= tx_empty ? 14'h0 : tx_read_data[27:14];
      tx_data_reg   <= tx_empty ? 14'h0 : tx_read_data[13:0];
      tx_sel_reg    <= 1'b0;
    end else begin
      tx_slot_reg   <= 1'b0;
      tx_data_reg   <= tx_second_reg;
      tx_sel_reg    <= 1'b1;
    end
  end

  assign afe_tx_data = tx_data_reg;
  assign afe_tx_sel  = tx_sel_reg;

endmodule
