// ============================================================================
// dsp_if.sv  DSP bus registers, tag decode and receive merge
// ============================================================================

module dsp_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dsp_clk,
  input  logic        rst_dsp_n,
  input  logic        strobe,

  // DSP pins
  input  logic [15:0] dsp_tx_data,
  input  logic        dsp_tx_valid,
  input  logic [1:0]  dsp_tx_tag,
  output logic [1:0]  dsp_tx_ready,
  output logic [15:0] dsp_rx_data,
  output logic        dsp_rx_valid,
  output logic        dsp_rx_port,

  // Port state
  input  logic [1:0]  port_clear,
  input  logic        train_port,
  input  logic        line_ready,

  // Transmit streams
  output logic [1:0]  tx_valid,
  output logic [15:0] tx_data,
  input  logic [1:0]  tx_ready,
  output logic        ref_valid,
  output logic [15:0] ref_data,
  input  logic        ref_ready,

  // Receive streams
  input  logic        rx0_valid,
  input  logic [15:0] rx0_data,
  input  logic        rx0_keep,
  input  logic        rx1_valid,
  input  logic [15:0] rx1_data,
  input  logic        rx1_keep,
  output logic [1:0]  rx_overflow
);

  localparam int HOLD_CYCLES = 8;

  logic [15:0] in_data_reg;
  logic        in_valid_reg;
  logic [1:0]  in_tag_reg;
  logic [15:0] out_data_reg;
  logic        out_valid_reg;
  logic        out_port_reg;
  logic [1:0]  out_ready_reg;

  logic [3:0]  port_hold_reg [2];
  logic [3:0]  line_hold_reg;
  logic [1:0]  accept;
  logic [1:0]  ready_now;
  logic [1:0]  ready_stage_reg;
  logic [1:0]  tx_valid_reg;
  logic        ref_valid_reg;
  logic [15:0] tx_data_reg;

  logic [1:0]  push;
  logic [15:0] push_data [2];
  logic [1:0][3:0][15:0] fifo_mem;
  logic [2:0]  wr_ptr_reg [2];
  logic [2:0]  rd_ptr_reg [2];
  logic [1:0]  fifo_empty;
  logic [1:0]  fifo_full;
  logic [1:0]  pop;
  logic        pick_port;
  logic        last_port_reg;
  logic        stage_valid_reg;
  logic        stage_port_reg;
  logic [15:0] stage_data_reg;
  logic [1:0]  overflow_reg;

  // ---------------------------------------------------------------------------
  // DSP clock registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge dsp_clk or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      in_data_reg   <= 16'd0;
      in_valid_reg  <= 1'b0;
      in_tag_reg    <= 2'd0;
      out_data_reg  <= 16'd0;
      out_valid_reg <= 1'b0;
      out_port_reg  <= 1'b0;
      out_ready_reg <= 2'd0;
    end else begin
      in_data_reg   <= dsp_tx_data;
      in_valid_reg  <= dsp_tx_valid;
      in_tag_reg    <= dsp_tx_tag;
      out_data_reg  <= stage_data_reg;
      out_valid_reg <= stage_valid_reg;
      out_port_reg  <= stage_port_reg;
      out_ready_reg <= ready_stage_reg;
    end
  end

  assign dsp_tx_ready = out_ready_reg;
  assign dsp_rx_data  = out_data_reg;
  assign dsp_rx_valid = out_valid_reg;
  assign dsp_rx_port  = out_port_reg;

  // ---------------------------------------------------------------------------
  // Ready hold-off
  // ---------------------------------------------------------------------------
  // After a port reset the port refuses samples for 8 DSP cycles, so samples
  // still in flight from before the reset never start the new symbol. After
  // a line reset only ready is held, and late samples are still taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_hold_reg[0] <= 4'(HOLD_CYCLES);
      port_hold_reg[1] <= 4'(HOLD_CYCLES);
      line_hold_reg    <= 4'(HOLD_CYCLES);
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (port_clear[p]) begin
          port_hold_reg[p] <= 4'(HOLD_CYCLES);
        end else if (strobe && (port_hold_reg[p] != 4'd0)) begin
          port_hold_reg[p] <= port_hold_reg[p] - 4'd1;
        end
      end
      if (!line_ready) begin
        line_hold_reg <= 4'(HOLD_CYCLES);
      end else if (strobe && (line_hold_reg != 4'd0)) begin
        line_hold_reg <= line_hold_reg - 4'd1;
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_ready
    assign accept[p]    = !port_clear[p] && (port_hold_reg[p] == 4'd0);
    assign ready_now[p] = accept[p] && tx_ready[p] && line_ready && (line_hold_reg == 4'd0)
                          && ((train_port != 1'(p)) || ref_ready);
  end

  // ---------------------------------------------------------------------------
  // Transmit tag decode
  // ---------------------------------------------------------------------------
  // The DSP registers launched on the last dsp_clk edge are sampled in the
  // strobe cycle, one core cycle after that edge, without synchronizers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid_reg    <= 2'd0;
      ref_valid_reg   <= 1'b0;
      ready_stage_reg <= 2'd0;
    end else begin
      tx_valid_reg[0] <= strobe && in_valid_reg && (in_tag_reg == 2'b00) && accept[0];
      tx_valid_reg[1] <= strobe && in_valid_reg && (in_tag_reg == 2'b01) && accept[1];
      ref_valid_reg   <= strobe && in_valid_reg && (in_tag_reg == 2'b10) && accept[train_port];
      if (strobe) begin
        ready_stage_reg <= ready_now;
      end
    end
  end

  logic tx_data_clk;

  clock_gate u_tx_data_gate (
    .clk         (clk),
    .enable      (strobe),
    .test_enable (scan_en),
    .gclk        (tx_data_clk)
  );

  always_ff @(posedge tx_data_clk) begin
    tx_data_reg <= in_data_reg;
  end

  assign tx_valid  = tx_valid_reg;
  assign tx_data   = tx_data_reg;
  assign ref_valid = ref_valid_reg;
  assign ref_data  = tx_data_reg;

  // ---------------------------------------------------------------------------
  // Receive FIFOs
  // ---------------------------------------------------------------------------
  assign push[0]      = rx0_valid && rx0_keep && !port_clear[0];
  assign push[1]      = rx1_valid && rx1_keep && !port_clear[1];
  assign push_data[0] = rx0_data;
  assign push_data[1] = rx1_data;

  for (genvar p = 0; p < 2; p++) begin : g_fifo
    assign fifo_empty[p] = (wr_ptr_reg[p] == rd_ptr_reg[p]) || port_clear[p];
    assign fifo_full[p]  = (wr_ptr_reg[p] == {~rd_ptr_reg[p][2], rd_ptr_reg[p][1:0]});

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wr_ptr_reg[p]   <= 3'd0;
        rd_ptr_reg[p]   <= 3'd0;
        overflow_reg[p] <= 1'b0;
      end else if (port_clear[p]) begin
        wr_ptr_reg[p]   <= 3'd0;
        rd_ptr_reg[p]   <= 3'd0;
        overflow_reg[p] <= 1'b0;
      end else begin
        overflow_reg[p] <= push[p] && fifo_full[p];
        if (push[p] && !fifo_full[p]) begin
          wr_ptr_reg[p] <= wr_ptr_reg[p] + 3'd1;
        end
        if (pop[p]) begin
          rd_ptr_reg[p] <= rd_ptr_reg[p] + 3'd1;
        end
      end
    end

    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      logic entry_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (push[p] && !fifo_full[p] && wr_ptr_reg[p][1:0] == 2'(entry)),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        fifo_mem[p][entry] <= push_data[p];
      end
    end
  end

  assign rx_overflow = overflow_reg;

  // ---------------------------------------------------------------------------
  // Receive merge
  // ---------------------------------------------------------------------------
  // One sample leaves per DSP cycle, and the ports alternate when both wait.
  assign pick_port = fifo_empty[0] || (!fifo_empty[1] && !last_port_reg);
  assign pop[0]    = strobe && !fifo_empty[0] && !pick_port;
  assign pop[1]    = strobe && !fifo_empty[1] && pick_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_reg <= 1'b0;
    end else if (strobe) begin
      stage_valid_reg <= pop[0] || pop[1];
    end
  end

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (strobe && (pop[0] || pop[1])),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_port_reg  <= 1'b0;
      stage_port_reg <= 1'b0;
      stage_data_reg <= 16'd0;
    end else begin
      last_port_reg  <= pick_port;
      stage_port_reg <= pick_port;
      stage_data_reg <= fifo_mem[pick_port][rd_ptr_reg[pick_port][1:0]];
    end
  end

endmodule
