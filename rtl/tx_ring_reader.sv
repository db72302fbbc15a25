// ============================================================================
// tx_ring_reader.sv  Symbol period sequencer and ring read requests
// ============================================================================

module tx_ring_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic [8:0]  lcp,
  input  logic [8:0]  lcs,
  input  logic [6:0]  beta,

  input  logic        symbol_written,
  input  logic        job_space,

  output logic        read_request,
  output logic [10:0] read_address,
  input  logic        read_grant,

  output logic        job_launch,
  output logic        load_a,
  output logic        load_b,
  output logic [1:0]  a_lane,
  output logic [1:0]  b_lane,
  output logic        a_zero,
  output logic        b_zero,
  output logic [1:0]  weight_select,
  output logic [5:0]  window_index,

  output logic        release_word,
  output logic        release_slot,
  output logic        underrun
);

  // ==========================================================================
  // Ring geometry and weight codes
  // ==========================================================================

  localparam logic [10:0] RING_WORDS   = 11'd1248;
  localparam logic [10:0] SLOT_WORDS   = 11'd96;
  localparam logic [10:0] SYMBOL_WORDS = 11'd1024;
  localparam logic [12:0] SYMBOL_LEN   = 13'(tdfe_pkg::SYM_LEN);

  localparam logic [1:0] WEIGHT_TABLE = 2'd0;
  localparam logic [1:0] WEIGHT_ONE   = 2'd1;
  localparam logic [1:0] WEIGHT_ZERO  = 2'd2;

  typedef enum logic [2:0] {
    BOUNDARY,
    OVERLAP,
    PREFIX,
    BODY,
    SUFFIX
  } segment_t;

  segment_t    segment;
  logic [12:0] remaining;
  logic [11:0] index_a;
  logic [8:0]  index_b;
  logic [5:0]  table_index;
  logic [10:0] base;
  logic [1:0]  current_slot;
  logic [1:0]  previous_slot;
  logic        symbol_period;
  logic        previous_symbol;
  logic        started;
  logic [1:0]  symbols_ready;
  logic [10:0] tag_a;
  logic [10:0] tag_b;
  logic        tag_a_valid;
  logic        tag_b_valid;

  // ==========================================================================
  // Window length
  // ==========================================================================

  // A beta that is not a power of two counts as its highest set bit.
  logic [6:0] overlap_length;
  logic [6:0] window_step;

  always_comb begin
    overlap_length = 7'd0;
    window_step = 7'd0;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      if (beta[bit_index]) begin
        overlap_length = 7'd1 << bit_index;
        window_step = 7'd64 >> bit_index;
      end
    end
  end

  // ==========================================================================
  // Addresses and word tags
  // ==========================================================================

  logic [11:0] ring_sum;
  logic [10:0] ring_word;
  logic [10:0] next_base;
  logic [1:0]  head_slot;
  logic [10:0] slot_base;
  logic [10:0] head_word;
  logic        active;
  logic        need_a;
  logic        need_b;
  logic        miss_a;
  logic        miss_b;

  assign ring_sum  = {1'b0, base} + {2'b00, index_a[11:2]};
  assign ring_word = (ring_sum >= {1'b0, RING_WORDS}) ? ring_sum[10:0] - RING_WORDS : ring_sum[10:0];

  assign next_base = (base >= RING_WORDS - SYMBOL_WORDS) ? base + SYMBOL_WORDS - RING_WORDS : base + SYMBOL_WORDS;

  assign head_slot = (segment == OVERLAP) ? previous_slot : current_slot;

  always_comb begin
    case (head_slot)
      2'd1    : slot_base = RING_WORDS + SLOT_WORDS;
      2'd2    : slot_base = RING_WORDS + SLOT_WORDS + SLOT_WORDS;
      default : slot_base = RING_WORDS;
    endcase
  end

  assign head_word = slot_base + {4'b0000, index_b[8:2]};

  assign active = (segment != BOUNDARY) && (remaining != 13'd0) && job_space;
  assign need_a = symbol_period && ((segment == OVERLAP) || (segment == PREFIX) || (segment == BODY));
  assign need_b = ((segment == OVERLAP) && previous_symbol) || ((segment == SUFFIX) && symbol_period);
  assign miss_a = need_a && !(tag_a_valid && (tag_a == ring_word));
  assign miss_b = need_b && !(tag_b_valid && (tag_b == head_word));

  // ==========================================================================
  // Read requests and job launch
  // ==========================================================================

  // A job that misses both words fetches the head word in a cycle of its own
  // and launches with the ring word in the next.
  assign read_request = active && (miss_a || miss_b);
  assign read_address = miss_b ? head_word : ring_word;
  assign load_b       = active && miss_b && read_grant;
  assign load_a       = active && !miss_b && miss_a && read_grant;
  assign job_launch   = active && !miss_b && (!miss_a || read_grant);

  assign a_lane       = index_a[1:0];
  assign b_lane       = index_b[1:0];
  assign a_zero       = !need_a;
  assign b_zero       = !need_b;
  assign window_index = table_index;

  always_comb begin
    case (segment)
      OVERLAP : weight_select = WEIGHT_TABLE;
      SUFFIX  : weight_select = WEIGHT_ZERO;
      default : weight_select = WEIGHT_ONE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_a_valid <= 1'b0;
      tag_b_valid <= 1'b0;
    end else if (clear || (segment == BOUNDARY)) begin
      tag_a_valid <= 1'b0;
      tag_b_valid <= 1'b0;
    end else begin
      if (load_a) begin
        tag_a_valid <= 1'b1;
      end
      if (load_b) begin
        tag_b_valid <= 1'b1;
      end
    end
  end

  logic tag_a_clk;
  logic tag_b_clk;

  clock_gate u_tag_a_gate (
    .clk         (clk),
    .enable      (load_a),
    .test_enable (scan_en),
    .gclk        (tag_a_clk)
  );

  clock_gate u_tag_b_gate (
    .clk         (clk),
    .enable      (load_b),
    .test_enable (scan_en),
    .gclk        (tag_b_clk)
  );

  always_ff @(posedge tag_a_clk) begin
    tag_a <= ring_word;
  end

  always_ff @(posedge tag_b_clk) begin
    tag_b <= head_word;
  end

  // ==========================================================================
  // Completed symbols
  // ==========================================================================

  logic start_symbol;

  assign start_symbol = (segment == BOUNDARY) && (symbols_ready != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbols_ready <= 2'd0;
    end else if (clear) begin
      symbols_ready <= 2'd0;
    end else begin
      symbols_ready <= symbols_ready + {1'b0, symbol_written} - {1'b0, start_symbol};
    end
  end

  // ==========================================================================
  // Period sequencer
  // ==========================================================================

  // A segment ends one cycle after its last job, when its remaining count is
  // zero, and loads the next length then. An empty segment costs that one
  // cycle and launches nothing.

  logic base_clk;

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (clear || (segment == BOUNDARY && start_symbol && started)),
    .test_enable (scan_en),
    .gclk        (base_clk)
  );

  always_ff @(posedge base_clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= 11'd0;
    end else if (clear) begin
      base <= 11'd0;
    end else begin
      base <= next_base;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment         <= BOUNDARY;
      remaining       <= 13'd0;
      index_a         <= 12'd0;
      index_b         <= 9'd0;
      table_index     <= 6'd0;
      current_slot    <= 2'd0;
      previous_slot   <= 2'd0;
      symbol_period   <= 1'b0;
      previous_symbol <= 1'b0;
      started         <= 1'b0;
      release_word    <= 1'b0;
      release_slot    <= 1'b0;
      underrun        <= 1'b0;
    end else if (clear) begin
      segment         <= BOUNDARY;
      remaining       <= 13'd0;
      index_a         <= 12'd0;
      index_b         <= 9'd0;
      table_index     <= 6'd0;
      current_slot    <= 2'd0;
      previous_slot   <= 2'd0;
      symbol_period   <= 1'b0;
      previous_symbol <= 1'b0;
      started         <= 1'b0;
      release_word    <= 1'b0;
      release_slot    <= 1'b0;
      underrun        <= 1'b0;
    end else begin
      release_word <= job_launch && symbol_period && (segment == BODY) && (index_a[1:0] == 2'b11);
      release_slot <= 1'b0;
      underrun     <= 1'b0;

      if (job_launch) begin
        remaining   <= remaining - 13'd1;
        index_a     <= index_a + 12'd1;
        index_b     <= index_b + 9'd1;
        table_index <= table_index + window_step[5:0];
      end

      case (segment)
        BOUNDARY : begin
          previous_symbol <= symbol_period;
          previous_slot   <= current_slot;
          symbol_period   <= start_symbol;
          underrun        <= !start_symbol && started;
          if (start_symbol) begin
            started <= 1'b1;
            if (started) begin
              current_slot <= (current_slot == 2'd2) ? 2'd0 : current_slot + 2'd1;
            end
          end
          remaining   <= {6'd0, overlap_length};
          index_a     <= 12'd0 - {3'b000, lcp};
          index_b     <= lcs - {2'b00, overlap_length};
          table_index <= window_step[6:1];
          segment     <= OVERLAP;
        end

        OVERLAP : begin
          if (remaining == 13'd0) begin
            release_slot <= previous_symbol;
            remaining    <= {4'd0, lcp - {2'b00, overlap_length}};
            segment      <= PREFIX;
          end
        end

        PREFIX : begin
          if (remaining == 13'd0) begin
            remaining <= SYMBOL_LEN;
            index_a   <= 12'd0;
            segment   <= BODY;
          end
        end

        BODY : begin
          if (remaining == 13'd0) begin
            remaining <= {4'd0, lcs - {2'b00, overlap_length}};
            index_b   <= 9'd0;
            segment   <= SUFFIX;
          end
        end

        default : begin
          if (remaining == 13'd0) begin
            segment <= BOUNDARY;
          end
        end
      endcase
    end
  end

endmodule
