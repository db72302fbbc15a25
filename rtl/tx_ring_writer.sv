// ============================================================================
// tx_ring_writer.sv  Symbol ring writer with head-slot copies
// ============================================================================

module tx_ring_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic [8:0]  lcs,

  input  logic        wr_valid,
  input  logic [15:0] wr_data,
  output logic        wr_ready,

  input  logic        release_word,
  input  logic        release_slot,

  output logic        write_request,
  output logic        write_urgent,
  output logic [10:0] write_address,
  output logic [63:0] write_data,
  input  logic        write_grant,
  output logic        symbol_written
);

  // ==========================================================================
  // Ring geometry
  // ==========================================================================

  localparam logic [10:0] RING_WORDS  = 11'd1248;
  localparam logic [10:0] SLOT_WORDS  = 11'd96;
  localparam logic [11:0] SYMBOL_LAST = 12'd4095;
  localparam logic [11:0] SLOT_LIMIT  = 12'd4080;

  typedef enum logic [1:0] {
    PENDING_IDLE,
    PENDING_BODY,
    PENDING_HEAD
  } pending_t;

  logic [11:0] sample_index;
  logic [1:0]  slot;
  logic [10:0] ring_word;
  logic [10:0] free_words;
  logic [1:0]  slots_used;
  logic [1:0]  pack_count;
  logic [47:0] pack_data;

  pending_t    pending_stage;
  logic [63:0] pending_data;
  logic [10:0] pending_ring_word;
  logic [10:0] pending_head_word;
  logic        pending_head_needed;
  logic        pending_last;

  // ==========================================================================
  // Accept and claim
  // ==========================================================================

  logic        has_space;
  logic        has_room;
  logic        accept;
  logic        claim;
  logic        head_needed;
  logic [10:0] slot_base;
  logic [10:0] head_word;

  // Samples are pushed, and the sender may still send up to 15 after
  // wr_ready falls, so a sample is taken whenever one more fits. The ready
  // register lags clear by one cycle, so clear masks it.
  assign wr_ready = has_space && !clear;
  assign accept   = wr_valid && has_room && !clear;
  assign claim    = accept && (pack_count == 2'd3);

  assign head_needed = ({sample_index[11:2], 2'b00} < {3'b000, lcs});

  always_comb begin
    case (slot)
      2'd1    : slot_base = RING_WORDS + SLOT_WORDS;
      2'd2    : slot_base = RING_WORDS + SLOT_WORDS + SLOT_WORDS;
      default : slot_base = RING_WORDS;
    endcase
  end

  assign head_word = slot_base + {4'b0000, sample_index[8:2]};

  // ==========================================================================
  // Sample packing
  // ==========================================================================

  logic index_clk;

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (clear || accept),
    .test_enable (scan_en),
    .gclk        (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_count   <= 2'd0;
      sample_index <= 12'd0;
    end else if (clear) begin
      pack_count   <= 2'd0;
      sample_index <= 12'd0;
    end else begin
      pack_count   <= pack_count + 2'd1;
      sample_index <= sample_index + 12'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else if (clear) begin
      slot <= 2'd0;
    end else if (accept && sample_index == SYMBOL_LAST) begin
      slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
    end
  end

  logic [2:0] lane_load;

  assign lane_load[0] = accept && pack_count == 2'd0;
  assign lane_load[1] = accept && pack_count == 2'd1;
  assign lane_load[2] = accept && pack_count != 2'd0 && pack_count != 2'd1;

  for (genvar lane = 0; lane < 3; lane++) begin : g_pack
    logic lane_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_load[lane]),
      .test_enable (scan_en),
      .gclk        (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      pack_data[16*lane +: 16] <= wr_data;
    end
  end

  // ==========================================================================
  // Pending word
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_stage <= PENDING_IDLE;
    end else if (clear) begin
      pending_stage <= PENDING_IDLE;
    end else if (claim) begin
      pending_stage <= PENDING_BODY;
    end else if (write_grant) begin
      if ((pending_stage == PENDING_BODY) && pending_head_needed) begin
        pending_stage <= PENDING_HEAD;
      end else begin
        pending_stage <= PENDING_IDLE;
      end
    end
  end

  logic claim_clk;

  clock_gate u_claim_gate (
    .clk         (clk),
    .enable      (claim),
    .test_enable (scan_en),
    .gclk        (claim_clk)
  );

  always_ff @(posedge claim_clk) begin
    pending_data        <= {wr_data, pack_data};
    pending_ring_word   <= ring_word;
    pending_head_word   <= head_word;
    pending_head_needed <= head_needed;
    pending_last        <= (sample_index == SYMBOL_LAST);
  end

  assign write_request = (pending_stage != PENDING_IDLE);
  assign write_address = (pending_stage == PENDING_HEAD) ? pending_head_word : pending_ring_word;
  assign write_data    = pending_data;

  // The pending word also drives the memory data pins in the cycle after its
  // last grant, so it must be idle before the next claim. Taking the port
  // ahead of the reader from the first packed sample on gives the two grants
  // in time even at one sample a cycle.
  assign write_urgent = write_request && (pack_count != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_written <= 1'b0;
    end else begin
      symbol_written <= !clear && write_grant && (pending_stage == PENDING_BODY) && pending_last;
    end
  end

  // ==========================================================================
  // Ring and slot accounting
  // ==========================================================================

  logic [10:0] free_words_next;
  logic [1:0]  slots_used_next;
  logic [1:0]  pack_count_next;
  logic [11:0] sample_index_next;
  logic [12:0] free_samples_next;
  logic        ring_space;
  logic        ring_room;
  logic        slot_space;
  logic        slot_room;

  assign free_words_next   = free_words - {10'd0, claim} + {10'd0, release_word};
  assign slots_used_next   = slots_used + {1'b0, accept && (sample_index == 12'd0)} - {1'b0, release_slot};
  assign pack_count_next   = accept ? pack_count + 2'd1 : pack_count;
  assign sample_index_next = accept ? sample_index + 12'd1 : sample_index;
  assign free_samples_next = {free_words_next, 2'b00} - {11'd0, pack_count_next};

  assign ring_space = (free_samples_next >= 13'd16);
  assign ring_room  = (free_samples_next != 13'd0);

  // With every head slot taken, only the rest of the current symbol fits.
  assign slot_space = (slots_used_next != 2'd3)
                   || ((sample_index_next != 12'd0) && (sample_index_next <= SLOT_LIMIT));
  assign slot_room  = (slots_used_next != 2'd3) || (sample_index_next != 12'd0);

  logic ring_clk;

  clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (clear || claim),
    .test_enable (scan_en),
    .gclk        (ring_clk)
  );

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_word <= 11'd0;
    end else if (clear) begin
      ring_word <= 11'd0;
    end else begin
      ring_word <= (ring_word == RING_WORDS - 11'd1) ? 11'd0 : ring_word + 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_words <= RING_WORDS;
      slots_used <= 2'd0;
      has_space  <= 1'b0;
      has_room   <= 1'b1;
    end else if (clear) begin
      free_words <= RING_WORDS;
      slots_used <= 2'd0;
      has_space  <= 1'b0;
      has_room   <= 1'b1;
    end else begin
      free_words <= free_words_next;
      slots_used <= slots_used_next;
      has_space  <= ring_space && slot_space;
      has_room   <= ring_room && slot_room;
    end
  end

endmodule
