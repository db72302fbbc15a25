// ============================================================================
// sram_model_compare_tb.sv  Kit and bench SRAM models side by side
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// One macro size
// ============================================================================
// Both models take the same pins, with one clock net on A_CLK and A_BIST_CLK
// as in the collars. A stimulus line is applied at a falling edge, and
// A_DOUT is compared at the next falling edge.
module sram_compare_lane #(
  parameter int    ADDR_WIDTH = 9,
  parameter string SIZE       = "512x64"
) (
  input  logic clk,
  output logic done
);

  localparam int REPORT_LIMIT = 8;
  localparam int FIELDS       = 13;

  logic                  A_MEN;
  logic                  A_WEN;
  logic                  A_REN;
  logic [ADDR_WIDTH-1:0] A_ADDR;
  logic [63:0]           A_DIN;
  logic [63:0]           A_BM;
  logic                  A_BIST_EN;
  logic                  A_BIST_MEN;
  logic                  A_BIST_WEN;
  logic                  A_BIST_REN;
  logic [ADDR_WIDTH-1:0] A_BIST_ADDR;
  logic [63:0]           A_BIST_DIN;
  logic [63:0]           A_BIST_BM;
  wire                   A_CLK      = clk;
  wire                   A_BIST_CLK = clk;
  wire                   A_DLY      = 1'b1;
  wire  [63:0]           kit_dout;
  wire  [63:0]           bench_dout;

  int     file;
  int     cycle;
  int     known_bits;
  int     unknown_bits;
  int     differing_bits;
  int     differing_cycles;
  longint known_cycles;

  // Macros
  if (ADDR_WIDTH == 9) begin : g_512x64
    kit_RM_IHPSG13_1P_512x64_c2_bm_bist u_kit   (.*, .A_DOUT(kit_dout));
    RM_IHPSG13_1P_512x64_c2_bm_bist     u_bench (.*, .A_DOUT(bench_dout));
  end else begin : g_64x64
    kit_RM_IHPSG13_1P_64x64_c2_bm_bist  u_kit   (.*, .A_DOUT(kit_dout));
    RM_IHPSG13_1P_64x64_c2_bm_bist      u_bench (.*, .A_DOUT(bench_dout));
  end

  // Bit compare
  // A bit where the kit's model holds X must be X in the bench's model too,
  // because a known value there would hide a read of an unwritten word.
  task automatic compare();
    int differing = 0;
    int known     = 0;
    for (int i = 0; i < 64; i++) begin
      if (kit_dout[i] !== bench_dout[i]) differing++;
      if (kit_dout[i] === 1'b0 || kit_dout[i] === 1'b1) known++;
    end
    known_bits     += known;
    unknown_bits   += 64 - known;
    differing_bits += differing;
    if (known > 0) known_cycles++;
    if (differing > 0) begin
      if (differing_cycles < REPORT_LIMIT)
        $display("mismatch %s cycle %0d kit %h bench %h", SIZE, cycle, kit_dout, bench_dout);
      differing_cycles++;
    end
  endtask

  // Stimulus and compare
  initial begin
    done             = 1'b0;
    cycle            = 0;
    known_bits       = 0;
    unknown_bits     = 0;
    differing_bits   = 0;
    differing_cycles = 0;
    known_cycles     = 0;
    {A_BIST_EN, A_MEN, A_WEN, A_REN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN} = '0;
    {A_ADDR, A_DIN, A_BM, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM} = '0;

    file = $fopen({"stimulus_", SIZE, ".txt"}, "r");
    if (file == 0) $fatal(1, "stimulus for %s cannot be opened", SIZE);

    @(negedge clk);
    while ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                   A_BIST_EN, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM,
                   A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM) == FIELDS) begin
      @(negedge clk);
      compare();
      cycle++;
    end
    if (!$feof(file)) $fatal(1, "stimulus for %s unparsed after line %0d", SIZE, cycle);
    $fclose(file);

    $display("summary %s cycles=%0d known_cycles=%0d known_bits=%0d unknown_bits=%0d differing_cycles=%0d differing_bits=%0d",
             SIZE, cycle, known_cycles, known_bits, unknown_bits, differing_cycles, differing_bits);
    done = 1'b1;
  end

endmodule

// ============================================================================
// Top
// ============================================================================
module sram_model_compare_tb;

  logic clk = 1'b0;
  logic done_512x64;
  logic done_64x64;

  always #5 clk = ~clk;

  sram_compare_lane #(.ADDR_WIDTH(9), .SIZE("512x64")) u_lane_512x64 (.clk(clk), .done(done_512x64));
  sram_compare_lane #(.ADDR_WIDTH(6), .SIZE("64x64"))  u_lane_64x64  (.clk(clk), .done(done_64x64));

  initial begin
    wait (done_512x64 === 1'b1 && done_64x64 === 1'b1);
    $display("sram_model_compare done");
    $finish;
  end

endmodule
