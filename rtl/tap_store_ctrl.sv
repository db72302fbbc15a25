// ============================================================================
// tap_store_ctrl.sv  Tap set save, load and equalizer apply
// ============================================================================

module tap_store_ctrl
  import tdfe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear,
  input  logic                     scan_en,

  input  logic                     cmd_save,
  input  logic                     cmd_load,
  input  logic                     cmd_apply0,
  input  logic                     cmd_apply1,
  input  logic [3:0]               cmd_set,

  output logic                     hold_req,
  input  logic                     held,
  input  logic [EQ_TAPS-1:0][15:0] taps,
  output logic                     load_en,
  output logic [1:0]               load_word,
  output logic [63:0]              load_data,

  output logic [1:0]               eq_tap_wr_en,
  output logic [3:0]               eq_tap_wr_index,
  output logic [15:0]              eq_tap_wr_data,
  output logic [1:0]               eq_tap_commit,

  output logic                     mem_en,
  output logic                     mem_we,
  output logic [5:0]               mem_addr,
  output logic [63:0]              mem_wdata,
  input  logic [63:0]              mem_rdata
);

  localparam int         WORDS     = (EQ_TAPS + 3) / 4;
  localparam logic [1:0] LAST_WORD = 2'(WORDS - 1);
  localparam logic [3:0] LAST_TAP  = 4'(EQ_TAPS - 1);

  typedef enum logic [2:0] {
    S_IDLE,
    S_WAIT_HELD,
    S_SAVE,
    S_LOAD,
    S_LOAD_DRAIN,
    S_APPLY,
    S_COMMIT
  } state_t;

  state_t state;

  logic              save_pending;
  logic              load_pending;
  logic [1:0]        apply_pending;
  logic [3:0]        set;
  logic [3:0]        count;
  logic [3:0]        read_stage;
  logic [1:0]        word_stage [3];
  logic [63:0]       save_word;
  logic [15:0]       apply_tap;

  // ---------------------------------------------------------------------------
  // Pending commands
  // ---------------------------------------------------------------------------
  // A single TAP_CMD write may ask for several actions. They run in the order
  // save, load, apply, and a load followed by an apply sends the loaded set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      save_pending  <= 1'b0;
      load_pending  <= 1'b0;
      apply_pending <= '0;
      set           <= '0;
    end else if (clear) begin
      save_pending  <= 1'b0;
      load_pending  <= 1'b0;
      apply_pending <= '0;
    end else begin
      if (cmd_save || cmd_load || cmd_apply0 || cmd_apply1) begin
        set <= cmd_set;
      end

      if (cmd_save) begin
        save_pending <= 1'b1;
      end else if (state == S_SAVE && count[1:0] == LAST_WORD) begin
        save_pending <= 1'b0;
      end

      if (cmd_load) begin
        load_pending <= 1'b1;
      end else if (state == S_LOAD_DRAIN && read_stage == '0) begin
        load_pending <= 1'b0;
      end

      if (cmd_apply0 || cmd_apply1) begin
        apply_pending <= apply_pending | {cmd_apply1, cmd_apply0};
      end else if (state == S_COMMIT) begin
        apply_pending <= '0;
      end
    end
  end

  assign hold_req = state != S_IDLE || save_pending || load_pending || apply_pending != '0;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      count <= '0;
    end else if (clear) begin
      state <= S_IDLE;
      count <= '0;
    end else begin
      case (state)
        S_IDLE: begin
          if (hold_req) begin
            state <= S_WAIT_HELD;
          end
        end

        S_WAIT_HELD: begin
          count <= '0;
          if (held) begin
            if (save_pending) begin
              state <= S_SAVE;
            end else if (load_pending) begin
              state <= S_LOAD;
            end else begin
              state <= S_APPLY;
            end
          end
        end

        S_SAVE: begin
          count <= count + 4'd1;
          if (count[1:0] == LAST_WORD) begin
            count <= '0;
            if (load_pending) begin
              state <= S_LOAD;
            end else if (apply_pending != '0) begin
              state <= S_APPLY;
            end else begin
              state <= S_IDLE;
            end
          end
        end

        S_LOAD: begin
          count <= count + 4'd1;
          if (count[1:0] == LAST_WORD) begin
            count <= '0;
            state <= S_LOAD_DRAIN;
          end
        end

        S_LOAD_DRAIN: begin
          if (read_stage == '0) begin
            state <= (apply_pending != '0) ? S_APPLY : S_IDLE;
          end
        end

        S_APPLY: begin
          count <= count + 4'd1;
          if (count == LAST_TAP) begin
            count <= '0;
            state <= S_COMMIT;
          end
        end

        S_COMMIT: begin
          state <= S_IDLE;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Tap store port
  // ---------------------------------------------------------------------------
  always_comb begin
    save_word = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int word = 0; word < WORDS; word++) begin
        if (32'(count[1:0]) == word && 4 * word + lane < EQ_TAPS) begin
          save_word[16*lane +: 16] = taps[4*word+lane];
        end
      end
    end
  end

  // No asynchronous clear on the request registers, so that rst_n cannot
  // change a memory input inside its hold window and damage another set.
  always_ff @(posedge clk) begin
    mem_en <= (state == S_SAVE || state == S_LOAD) && !clear;
    mem_we <= state == S_SAVE;
    if (state == S_SAVE || state == S_LOAD) begin
      mem_addr <= {set, count[1:0]};
    end
  end

  logic save_clk;

  clock_gate u_save_gate (
    .clk         (clk),
    .enable      (state == S_SAVE),
    .test_enable (scan_en),
    .gclk        (save_clk)
  );

  always_ff @(posedge save_clk) begin
    mem_wdata <= save_word;
  end

  // ---------------------------------------------------------------------------
  // Load capture
  // ---------------------------------------------------------------------------
  // Read data is valid two cycles after the request registers and goes
  // straight into load_data, which writes the working taps one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
      load_en    <= 1'b0;
    end else begin
      read_stage <= {read_stage[2:0], state == S_LOAD && !clear};
      load_en    <= read_stage[2] && !clear;
    end
  end

  always_ff @(posedge clk) begin
    word_stage[0] <= count[1:0];
    for (int stage = 1; stage < 3; stage++) begin
      word_stage[stage] <= word_stage[stage-1];
    end
  end

  logic load_clk;

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (read_stage[2]),
    .test_enable (scan_en),
    .gclk        (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_data <= mem_rdata;
    load_word <= word_stage[2];
  end

  // ---------------------------------------------------------------------------
  // Equalizer tap writes
  // ---------------------------------------------------------------------------
  always_comb begin
    apply_tap = '0;
    for (int i = 0; i < EQ_TAPS; i++) begin
      if (32'(count) == i) begin
        apply_tap = taps[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_tap_wr_en  <= '0;
      eq_tap_commit <= '0;
    end else begin
      eq_tap_wr_en  <= (state == S_APPLY) ? apply_pending : 2'b00;
      eq_tap_commit <= (state == S_COMMIT) ? apply_pending : 2'b00;
    end
  end

  logic apply_clk;

  clock_gate u_apply_gate (
    .clk         (clk),
    .enable      (state == S_APPLY),
    .test_enable (scan_en),
    .gclk        (apply_clk)
  );

  always_ff @(posedge apply_clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_tap_wr_index <= '0;
    end else begin
      eq_tap_wr_index <= count;
    end
  end

  always_ff @(posedge apply_clk) begin
    eq_tap_wr_data <= apply_tap;
  end

endmodule
