// ============================================================================
// rx_align.sv  Receive symbol body window and sample index
// ============================================================================

module rx_align
  import tdfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [15:0] in_data,

  input  logic [12:0] rx_start,

  output logic        out_valid,
  output logic [15:0] out_data,
  output logic        out_keep,
  output logic [11:0] out_index,
  output logic        out_first
);

  localparam logic [12:0] LAST_POSITION = 13'(PERIOD_LEN - 1);
  localparam logic [13:0] PERIOD        = 14'(PERIOD_LEN);
  localparam logic [13:0] BODY          = 14'(SYM_LEN);

  logic [12:0] position;
  logic [13:0] offset_raw;
  logic [13:0] offset;
  logic        in_body;

  // ---------------------------------------------------------------------------
  // Position in the symbol period
  // ---------------------------------------------------------------------------
  logic position_clk;

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (clear || in_valid),
    .test_enable (scan_en),
    .gclk        (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (clear || position == LAST_POSITION) begin
      position <= '0;
    end else begin
      position <= position + 13'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Offset from the window start
  // ---------------------------------------------------------------------------
  // A start value above 4415 never equals the position and keeps no sample.
  assign offset_raw = {1'b0, position} - {1'b0, rx_start};
  assign offset     = offset_raw[13] ? offset_raw + PERIOD : offset_raw;
  assign in_body    = offset < BODY && rx_start <= LAST_POSITION;

  // ---------------------------------------------------------------------------
  // Tagged output
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid && !clear;
    end
  end

  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_keep  <= 1'b0;
      out_first <= 1'b0;
      out_index <= '0;
    end else begin
      out_keep  <= in_body;
      out_first <= in_body && offset[11:0] == 12'd0;
      out_index <= offset[11:0];
    end
  end

  always_ff @(posedge output_clk) begin
    out_data <= in_data;
  end

endmodule
