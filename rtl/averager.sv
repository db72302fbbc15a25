// ============================================================================
// averager.sv  Symbol averaging into the average store
// ============================================================================

module averager
  import tdfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,

  input  logic        start,
  input  logic        stop,
  input  logic [2:0]  cfg_k,
  input  logic [7:0]  cfg_symbols,
  output logic        finished,

  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  logic        in_keep,
  input  logic [11:0] in_index,
  input  logic        in_first,

  output logic        mem_req,
  output logic        mem_we,
  output logic [9:0]  mem_word,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata
);

  typedef enum logic [1:0] {
    S_IDLE,
    S_WAIT_FIRST,
    S_RUN
  } state_t;

  state_t state;

  logic [2:0]         shift;
  logic [7:0]         symbol_count;
  logic               sample;
  logic               word_end;
  logic               symbol_end;
  logic               last_symbol;
  logic               word_finish;
  logic               symbol_finish;
  logic               run_finish;
  logic [9:0]         write_word;
  logic signed [15:0] pending_sample;
  logic [1:0]         compute_lane;
  logic signed [15:0] old_value;
  logic signed [17:0] difference;
  logic signed [17:0] rounded;
  logic signed [17:0] increment;
  logic signed [15:0] averaged;
  logic [2:0][15:0]   results;

  assign sample      = in_valid && in_keep && !clear
                    && (state == S_RUN || (state == S_WAIT_FIRST && in_first));
  assign word_end    = sample && in_index[1:0] == 2'd3;
  assign symbol_end  = word_end && in_index == 12'(SYM_LEN - 1);
  assign last_symbol = symbol_count + 8'd1 >= cfg_symbols;

  // ---------------------------------------------------------------------------
  // Symbol sequence
  // ---------------------------------------------------------------------------
  // The shift k rises by one per symbol up to cfg_k, and a symbol with
  // k = 0 overwrites the store without reading it. The shift changes only
  // after the last word of a symbol is written.
  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (!clear && !stop && ((state == S_IDLE && start) || (state == S_RUN && symbol_end))),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= '0;
    end else if (state == S_IDLE) begin
      symbol_count <= '0;
    end else begin
      symbol_count <= symbol_count + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
    end else if (clear || stop) begin
      state <= S_IDLE;
    end else begin
      case (state)
        S_IDLE: begin
          if (start) begin
            state <= S_WAIT_FIRST;
          end
        end

        S_WAIT_FIRST: begin
          if (sample) begin
            state <= S_RUN;
          end
        end

        S_RUN: begin
          if (symbol_end) begin
            state <= last_symbol ? S_IDLE : S_WAIT_FIRST;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
    end else if (state == S_IDLE && start) begin
      shift <= '0;
    end else if (word_finish && symbol_finish) begin
      if (shift < cfg_k) begin
        shift <= shift + 3'd1;
      end else begin
        shift <= cfg_k;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Word read and update
  // ---------------------------------------------------------------------------
  // The old word is read at the first sample of a word and stays in the read
  // capture register. Each sample is averaged when the next one arrives, at
  // least four cycles later, and the last one in the cycle after it arrives.
  // One lane of arithmetic then serves the whole word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_finish   <= 1'b0;
      symbol_finish <= 1'b0;
      run_finish    <= 1'b0;
      finished      <= 1'b0;
    end else begin
      word_finish   <= word_end && !stop;
      symbol_finish <= symbol_end;
      run_finish    <= symbol_end && last_symbol;
      finished      <= word_finish && run_finish && !clear && !stop;
    end
  end

  logic sample_clk;
  logic word_clk;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample),
    .test_enable (scan_en),
    .gclk        (sample_clk)
  );

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_end),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge sample_clk) begin
    pending_sample <= in_data;
  end

  always_ff @(posedge word_clk) begin
    write_word <= in_index[11:2];
  end

  assign compute_lane = word_finish ? 2'd3 : in_index[1:0] - 2'd1;
  assign old_value    = mem_rdata[16*compute_lane +: 16];

  // Exact 18-bit arithmetic keeps the result between A and x, which always
  // fits 16 bits.
  assign difference = 18'(pending_sample) - 18'(old_value);
  assign rounded    = (shift == 3'd0) ? difference : difference + (18'sd1 <<< (shift - 3'd1));
  assign increment  = rounded >>> shift;
  assign averaged   = (shift == 3'd0) ? pending_sample : 16'(18'(old_value) + increment);

  for (genvar lane = 0; lane < 3; lane++) begin : g_result
    logic result_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (sample && in_index[1:0] != 2'd0 && compute_lane == 2'(lane)),
      .test_enable (scan_en),
      .gclk        (result_clk)
    );

    always_ff @(posedge result_clk) begin
      results[lane] <= averaged;
    end
  end

  // ---------------------------------------------------------------------------
  // Store requests
  // ---------------------------------------------------------------------------
  assign mem_req   = word_finish || (sample && in_index[1:0] == 2'd0 && shift != 3'd0);
  assign mem_we    = word_finish;
  assign mem_word  = word_finish ? write_word : in_index[11:2];
  assign mem_wdata = {averaged, results[2], results[1], results[0]};

endmodule
