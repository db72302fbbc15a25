// ============================================================================
// store_port.sv  Request and capture registers of a two-bank store
// ============================================================================

module store_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,

  input  logic        req_en,
  input  logic        req_we,
  input  logic [9:0]  req_word,
  input  logic [63:0] req_wdata,
  input  logic [3:0]  req_wmask,

  output logic [63:0] rd_data,

  output logic [1:0]  mem_en,
  output logic        mem_we,
  output logic [8:0]  mem_addr,
  output logic [63:0] mem_wdata,
  output logic [63:0] mem_wmask,
  input  logic [63:0] mem_rdata0,
  input  logic [63:0] mem_rdata1
);

  logic [2:1] read_stage;
  logic [2:1] bank_stage;

  // ---------------------------------------------------------------------------
  // Request registers
  // ---------------------------------------------------------------------------
  logic request_clk;
  logic wdata_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (req_en),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (req_en && req_we),
    .test_enable (scan_en),
    .gclk        (wdata_clk)
  );

  // The request registers have no asynchronous clear, so that rst_n cannot
  // change a memory input inside its hold window after a clock edge. Under
  // rst_n the requests fall and mem_en clears at the next edge.
  always_ff @(posedge clk) begin
    mem_en[0] <= req_en && !clear && !req_word[9];
    mem_en[1] <= req_en && !clear && req_word[9];
  end

  always_ff @(posedge request_clk) begin
    mem_we   <= req_we;
    mem_addr <= req_word[8:0];
  end

  logic [3:0] lane_mask;

  always_ff @(posedge wdata_clk) begin
    mem_wdata <= req_wdata;
    lane_mask <= req_wmask;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_mask
    assign mem_wmask[16*lane +: 16] = {16{lane_mask[lane]}};
  end

  // ---------------------------------------------------------------------------
  // Read capture
  // ---------------------------------------------------------------------------
  // Read data appears two cycles after the request registers and is taken
  // into rd_data with only the bank select in front, four cycles after
  // req_en.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
      bank_stage <= '0;
    end else begin
      read_stage <= {read_stage[1], |mem_en && !mem_we};
      bank_stage <= {bank_stage[1], mem_en[1]};
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_stage[2]),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= bank_stage[2] ? mem_rdata1 : mem_rdata0;
  end

endmodule
