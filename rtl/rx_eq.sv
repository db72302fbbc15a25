// ============================================================================
// rx_eq.sv  Receive equalizer FIR with staged taps
// ============================================================================

module rx_eq
  import tdfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  logic        in_keep,
  input  logic [11:0] in_index,
  input  logic        in_first,

  output logic        out_valid,
  output logic [15:0] out_data,
  output logic        out_keep,
  output logic        out_first,

  input  logic        tap_wr_en,
  input  logic [3:0]  tap_wr_index,
  input  logic [15:0] tap_wr_data,
  input  logic        tap_commit
);

  localparam int GROUP_WIDTH = 32 + $clog2(EQ_MULTS);
  localparam int SUM_WIDTH   = 32 + $clog2(EQ_TAPS);
  localparam int ROUND_MSB   = SUM_WIDTH - 15;

  // Pipeline depth from the accepted sample to the registered output
  localparam int LATENCY = 8;

  logic signed [15:0] taps_active [EQ_TAPS];
  logic signed [15:0] taps_staged [EQ_TAPS];
  logic signed [15:0] delay_line  [EQ_TAPS];
  logic               commit_pending;
  logic               accept;
  logic               swap;

  logic [LATENCY:1]   stage_valid;
  logic [LATENCY:1]   stage_keep;
  logic [LATENCY:1]   stage_first;

  logic signed [EQ_MULTS-1:0][15:0] operand_tap;
  logic signed [EQ_MULTS-1:0][15:0] operand_sample;
  logic signed [EQ_MULTS-1:0][31:0] product;
  logic                             mult_enable;
  logic signed [GROUP_WIDTH-1:0]    tree_sum;
  logic signed [GROUP_WIDTH-1:0]    group_sum;
  logic signed [SUM_WIDTH-1:0]      accumulator;
  logic signed [SUM_WIDTH-1:0]      rounded_sum;
  logic signed [15:0]               saturated;

  assign accept = in_valid && !clear;
  assign swap   = accept && in_first && (commit_pending || tap_commit);

  // ---------------------------------------------------------------------------
  // Staged and active taps
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < EQ_TAPS; i++) begin : g_staged
    logic staged_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (tap_wr_en && 32'(tap_wr_index) == i),
      .test_enable (scan_en),
      .gclk        (staged_clk)
    );

    always_ff @(posedge staged_clk or negedge rst_n) begin
      if (!rst_n) begin
        taps_staged[i] <= (i == 0) ? 16'sh4000 : 16'sh0000;
      end else begin
        taps_staged[i] <= tap_wr_data;
      end
    end
  end

  // A commit waits for the next symbol start to avoid filtering one symbol
  // body with a mix of old and new taps.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else if (swap) begin
      commit_pending <= 1'b0;
    end else if (tap_commit) begin
      commit_pending <= 1'b1;
    end
  end

  logic active_clk;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (swap),
    .test_enable (scan_en),
    .gclk        (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < EQ_TAPS; i++) begin
        taps_active[i] <= (i == 0) ? 16'sh4000 : 16'sh0000;
      end
    end else begin
      taps_active <= taps_staged;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample delay line
  // ---------------------------------------------------------------------------
  logic delay_clk;

  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (clear || accept),
    .test_enable (scan_en),
    .gclk        (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < EQ_TAPS; i++) begin
        delay_line[i] <= '0;
      end
    end else if (clear) begin
      for (int i = 0; i < EQ_TAPS; i++) begin
        delay_line[i] <= '0;
      end
    end else begin
      delay_line[0] <= in_data;
      for (int i = 1; i < EQ_TAPS; i++) begin
        delay_line[i] <= delay_line[i-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage tracking and tags
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_keep  <= '0;
      stage_first <= '0;
    end else if (clear) begin
      stage_valid <= '0;
      stage_keep  <= '0;
      stage_first <= '0;
    end else begin
      stage_valid <= {stage_valid[LATENCY-1:1], accept};
      stage_keep  <= {stage_keep[LATENCY-1:1], accept && in_keep};
      stage_first <= {stage_first[LATENCY-1:1], accept && in_first};
    end
  end

  // ---------------------------------------------------------------------------
  // Multiplier operands in three groups
  // ---------------------------------------------------------------------------
  // Multiplier j serves taps 3j, 3j+1 and 3j+2 in the three cycles after a
  // sample is accepted. Slots past the last tap multiply zero.
  always_comb begin
    for (int j = 0; j < EQ_MULTS; j++) begin
      operand_tap[j]    = '0;
      operand_sample[j] = '0;
      for (int group = 0; group < 3; group++) begin
        if (stage_valid[group+1] && 3 * j + group < EQ_TAPS) begin
          operand_tap[j]    = taps_active[3*j+group];
          operand_sample[j] = delay_line[3*j+group];
        end
      end
    end
  end

  assign mult_enable = |stage_valid[4:1];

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
    .enable      (|stage_valid[5:3]),
    .test_enable (scan_en),
    .gclk        (group_clk)
  );

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (stage_valid[4] || stage_valid[5] || stage_valid[6]),
    .test_enable (scan_en),
    .gclk        (accumulate_clk)
  );

  always_ff @(posedge group_clk) begin
    group_sum <= tree_sum;
  end

  always_ff @(posedge accumulate_clk) begin
    if (stage_valid[4]) begin
      accumulator <= SUM_WIDTH'(group_sum);
    end else begin
      accumulator <= accumulator + SUM_WIDTH'(group_sum);
    end
  end

  // ---------------------------------------------------------------------------
  // Rounding, saturation and output
  // ---------------------------------------------------------------------------
  assign rounded_sum = (accumulator + SUM_WIDTH'(1 << 13)) >>> 14;

  always_comb begin
    if (rounded_sum[ROUND_MSB:15] != {(ROUND_MSB - 14){rounded_sum[15]}}) begin
      saturated = rounded_sum[ROUND_MSB] ? 16'sh8000 : 16'sh7FFF;
    end else begin
      saturated = rounded_sum[15:0];
    end
  end

  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (stage_valid[7]),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= saturated;
  end

  assign out_valid = stage_valid[LATENCY] && !clear;
  assign out_keep  = stage_keep[LATENCY];
  assign out_first = stage_first[LATENCY];

  // ---------------------------------------------------------------------------
  // Input checks
  // ---------------------------------------------------------------------------
  // Each multiplier serves three taps, and samples must be at least three
  // cycles apart.
  always_ff @(posedge clk) begin
    if (accept) begin
      assert (!stage_valid[1] && !stage_valid[2]);
      assert (!in_first || (in_keep && in_index == 12'd0));
    end
  end

endmodule
