// ============================================================================
// spi_slave.sv  SPI mode 0 slave and core-domain handshake
// ============================================================================

module spi_slave (
  // SPI side
  input  logic        spi_clk,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // Core side
  input  logic        clk,
  input  logic        rst_core_n,
  output logic        reg_wr_en,
  output logic        reg_rd_en,
  output logic [6:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata
);

  logic        frame_clear_n;
  logic        frame_clear_raw_n;
  logic [5:0]  bit_count_reg;
  logic [14:0] shift_reg;
  logic [15:0] read_shift_reg;
  logic [7:0]  header_reg;
  logic [15:0] wdata_reg;
  logic        req_toggle_reg;
  logic        ack_spi;
  logic        header_bit;
  logic        read_bit;
  logic        last_bit;

  logic        req_core;
  logic        req_seen_reg;
  logic        access_reg;
  logic        write_reg;
  logic [6:0]  addr_reg;
  logic [15:0] core_wdata_reg;
  logic        ack_toggle_reg;

  // ---------------------------------------------------------------------------
  // Frame logic (SPI clock)
  // ---------------------------------------------------------------------------
  // The bit counter and shift registers are cleared asynchronously between
  // frames. An sck-clocked reset synchronizer would lose the first frame after
  // reset, because sck only runs inside a frame.
  assign frame_clear_raw_n = rst_n & ~spi_csn;

  reset_mux u_frame_clear_mux (
    .functional_n (frame_clear_raw_n),
    .test_n       (rst_n),
    .test_mode    (test_mode),
    .reset_n      (frame_clear_n)
  );

  assign header_bit = (bit_count_reg == 6'd7);
  assign read_bit   = (bit_count_reg == 6'd15);
  assign last_bit   = (bit_count_reg == 6'd31);

  always_ff @(posedge spi_clk or negedge frame_clear_n) begin
    if (!frame_clear_n) begin
      bit_count_reg <= 6'd0;
      shift_reg     <= 15'd0;
    end else if (bit_count_reg != 6'd32) begin
      bit_count_reg <= bit_count_reg + 6'd1;
      shift_reg     <= {shift_reg[13:0], spi_mosi};
    end
  end

  // MISO is the top bit of its own shift register, so every bit leaves on a
  // rising edge and the master samples it one full period later.
  always_ff @(posedge spi_clk or negedge frame_clear_n) begin
    if (!frame_clear_n) begin
      read_shift_reg <= 16'd0;
    end else if (read_bit && !header_reg[7]) begin
      read_shift_reg <= (ack_spi == req_toggle_reg) ? reg_rdata : 16'd0;
    end else begin
      read_shift_reg <= {read_shift_reg[14:0], 1'b0};
    end
  end

  assign spi_miso = read_shift_reg[15];

  // Header, write data and request toggle are kept through the frame clear,
  // because the core takes them over after spi_csn has risen.
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_reg     <= 8'd0;
      wdata_reg      <= 16'd0;
      req_toggle_reg <= 1'b0;
    end else if (header_bit) begin
      header_reg     <= {shift_reg[6:0], spi_mosi};
      req_toggle_reg <= req_toggle_reg ^ ~shift_reg[6];
    end else if (last_bit && header_reg[7]) begin
      wdata_reg      <= {shift_reg[14:0], spi_mosi};
      req_toggle_reg <= ~req_toggle_reg;
    end
  end

  sync_2ff u_ack_sync (
    .clk   (spi_clk),
    .rst_n (rst_n),
    .d     (ack_toggle_reg),
    .q     (ack_spi)
  );

  // ---------------------------------------------------------------------------
  // Request handling (core clock)
  // ---------------------------------------------------------------------------
  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (req_toggle_reg),
    .q     (req_core)
  );

  // Header and write data are stable while the request toggle is new, so
  // they are taken over here without synchronizers.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      req_seen_reg   <= 1'b0;
      access_reg     <= 1'b0;
      ack_toggle_reg <= 1'b0;
    end else begin
      req_seen_reg   <= req_core;
      access_reg     <= req_core ^ req_seen_reg;
      ack_toggle_reg <= ack_toggle_reg ^ access_reg;
    end
  end

  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (req_core ^ req_seen_reg),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_reg      <= 1'b0;
      addr_reg       <= 7'd0;
      core_wdata_reg <= 16'd0;
    end else begin
      write_reg      <= header_reg[7];
      addr_reg       <= header_reg[6:0];
      core_wdata_reg <= wdata_reg;
    end
  end

  assign reg_wr_en = access_reg & write_reg;
  assign reg_rd_en = access_reg & ~write_reg;
  assign reg_addr  = addr_reg;
  assign reg_wdata = core_wdata_reg;

endmodule
