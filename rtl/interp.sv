// ============================================================================
// interp.sv  Polyphase 4:5 interpolator
// ============================================================================

module interp
  import tdfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,

  // Input stream
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        in_ready,

  // Output stream
  output logic        out_valid,
  output logic [15:0] out_data,
  input  logic        out_ready,

  // Coefficient port
  output logic [4:0]  coef_addr,
  input  logic [31:0] coef_data
);

  localparam int                 PAIRS       = RESAMP_TAPS / 2;
  localparam int                 QUEUE_DEPTH = 2;
  localparam logic signed [34:0] ROUND       = 35'sd16384;

  logic               start;
  logic               shift_in;
  logic               pop;
  logic               busy_reg;
  logic [1:0]         pair_reg;
  logic [2:0]         phase_reg;
  logic [1:0]         used_reg;
  logic signed [15:0] history_reg [RESAMP_TAPS];

  logic               op_valid_reg;
  logic               op_first_reg;
  logic               op_last_reg;
  logic [1:0]         op_pair_reg;
  logic               mult_valid_reg;
  logic               mult_first_reg;
  logic               mult_last_reg;
  logic               product_valid_reg;
  logic               product_first_reg;
  logic               product_last_reg;
  logic signed [31:0] product_even;
  logic signed [31:0] product_odd;
  logic signed [34:0] acc_reg;
  logic               result_valid_reg;
  logic signed [19:0] scaled;
  logic [15:0]        result;

  logic               head_valid_reg;
  logic [15:0]        head_data_reg;
  logic               spare_valid_reg;
  logic [15:0]        spare_data_reg;

  // ---------------------------------------------------------------------------
  // Output scheduling
  // ---------------------------------------------------------------------------
  // Phase 4 reuses the base of the phase 0 output before it, so it takes no
  // input. A job starts only if the queue has room for its result, counting
  // the jobs still in the multiplier pipeline (used_reg).
  assign shift_in  = (phase_reg != 3'd4);
  assign start     = !clear && !busy_reg && (used_reg != 2'(QUEUE_DEPTH)) && (!shift_in || in_valid);
  assign in_ready  = !clear && !busy_reg && (used_reg != 2'(QUEUE_DEPTH)) && shift_in;
  assign pop       = out_valid && out_ready;
  assign coef_addr = {phase_reg, pair_reg};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_reg  <= 1'b0;
      pair_reg  <= 2'd0;
      phase_reg <= 3'd0;
    end else if (clear) begin
      busy_reg  <= 1'b0;
      pair_reg  <= 2'd0;
      phase_reg <= 3'd0;
    end else if (start) begin
      busy_reg  <= 1'b1;
      pair_reg  <= 2'd1;
    end else if (busy_reg) begin
      pair_reg  <= pair_reg + 2'd1;
      if (pair_reg == 2'(PAIRS - 1)) begin
        busy_reg  <= 1'b0;
        phase_reg <= (phase_reg == 3'd0) ? 3'd4 : phase_reg - 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_reg <= 2'd0;
    end else if (clear) begin
      used_reg <= 2'd0;
    end else begin
      used_reg <= used_reg + 2'(start) - 2'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Input history
  // ---------------------------------------------------------------------------
  // The shift lands on the same edge that captures the last operand pair of
  // the previous job, so a new job may start right after its last operand pair.
  logic history_clk;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (clear || (start && shift_in)),
    .test_enable (scan_en),
    .gclk        (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < RESAMP_TAPS; i++) begin
        history_reg[i] <= 16'sd0;
      end
    end else if (clear) begin
      for (int i = 0; i < RESAMP_TAPS; i++) begin
        history_reg[i] <= 16'sd0;
      end
    end else begin
      history_reg[0] <= in_data;
      for (int i = 1; i < RESAMP_TAPS; i++) begin
        history_reg[i] <= history_reg[i - 1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Multiply and accumulate
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid_reg <= 1'b0;
      op_first_reg <= 1'b0;
      op_last_reg  <= 1'b0;
      op_pair_reg  <= 2'd0;
    end else begin
      op_valid_reg <= !clear && (start || busy_reg);
      op_first_reg <= start;
      op_last_reg  <= busy_reg && (pair_reg == 2'(PAIRS - 1));
      op_pair_reg  <= pair_reg;
    end
  end

  mult_reg #(
    .A_WIDTH (16),
    .B_WIDTH (16)
  ) u_mult_even (
    .clk     (clk),
    .enable  (1'b1),
    .a       (coef_data[15:0]),
    .b       (history_reg[{op_pair_reg, 1'b0}]),
    .product (product_even)
  );

  mult_reg #(
    .A_WIDTH (16),
    .B_WIDTH (16)
  ) u_mult_odd (
    .clk     (clk),
    .enable  (1'b1),
    .a       (coef_data[31:16]),
    .b       (history_reg[{op_pair_reg, 1'b1}]),
    .product (product_odd)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mult_valid_reg    <= 1'b0;
      mult_first_reg    <= 1'b0;
      mult_last_reg     <= 1'b0;
      product_valid_reg <= 1'b0;
      product_first_reg <= 1'b0;
      product_last_reg  <= 1'b0;
      result_valid_reg  <= 1'b0;
    end else begin
      mult_valid_reg    <= !clear && op_valid_reg;
      mult_first_reg    <= op_first_reg;
      mult_last_reg     <= op_last_reg;
      product_valid_reg <= !clear && mult_valid_reg;
      product_first_reg <= mult_first_reg;
      product_last_reg  <= mult_last_reg;
      result_valid_reg  <= !clear && product_valid_reg && product_last_reg;
    end
  end

  logic acc_clk;

  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (product_valid_reg),
    .test_enable (scan_en),
    .gclk        (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_reg <= 35'sd0;
    end else begin
      acc_reg <= (product_first_reg ? ROUND : acc_reg) + 35'(product_even) + 35'(product_odd);
    end
  end

  // Scale and saturate
  assign scaled = acc_reg[34:15];
  assign result = (scaled[19:15] == {5{scaled[15]}}) ? scaled[15:0] : {scaled[19], {15{!scaled[19]}}};

  // ---------------------------------------------------------------------------
  // Output queue
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_reg  <= 1'b0;
      spare_valid_reg <= 1'b0;
    end else if (clear) begin
      head_valid_reg  <= 1'b0;
      spare_valid_reg <= 1'b0;
    end else if (pop && spare_valid_reg) begin
      spare_valid_reg <= result_valid_reg;
    end else if (pop || !head_valid_reg) begin
      head_valid_reg  <= result_valid_reg;
    end else if (result_valid_reg) begin
      spare_valid_reg <= 1'b1;
    end
  end

  logic head_clk;
  logic spare_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (!clear && (pop || !head_valid_reg)),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (!clear && ((pop && spare_valid_reg) || (!pop && head_valid_reg && result_valid_reg))),
    .test_enable (scan_en),
    .gclk        (spare_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data_reg <= 16'h0;
    end else if (pop && spare_valid_reg) begin
      head_data_reg <= spare_data_reg;
    end else begin
      head_data_reg <= result;
    end
  end

  always_ff @(posedge spare_clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_data_reg <= 16'h0;
    end else begin
      spare_data_reg <= result;
    end
  end

  assign out_valid = head_valid_reg && !clear;
  assign out_data  = head_data_reg;

endmodule
