// ============================================================================
// sample_fetch.sv  Cyclic sample prefetch from a packed store
// ============================================================================

module sample_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        restart,
  input  logic [11:0] start_index,

  output logic        rd_req,
  output logic [9:0]  rd_word,
  input  logic [63:0] rd_data,

  output logic        sample_valid,
  output logic [15:0] sample,
  input  logic        take
);

  // Cycles from rd_req to rd_data
  localparam int READ_LATENCY = 4;

  logic [1:0]            lane;
  logic                  word_valid;
  logic [READ_LATENCY:1] in_flight;
  logic                  pop;

  assign pop = take && lane == 2'd3;

  // ---------------------------------------------------------------------------
  // Word requests
  // ---------------------------------------------------------------------------
  // The port's read capture register holds the current word, so the next word
  // is requested only when the last sample of the current one is taken. At one
  // sample per LMS step the word arrives in time and nothing stalls.
  assign rd_req = !restart && in_flight == '0 && (!word_valid || pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (restart) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[READ_LATENCY-1:1], rd_req};
    end
  end

  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (restart || rd_req),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_word <= '0;
    end else if (restart) begin
      rd_word <= start_index[11:2];
    end else begin
      rd_word <= rd_word + 10'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample lane
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      lane       <= '0;
    end else if (restart) begin
      word_valid <= 1'b0;
      lane       <= start_index[1:0];
    end else begin
      if (in_flight[READ_LATENCY]) begin
        word_valid <= 1'b1;
      end else if (pop) begin
        word_valid <= 1'b0;
      end
      if (take) begin
        lane <= lane + 2'd1;
      end
    end
  end

  assign sample_valid = word_valid;
  assign sample       = rd_data[16*lane +: 16];

endmodule
