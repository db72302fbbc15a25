// ============================================================================
// lms_engine.sv  Sign-error LMS over the averaged symbol
// ============================================================================

module lms_engine
  import tdfe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clear,
  input  logic                         scan_en,

  input  logic                         start,
  input  logic                         stop,
  input  logic                         status_clear,
  input  logic [3:0]                   cfg_mu,
  input  logic [15:0]                  cfg_passes,
  input  logic [15:0]                  cfg_thresh,
  output logic                         finished,
  output logic [15:0]                  pass_count,
  output logic [31:0]                  pass_error,

  output logic                         avg_rd_req,
  output logic [9:0]                   avg_rd_word,
  input  logic [63:0]                  avg_rd_data,
  output logic                         ref_rd_req,
  output logic [9:0]                   ref_rd_word,
  input  logic [63:0]                  ref_rd_data,

  input  logic                         hold_req,
  output logic                         held,
  input  logic                         tap_wr_en,
  input  logic [3:0]                   tap_wr_index,
  input  logic [15:0]                  tap_wr_data,
  input  logic                         tap_load_en,
  input  logic [1:0]                   tap_load_word,
  input  logic [63:0]                  tap_load_data,
  output logic [EQ_TAPS-1:0][15:0]     taps
);

  localparam int GROUP_WIDTH = 32 + $clog2(EQ_MULTS);
  localparam int SUM_WIDTH   = 32 + $clog2(EQ_TAPS);
  localparam int ROUND_MSB   = SUM_WIDTH - 15;

  // Window samples taken before step 0: A[4097-L] up to A[4095]
  localparam logic [11:0] PRIME_START = 12'(SYM_LEN + 1 - EQ_TAPS);
  localparam logic [3:0]  PRIME_LAST  = 4'(EQ_TAPS - 2);

  // Pass error of 4096 steps stays below 4096 * 65535 < 2^28
  localparam int ERROR_WIDTH = 28;

  typedef enum logic [2:0] {
    S_IDLE,
    S_PRIME,
    S_WAIT,
    S_STEP,
    S_PASS_END
  } state_t;

  state_t state;

  logic [2:0]                   phase;
  logic [11:0]                  step_index;
  logic [3:0]                   prime_count;
  logic                         loaded;

  logic signed [23:0]           weights [EQ_TAPS];
  logic signed [15:0]           window  [EQ_TAPS+1];
  logic signed [15:0]           reference;

  logic                         avg_valid;
  logic [15:0]                  avg_sample;
  logic                         ref_valid;
  logic [15:0]                  ref_sample;
  logic                         fetch_restart;
  logic                         shift;
  logic                         load;

  logic signed [EQ_MULTS-1:0][15:0] operand_tap;
  logic signed [EQ_MULTS-1:0][15:0] operand_sample;
  logic signed [EQ_MULTS-1:0][31:0] product;
  logic                             mult_enable;
  logic signed [GROUP_WIDTH-1:0]    tree_sum;
  logic signed [GROUP_WIDTH-1:0]    group_sum;
  logic signed [SUM_WIDTH-1:0]      accumulator;
  logic signed [SUM_WIDTH-1:0]      rounded_sum;
  logic signed [15:0]               estimate;
  logic signed [16:0]               error;
  logic                             error_nonzero;
  logic [3:0]                       step_mu;
  logic [15:0]                      error_magnitude;
  logic [ERROR_WIDTH-1:0]           error_sum;
  logic [ERROR_WIDTH-1:0]           last_error;
  logic                             update;
  logic [2:1]                       update_stage;
  logic [2:0]                       update_group;
  logic                             update_pending;
  logic                             shifted;
  logic signed [EQ_MULTS-1:0][23:0] weight_new;
  logic                             pass_last;
  logic [15:0]                      pass_count_next;
  logic                             run_end;

  // ---------------------------------------------------------------------------
  // Sample prefetch
  // ---------------------------------------------------------------------------
  assign fetch_restart = state == S_IDLE;

  sample_fetch u_avg_fetch (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .restart      (fetch_restart),
    .start_index  (PRIME_START),
    .rd_req       (avg_rd_req),
    .rd_word      (avg_rd_word),
    .rd_data      (avg_rd_data),
    .sample_valid (avg_valid),
    .sample       (avg_sample),
    .take         (shift)
  );

  sample_fetch u_ref_fetch (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .restart      (fetch_restart),
    .start_index  (12'd0),
    .rd_req       (ref_rd_req),
    .rd_word      (ref_rd_word),
    .rd_data      (ref_rd_data),
    .sample_valid (ref_valid),
    .sample       (ref_sample),
    .take         (load)
  );

  // ---------------------------------------------------------------------------
  // Step sequence
  // ---------------------------------------------------------------------------
  // The last phase of a step updates the taps and, when both next samples
  // are ready and no tap access waits, loads the window for the next step
  // in the same cycle. Steps then follow back to back every 8 cycles.
  assign update    = state == S_STEP && phase == 3'd7;
  assign pass_last = step_index == 12'(SYM_LEN - 1);

  always_comb begin
    shift = 1'b0;
    load  = 1'b0;
    case (state)
      S_PRIME: begin
        shift = avg_valid && !update_pending;
      end
      S_WAIT: begin
        load = !loaded && avg_valid && ref_valid && !update_pending;
      end
      S_STEP: begin
        load = update && !pass_last && avg_valid && ref_valid;
      end
      default: begin
      end
    endcase
    if (load) begin
      shift = 1'b1;
    end
  end

  assign pass_count_next = pass_count + 16'd1;
  assign run_end         = (cfg_passes != 16'd0 && pass_count_next >= cfg_passes)
                        || error_sum[ERROR_WIDTH-1:12] < cfg_thresh;

  logic step_clk;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (!clear && !stop && ((state == S_IDLE && start) || update)),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_index <= '0;
    end else if (state == S_IDLE || pass_last) begin
      step_index <= '0;
    end else begin
      step_index <= step_index + 12'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= S_IDLE;
      phase       <= '0;
      prime_count <= '0;
      loaded      <= 1'b0;
      finished    <= 1'b0;
    end else begin
      finished <= 1'b0;
      if (clear || stop) begin
        state  <= S_IDLE;
        loaded <= 1'b0;
      end else begin
        case (state)
          S_IDLE: begin
            if (start) begin
              state       <= S_PRIME;
              prime_count <= '0;
              loaded      <= 1'b0;
            end
          end

          S_PRIME: begin
            if (shift) begin
              prime_count <= prime_count + 4'd1;
              if (prime_count == PRIME_LAST) begin
                state <= S_WAIT;
              end
            end
          end

          S_WAIT: begin
            if (load) begin
              loaded <= 1'b1;
            end else if (loaded && !hold_req) begin
              state  <= S_STEP;
              phase  <= '0;
              loaded <= 1'b0;
            end
          end

          S_STEP: begin
            phase <= phase + 3'd1;
            if (update) begin
              if (pass_last) begin
                state <= S_PASS_END;
              end else if (!load || hold_req) begin
                state  <= S_WAIT;
                loaded <= load;
              end
            end
          end

          S_PASS_END: begin
            if (run_end) begin
              state    <= S_IDLE;
              finished <= 1'b1;
            end else begin
              state <= S_WAIT;
            end
          end

          default: begin
            state <= S_IDLE;
          end
        endcase
      end
    end
  end

  assign held = state != S_STEP && !update_pending;

  // ---------------------------------------------------------------------------
  // Sample window and reference
  // ---------------------------------------------------------------------------
  logic window_clk;
  logic reference_clk;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (reference_clk)
  );

  always_ff @(posedge window_clk) begin
    window[0] <= avg_sample;
    for (int i = 1; i <= EQ_TAPS; i++) begin
      window[i] <= window[i-1];
    end
  end

  always_ff @(posedge reference_clk) begin
    reference <= ref_sample;
  end

  // ---------------------------------------------------------------------------
  // Multiplier operands in three groups
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int j = 0; j < EQ_MULTS; j++) begin
      operand_tap[j]    = '0;
      operand_sample[j] = '0;
      for (int group = 0; group < 3; group++) begin
        if (32'(phase) == group && 3 * j + group < EQ_TAPS) begin
          operand_tap[j]    = weights[3*j+group][23:8];
          operand_sample[j] = window[3*j+group];
        end
      end
    end
  end

  assign mult_enable = state == S_STEP && phase <= 3'd3;

  logic mult_clk;

  clock_gate u_mult_gate (
    .clk         (clk),
    .enable      (mult_enable),
    .test_enable (scan_en),
    .gclk        (mult_clk)
  );

  for (genvar j = 0; j < EQ_MULTS; j++) begin : g_mult
    mult_reg #(
      .A_WIDTH (16),
      .B_WIDTH (16)
    ) u_mult (
      .clk     (mult_clk),
      .enable  (1'b1),
      .a       (operand_tap[j]),
      .b       (operand_sample[j]),
      .product (product[j])
    );
  end

  // ---------------------------------------------------------------------------
  // Group sums and accumulation
  // ---------------------------------------------------------------------------
  adder_tree #(
    .COUNT     (EQ_MULTS),
    .IN_WIDTH  (32),
    .OUT_WIDTH (GROUP_WIDTH)
  ) u_tree (
    .operands (product),
    .sum      (tree_sum)
  );

  logic group_clk;
  logic accumulate_clk;

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (state == S_STEP && phase >= 3'd2 && phase <= 3'd4),
    .test_enable (scan_en),
    .gclk        (group_clk)
  );

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (state == S_STEP && (phase == 3'd3 || phase == 3'd4 || phase == 3'd5)),
    .test_enable (scan_en),
    .gclk        (accumulate_clk)
  );

  always_ff @(posedge group_clk) begin
    group_sum <= tree_sum;
  end

  always_ff @(posedge accumulate_clk) begin
    if (phase == 3'd3) begin
      accumulator <= SUM_WIDTH'(group_sum);
    end else begin
      accumulator <= accumulator + SUM_WIDTH'(group_sum);
    end
  end

  // ---------------------------------------------------------------------------
  // Estimate and error
  // ---------------------------------------------------------------------------
  assign rounded_sum = (accumulator + SUM_WIDTH'(1 << 13)) >>> 14;

  always_comb begin
    if (rounded_sum[ROUND_MSB:15] != {(ROUND_MSB - 14){rounded_sum[15]}}) begin
      estimate = rounded_sum[ROUND_MSB] ? 16'sh8000 : 16'sh7FFF;
    end else begin
      estimate = rounded_sum[15:0];
    end
  end

  logic error_clk;

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (state == S_STEP && phase == 3'd6),
    .test_enable (scan_en),
    .gclk        (error_clk)
  );

  // TRAIN_MU is taken once per step with the error, so that the three update
  // groups of a step use the same step size.
  always_ff @(posedge error_clk) begin
    error         <= 17'(reference) - 17'(estimate);
    error_nonzero <= reference != estimate;
    step_mu       <= cfg_mu;
  end

  assign error_magnitude = error[16] ? 16'(-error) : error[15:0];
  assign pass_error      = 32'(last_error);

  // ---------------------------------------------------------------------------
  // Pass error and status
  // ---------------------------------------------------------------------------
  logic error_sum_clk;
  logic pass_clk;

  clock_gate u_error_sum_gate (
    .clk         (clk),
    .enable      (state == S_IDLE || state == S_PASS_END || update),
    .test_enable (scan_en),
    .gclk        (error_sum_clk)
  );

  clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (status_clear || (state == S_PASS_END && !clear && !stop)),
    .test_enable (scan_en),
    .gclk        (pass_clk)
  );

  always_ff @(posedge error_sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_sum <= '0;
    end else if (state == S_IDLE || state == S_PASS_END) begin
      error_sum <= '0;
    end else begin
      error_sum <= error_sum + ERROR_WIDTH'(error_magnitude);
    end
  end

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_count <= '0;
      last_error <= '0;
    end else if (status_clear) begin
      pass_count <= '0;
      last_error <= '0;
    end else begin
      pass_count <= pass_count_next;
      last_error <= error_sum;
    end
  end
  // ---------------------------------------------------------------------------
  // Tap update in three groups
  // ---------------------------------------------------------------------------
  // Group g is updated g cycles after the error is known, just before the next
  // step reads it, and each multiplier slot needs one updater only. A window
  // load in the last phase has moved sample A[n-i] to window[i+1] by then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_stage <= '0;
      shifted      <= 1'b0;
    end else begin
      update_stage <= {update_stage[1], update};
      if (update) begin
        shifted <= load;
      end
    end
  end

  assign update_group   = {update_stage, update};
  assign update_pending = |update_stage;

  for (genvar j = 0; j < EQ_MULTS; j++) begin : g_update
    logic signed [23:0] weight_old;
    logic signed [15:0] sample;
    logic signed [15:0] step_size;
    logic signed [24:0] step_sum;

    always_comb begin
      weight_old = '0;
      sample     = '0;
      for (int group = 0; group < 3; group++) begin
        if (update_group[group] && 3 * j + group < EQ_TAPS) begin
          weight_old = weights[3*j+group];
          sample     = (group != 0 && shifted) ? window[3*j+group+1] : window[3*j+group];
        end
      end
    end

    assign step_size = sample >>> step_mu;
    assign step_sum  = error[16] ? 25'(weight_old) - 25'(step_size)
                                 : 25'(weight_old) + 25'(step_size);

    always_comb begin
      if (step_sum[24] != step_sum[23]) begin
        weight_new[j] = step_sum[24] ? 24'sh800000 : 24'sh7FFFFF;
      end else begin
        weight_new[j] = step_sum[23:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Working taps
  // ---------------------------------------------------------------------------
  // Taps change only between steps: by the step update, or by a write or a
  // tap-set load while the engine is held.
  for (genvar i = 0; i < EQ_TAPS; i++) begin : g_tap
    logic step_update;
    logic set_load;
    logic tap_clk;

    assign step_update = update_group[i%3] && error_nonzero;
    assign set_load    = tap_load_en && 32'(tap_load_word) == i / 4;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (step_update || set_load || (tap_wr_en && 32'(tap_wr_index) == i)),
      .test_enable (scan_en),
      .gclk        (tap_clk)
    );

    always_ff @(posedge tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        weights[i] <= (i == 0) ? 24'sh400000 : 24'sh000000;
      end else if (step_update) begin
        weights[i] <= weight_new[i/3];
      end else if (set_load) begin
        weights[i] <= {tap_load_data[16*(i%4) +: 16], 8'h00};
      end else begin
        weights[i] <= {tap_wr_data, 8'h00};
      end
    end

    assign taps[i] = weights[i][23:8];
  end

endmodule
