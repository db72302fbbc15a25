// ============================================================================
// async_fifo.sv  Dual-clock FIFO with Gray-coded pointers
// ============================================================================

module async_fifo #(
  parameter int WIDTH      = 28,
  parameter int ADDR_WIDTH = 4
) (
  input  logic             test_enable,

  // Write side
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_clear,
  input  logic             write_en,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  // Read side
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_clear,
  input  logic             read_en,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic [WIDTH-1:0]    entry [DEPTH];
  logic                write_go;
  logic [ADDR_WIDTH:0] write_bin_reg;
  logic [ADDR_WIDTH:0] write_gray_reg;
  logic [ADDR_WIDTH:0] write_bin_next;
  logic [ADDR_WIDTH:0] read_gray_sync;
  logic                read_go;
  logic [ADDR_WIDTH:0] read_bin_reg;
  logic [ADDR_WIDTH:0] read_gray_reg;
  logic [ADDR_WIDTH:0] read_bin_next;
  logic [ADDR_WIDTH:0] write_gray_sync;

  // ---------------------------------------------------------------------------
  // Write pointer
  // ---------------------------------------------------------------------------
  assign write_full     = (write_gray_reg == {~read_gray_sync[ADDR_WIDTH:ADDR_WIDTH-1], read_gray_sync[ADDR_WIDTH-2:0]});
  assign write_go       = write_en && !write_full && !write_clear;
  assign write_bin_next = write_bin_reg + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin_reg  <= '0;
      write_gray_reg <= '0;
    end else if (write_clear) begin
      write_bin_reg  <= '0;
      write_gray_reg <= '0;
    end else if (write_go) begin
      write_bin_reg  <= write_bin_next;
      write_gray_reg <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  // One clock gate per entry replaces the hold multiplexers. Entries carry no
  // reset because an entry is never read before it is written.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value_reg;

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_go && (write_bin_reg[ADDR_WIDTH-1:0] == ADDR_WIDTH'(i))),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_reg <= write_data;
    end

    assign entry[i] = value_reg;
  end

  // ---------------------------------------------------------------------------
  // Read pointer
  // ---------------------------------------------------------------------------
  assign read_empty    = (read_gray_reg == write_gray_sync);
  assign read_go       = read_en && !read_empty && !read_clear;
  assign read_bin_next = read_bin_reg + 1'b1;
  assign read_data     = entry[read_bin_reg[ADDR_WIDTH-1:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin_reg  <= '0;
      read_gray_reg <= '0;
    end else if (read_clear) begin
      read_bin_reg  <= '0;
      read_gray_reg <= '0;
    end else if (read_go) begin
      read_bin_reg  <= read_bin_next;
      read_gray_reg <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Pointer synchronizers
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i <= ADDR_WIDTH; i++) begin : g_sync
    sync_2ff u_sync_read_gray (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray_reg[i]),
      .q     (read_gray_sync[i])
    );

    sync_2ff u_sync_write_gray (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray_reg[i]),
      .q     (write_gray_sync[i])
    );
  end

endmodule
