// ============================================================================
// train.sv  Equalizer training: averaging, LMS and tap store
// ============================================================================

module train
  import tdfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        store_clear,
  input  logic        scan_en,

  // Receive streams from rx_align
  input  logic        rx0_valid,
  input  logic [15:0] rx0_data,
  input  logic        rx0_keep,
  input  logic [11:0] rx0_index,
  input  logic        rx0_first,
  input  logic        rx1_valid,
  input  logic [15:0] rx1_data,
  input  logic        rx1_keep,
  input  logic [11:0] rx1_index,
  input  logic        rx1_first,

  // Reference stream
  input  logic        ref_valid,
  input  logic [15:0] ref_data,
  output logic        ref_ready,

  // Configuration
  input  logic        cfg_port,
  input  logic        cfg_lms_enable,
  input  logic [2:0]  cfg_k,
  input  logic [3:0]  cfg_mu,
  input  logic [7:0]  cfg_avg_symbols,
  input  logic [15:0] cfg_passes,
  input  logic [15:0] cfg_thresh,

  // Commands
  input  logic        cmd_start,
  input  logic        cmd_stop,
  input  logic        cmd_tap_save,
  input  logic        cmd_tap_load,
  input  logic        cmd_tap_apply0,
  input  logic        cmd_tap_apply1,
  input  logic [3:0]  cmd_set,
  input  logic        cmd_ref_restart,

  // Working tap access
  input  logic [3:0]  tap_index,
  input  logic        tap_data_we,
  input  logic [15:0] tap_data_wdata,
  output logic [15:0] tap_data_rdata,

  // Status
  output logic        status_busy,
  output logic        status_done,
  output logic [15:0] status_pass_count,
  output logic [31:0] status_error,

  // Equalizer tap buses
  output logic [1:0]  eq_tap_wr_en,
  output logic [3:0]  eq_tap_wr_index,
  output logic [15:0] eq_tap_wr_data,
  output logic [1:0]  eq_tap_commit,

  // Average store
  output logic [1:0]  avg_mem_en,
  output logic        avg_mem_we,
  output logic [8:0]  avg_mem_addr,
  output logic [63:0] avg_mem_wdata,
  input  logic [63:0] avg0_mem_rdata,
  input  logic [63:0] avg1_mem_rdata,

  // Reference store
  output logic [1:0]  ref_mem_en,
  output logic        ref_mem_we,
  output logic [8:0]  ref_mem_addr,
  output logic [63:0] ref_mem_wdata,
  output logic [63:0] ref_mem_wmask,
  input  logic [63:0] ref0_mem_rdata,
  input  logic [63:0] ref1_mem_rdata,

  // Tap store
  output logic        tap_mem_en,
  output logic        tap_mem_we,
  output logic [5:0]  tap_mem_addr,
  output logic [63:0] tap_mem_wdata,
  input  logic [63:0] tap_mem_rdata
);

  typedef enum logic [1:0] {
    S_IDLE,
    S_AVERAGE,
    S_ADAPT
  } state_t;

  state_t state;

  logic        stream_valid;
  logic [15:0] stream_data;
  logic        stream_keep;
  logic [11:0] stream_index;
  logic        stream_first;

  logic        run_start;
  logic        average_finished;
  logic        adapt_start;
  logic        adapt_finished;

  logic        average_req;
  logic        average_we;
  logic [9:0]  average_word;
  logic [63:0] average_wdata;
  logic [63:0] average_rdata;

  logic        adapt_avg_req;
  logic [9:0]  adapt_avg_word;
  logic        adapt_ref_req;
  logic [9:0]  adapt_ref_word;
  logic [63:0] reference_rdata;

  logic [11:0] ref_address;
  logic [15:0] ref_sample;
  logic [1:0]  ref_write_lane;
  logic        ref_write_pending;
  logic [9:0]  ref_write_word;
  logic        ref_accept;
  logic        ref_write_grant;

  logic        hold_req;
  logic        held;
  logic        load_en;
  logic [1:0]  load_word;
  logic [63:0] load_data;
  logic        spi_tap_we;

  logic [EQ_TAPS-1:0][15:0] taps;

  // ---------------------------------------------------------------------------
  // Training port stream
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      stream_keep  <= 1'b0;
      stream_first <= 1'b0;
      stream_index <= '0;
    end else begin
      stream_valid <= (cfg_port ? rx1_valid : rx0_valid) && !clear;
      stream_keep  <= cfg_port ? rx1_keep : rx0_keep;
      stream_first <= cfg_port ? rx1_first : rx0_first;
      stream_index <= cfg_port ? rx1_index : rx0_index;
    end
  end

  always_ff @(posedge clk) begin
    stream_data <= cfg_port ? rx1_data : rx0_data;
  end

  // ---------------------------------------------------------------------------
  // Training sequence
  // ---------------------------------------------------------------------------
  assign run_start   = state == S_IDLE && cmd_start && !clear;
  assign adapt_start = state == S_AVERAGE && average_finished && cfg_lms_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= S_IDLE;
      status_done <= 1'b0;
    end else begin
      status_done <= 1'b0;
      if (clear || cmd_stop) begin
        state <= S_IDLE;
        // A stop that ends a run sets train_done, a training reset does not
        status_done <= !clear && state != S_IDLE;
      end else begin
        case (state)
          S_IDLE: begin
            if (run_start) begin
              state <= S_AVERAGE;
            end
          end

          S_AVERAGE: begin
            if (average_finished) begin
              state       <= cfg_lms_enable ? S_ADAPT : S_IDLE;
              status_done <= !cfg_lms_enable;
            end
          end

          S_ADAPT: begin
            if (adapt_finished) begin
              state       <= S_IDLE;
              status_done <= 1'b1;
            end
          end

          default: begin
            state <= S_IDLE;
          end
        endcase
      end
    end
  end

  assign status_busy = state != S_IDLE;

  // ---------------------------------------------------------------------------
  // Averaging
  // ---------------------------------------------------------------------------
  averager u_averager (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .scan_en      (scan_en),
    .start        (run_start),
    .stop         (cmd_stop),
    .cfg_k        (cfg_k),
    .cfg_symbols  (cfg_avg_symbols),
    .finished     (average_finished),
    .in_valid     (stream_valid),
    .in_data      (stream_data),
    .in_keep      (stream_keep),
    .in_index     (stream_index),
    .in_first     (stream_first),
    .mem_req      (average_req),
    .mem_we       (average_we),
    .mem_word     (average_word),
    .mem_wdata    (average_wdata),
    .mem_rdata    (average_rdata)
  );

  // ---------------------------------------------------------------------------
  // LMS
  // ---------------------------------------------------------------------------
  lms_engine u_lms (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .scan_en       (scan_en),
    .start         (adapt_start),
    .stop          (cmd_stop),
    .status_clear  (run_start),
    .cfg_mu        (cfg_mu),
    .cfg_passes    (cfg_passes),
    .cfg_thresh    (cfg_thresh),
    .finished      (adapt_finished),
    .pass_count    (status_pass_count),
    .pass_error    (status_error),
    .avg_rd_req    (adapt_avg_req),
    .avg_rd_word   (adapt_avg_word),
    .avg_rd_data   (average_rdata),
    .ref_rd_req    (adapt_ref_req),
    .ref_rd_word   (adapt_ref_word),
    .ref_rd_data   (reference_rdata),
    .hold_req      (hold_req),
    .held          (held),
    .tap_wr_en     (spi_tap_we),
    .tap_wr_index  (tap_index),
    .tap_wr_data   (tap_data_wdata),
    .tap_load_en   (load_en),
    .tap_load_word (load_word),
    .tap_load_data (load_data),
    .taps          (taps)
  );

  // ---------------------------------------------------------------------------
  // Working tap access over SPI
  // ---------------------------------------------------------------------------
  // The working taps and the tap store belong to no port, so a reset of
  // training leaves them running. Only MBIST stops the tap store.
  assign spi_tap_we = tap_data_we && state == S_IDLE;

  always_comb begin
    tap_data_rdata = '0;
    for (int i = 0; i < EQ_TAPS; i++) begin
      if (32'(tap_index) == i) begin
        tap_data_rdata = taps[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tap store
  // ---------------------------------------------------------------------------
  tap_store_ctrl u_tap_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (store_clear),
    .scan_en         (scan_en),
    .cmd_save        (cmd_tap_save),
    .cmd_load        (cmd_tap_load),
    .cmd_apply0      (cmd_tap_apply0),
    .cmd_apply1      (cmd_tap_apply1),
    .cmd_set         (cmd_set),
    .hold_req        (hold_req),
    .held            (held),
    .taps            (taps),
    .load_en         (load_en),
    .load_word       (load_word),
    .load_data       (load_data),
    .eq_tap_wr_en    (eq_tap_wr_en),
    .eq_tap_wr_index (eq_tap_wr_index),
    .eq_tap_wr_data  (eq_tap_wr_data),
    .eq_tap_commit   (eq_tap_commit),
    .mem_en          (tap_mem_en),
    .mem_we          (tap_mem_we),
    .mem_addr        (tap_mem_addr),
    .mem_wdata       (tap_mem_wdata),
    .mem_rdata       (tap_mem_rdata)
  );

  // ---------------------------------------------------------------------------
  // Average store
  // ---------------------------------------------------------------------------
  // Averaging and LMS never run at the same time and share the port.
  store_port u_avg_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .scan_en    (scan_en),
    .req_en     (average_req || adapt_avg_req),
    .req_we     (average_we),
    .req_word   (average_req ? average_word : adapt_avg_word),
    .req_wdata  (average_wdata),
    .req_wmask  (4'b1111),
    .rd_data    (average_rdata),
    .mem_en     (avg_mem_en),
    .mem_we     (avg_mem_we),
    .mem_addr   (avg_mem_addr),
    .mem_wdata  (avg_mem_wdata),
    .mem_wmask  (),
    .mem_rdata0 (avg0_mem_rdata),
    .mem_rdata1 (avg1_mem_rdata)
  );

  // ---------------------------------------------------------------------------
  // Reference writes
  // ---------------------------------------------------------------------------
  // Every sample is written alone into its lane of the word, under the write
  // mask, so that a load ending inside a word is stored in full. LMS reads
  // take the store at most every other cycle and reference samples come at
  // most every third cycle, so a write waits at most one cycle. A write still
  // pending when training is reset waits for the end of the reset.
  assign ref_ready       = !clear;
  assign ref_accept      = ref_valid && !clear;
  assign ref_write_grant = ref_write_pending && !adapt_ref_req && !clear;

  logic address_clk;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (clear || cmd_ref_restart || ref_accept),
    .test_enable (scan_en),
    .gclk        (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_address <= '0;
    end else if (clear || cmd_ref_restart) begin
      ref_address <= '0;
    end else begin
      ref_address <= ref_address + 12'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_write_pending <= 1'b0;
    end else if (ref_accept && !cmd_ref_restart) begin
      ref_write_pending <= 1'b1;
    end else if (ref_write_grant) begin
      ref_write_pending <= 1'b0;
    end
  end

  logic sample_clk;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (ref_accept),
    .test_enable (scan_en),
    .gclk        (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    ref_sample     <= ref_data;
    ref_write_lane <= ref_address[1:0];
    ref_write_word <= ref_address[11:2];
  end

  store_port u_ref_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .scan_en    (scan_en),
    .req_en     (adapt_ref_req || ref_write_grant),
    .req_we     (!adapt_ref_req),
    .req_word   (adapt_ref_req ? adapt_ref_word : ref_write_word),
    .req_wdata  ({4{ref_sample}}),
    .req_wmask  (4'b0001 << ref_write_lane),
    .rd_data    (reference_rdata),
    .mem_en     (ref_mem_en),
    .mem_we     (ref_mem_we),
    .mem_addr   (ref_mem_addr),
    .mem_wdata  (ref_mem_wdata),
    .mem_wmask  (ref_mem_wmask),
    .mem_rdata0 (ref0_mem_rdata),
    .mem_rdata1 (ref1_mem_rdata)
  );

  // ---------------------------------------------------------------------------
  // Reference write spacing
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (ref_accept) begin
      assert (!ref_write_pending || ref_write_grant);
    end
  end

endmodule
