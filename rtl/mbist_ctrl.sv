// ============================================================================
// mbist_ctrl.sv  March C- sequencer for the memory collars
// ============================================================================

module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,

  // Shared collar bus
  output logic        bist_hold,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic        bist_wdata,
  output logic        bist_cmp,
  output logic        bist_expect,
  output logic        bist_clear,
  input  logic [10:0] bist_fail,

  // Status
  output logic        busy,
  output logic        done,
  output logic [10:0] fail,
  output logic [15:0] diag
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD_IN,
    ENABLE_IN,
    RUN,
    ENABLE_OUT,
    HOLD_OUT
  } state_t;

  state_t      state_reg;
  logic [1:0]  wait_reg;
  logic [2:0]  element_reg;
  logic [8:0]  addr_reg;
  logic        second_reg;

  logic        two_ops;
  logic        op_read;
  logic        op_value;
  logic        down;
  logic        next_down;
  logic        addr_last;
  logic        wait_done;

  logic        hold_reg;
  logic        en_reg;
  logic        men_reg;
  logic        wen_reg;
  logic        ren_reg;
  logic [8:0]  bus_addr_reg;
  logic        value_reg;
  logic        clear_reg;
  logic        cmp_d1;
  logic        expect_d1;
  logic        done_reg;

  logic [2:0]  bus_element_reg;
  logic [8:0]  read_addr_d2;
  logic [8:0]  read_addr_d3;
  logic [8:0]  read_addr_d4;
  logic [2:0]  read_element_d2;
  logic [2:0]  read_element_d3;
  logic [2:0]  read_element_d4;
  logic        any_fail;
  logic [3:0]  first_memory;
  logic        diag_valid_reg;
  logic [3:0]  diag_memory_reg;
  logic [2:0]  diag_element_reg;
  logic [8:0]  diag_addr_reg;

  // ---------------------------------------------------------------------------
  // March C- element decode
  // ---------------------------------------------------------------------------
  // Element order: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign two_ops   = (element_reg != 3'd0) && (element_reg != 3'd5);
  assign op_read   = (element_reg == 3'd5) || (two_ops && !second_reg);
  assign op_value  = op_read ? ((element_reg == 3'd2) || (element_reg == 3'd4))
                             : ((element_reg == 3'd1) || (element_reg == 3'd3));
  assign down      = (element_reg == 3'd3) || (element_reg == 3'd4);
  assign next_down = (element_reg == 3'd2) || (element_reg == 3'd3);
  assign addr_last = down ? (addr_reg == 9'd0) : (addr_reg == 9'd511);
  assign wait_done = (wait_reg == 2'd0);

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  // The macros forbid any access in the cycle before and after A_BIST_EN
  // changes, so two idle cycles are kept around both of its edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_reg   <= IDLE;
      wait_reg    <= 2'd0;
      element_reg <= 3'd0;
      addr_reg    <= 9'd0;
      second_reg  <= 1'b0;
      hold_reg    <= 1'b0;
      en_reg      <= 1'b0;
      clear_reg   <= 1'b0;
      done_reg    <= 1'b0;
    end else begin
      clear_reg <= 1'b0;
      done_reg  <= 1'b0;
      if (!wait_done) begin
        wait_reg <= wait_reg - 2'd1;
      end
      case (state_reg)
        IDLE: begin
          if (start) begin
            state_reg <= HOLD_IN;
            wait_reg  <= 2'd1;
            hold_reg  <= 1'b1;
            clear_reg <= 1'b1;
          end
        end
        HOLD_IN: begin
          if (wait_done) begin
            state_reg <= ENABLE_IN;
            wait_reg  <= 2'd1;
            en_reg    <= 1'b1;
          end
        end
        ENABLE_IN: begin
          if (wait_done) begin
            state_reg   <= RUN;
            element_reg <= 3'd0;
            addr_reg    <= 9'd0;
            second_reg  <= 1'b0;
          end
        end
        RUN: begin
          if (two_ops && !second_reg) begin
            second_reg <= 1'b1;
          end else begin
            second_reg <= 1'b0;
            if (!addr_last) begin
              addr_reg <= down ? addr_reg - 9'd1 : addr_reg + 9'd1;
            end else if (element_reg != 3'd5) begin
              element_reg <= element_reg + 3'd1;
              addr_reg    <= next_down ? 9'd511 : 9'd0;
            end else begin
              state_reg <= ENABLE_OUT;
              wait_reg  <= 2'd2;
            end
          end
        end
        ENABLE_OUT: begin
          if (wait_done) begin
            state_reg <= HOLD_OUT;
            wait_reg  <= 2'd1;
            en_reg    <= 1'b0;
          end
        end
        HOLD_OUT: begin
          if (wait_done) begin
            state_reg <= IDLE;
            hold_reg  <= 1'b0;
            done_reg  <= 1'b1;
          end
        end
        default: begin
          state_reg <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Collar bus registers
  // ---------------------------------------------------------------------------
  // Read data reaches the collar capture registers two cycles after the read
  // is on the bus, so the compare strobe and expected value trail by two. The
  // second stage sits in each collar, beside its memory, because the bus
  // spans the die.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_reg      <= 1'b0;
      wen_reg      <= 1'b0;
      ren_reg      <= 1'b0;
      bus_addr_reg <= 9'd0;
      value_reg    <= 1'b0;
      cmp_d1       <= 1'b0;
      expect_d1    <= 1'b0;
    end else begin
      men_reg      <= (state_reg == RUN);
      wen_reg      <= (state_reg == RUN) && !op_read;
      ren_reg      <= (state_reg == RUN) && op_read;
      bus_addr_reg <= addr_reg;
      value_reg    <= op_value;
      cmp_d1       <= men_reg && ren_reg;
      expect_d1    <= value_reg;
    end
  end

  // ---------------------------------------------------------------------------
  // First failure capture
  // ---------------------------------------------------------------------------
  // A sticky flag rises four cycles after the address counter issued the
  // failing read (bus register, macro read, read-data and compare registers,
  // flag), so the element and address follow the bus through that many stages.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_element_reg <= 3'd0;
      read_addr_d2    <= 9'd0;
      read_addr_d3    <= 9'd0;
      read_addr_d4    <= 9'd0;
      read_element_d2 <= 3'd0;
      read_element_d3 <= 3'd0;
      read_element_d4 <= 3'd0;
    end else begin
      bus_element_reg <= element_reg;
      read_addr_d2    <= bus_addr_reg;
      read_addr_d3    <= read_addr_d2;
      read_addr_d4    <= read_addr_d3;
      read_element_d2 <= bus_element_reg;
      read_element_d3 <= read_element_d2;
      read_element_d4 <= read_element_d3;
    end
  end

  // Lowest memory number wins when several flags rise in one cycle
  assign any_fail = |bist_fail;

  always_comb begin
    first_memory = 4'd0;
    for (int m = 10; m >= 0; m--) begin
      if (bist_fail[m]) begin
        first_memory = 4'(m);
      end
    end
  end

  logic diag_clk;

  clock_gate u_diag_gate (
    .clk         (clk),
    .enable      (clear_reg || (any_fail && !diag_valid_reg)),
    .test_enable (scan_en),
    .gclk        (diag_clk)
  );

  always_ff @(posedge diag_clk or negedge rst_n) begin
    if (!rst_n) begin
      diag_valid_reg   <= 1'b0;
      diag_memory_reg  <= 4'd0;
      diag_element_reg <= 3'd0;
      diag_addr_reg    <= 9'd0;
    end else if (clear_reg) begin
      diag_valid_reg   <= 1'b0;
      diag_memory_reg  <= 4'd0;
      diag_element_reg <= 3'd0;
      diag_addr_reg    <= 9'd0;
    end else begin
      diag_valid_reg   <= 1'b1;
      diag_memory_reg  <= first_memory;
      diag_element_reg <= read_element_d4;
      diag_addr_reg    <= read_addr_d4;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign bist_hold   = hold_reg;
  assign bist_en     = en_reg;
  assign bist_men    = men_reg;
  assign bist_wen    = wen_reg;
  assign bist_ren    = ren_reg;
  assign bist_addr   = bus_addr_reg;
  assign bist_wdata  = value_reg;
  assign bist_cmp    = cmp_d1;
  assign bist_expect = expect_d1;
  assign bist_clear  = clear_reg;
  assign busy        = hold_reg;
  assign done        = done_reg;
  assign fail        = bist_fail;
  assign diag        = {diag_memory_reg, diag_element_reg, diag_addr_reg};

endmodule
