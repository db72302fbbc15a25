// ============================================================================
// tx_ext.sv  Transmit cyclic extension and window
// ============================================================================

module tx_ext (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,

  input  logic [8:0]  lcp,
  input  logic [8:0]  lcs,
  input  logic [6:0]  beta,

  input  logic        wr_valid,
  input  logic [15:0] wr_data,
  output logic        wr_ready,

  output logic        out_valid,
  output logic [15:0] out_data,
  input  logic        out_ready,

  output logic        underrun,

  output logic [2:0]  mem_en,
  output logic        mem_we,
  output logic [8:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata0,
  input  logic [63:0] mem_rdata1,
  input  logic [63:0] mem_rdata2
);

  localparam int          FIFO_DEPTH   = 4;
  localparam logic [16:0] UNITY_WEIGHT = 17'd32768;
  localparam logic [1:0]  WEIGHT_TABLE = 2'd0;
  localparam logic [1:0]  WEIGHT_ONE   = 2'd1;

  // ==========================================================================
  // Writer and reader
  // ==========================================================================

  logic        release_word;
  logic        release_slot;
  logic        symbol_written;
  logic        write_request;
  logic        write_urgent;
  logic [10:0] write_address;
  logic [63:0] write_data;
  logic        write_grant;

  logic        job_space;
  logic        read_request;
  logic [10:0] read_address;
  logic        read_grant;
  logic        job_launch;
  logic        load_a;
  logic        load_b;
  logic [1:0]  a_lane;
  logic [1:0]  b_lane;
  logic        a_zero;
  logic        b_zero;
  logic [1:0]  weight_select;
  logic [5:0]  window_index;

  tx_ring_writer u_writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (clear),
    .lcs            (lcs),
    .wr_valid       (wr_valid),
    .wr_data        (wr_data),
    .wr_ready       (wr_ready),
    .release_word   (release_word),
    .release_slot   (release_slot),
    .write_request  (write_request),
    .write_urgent   (write_urgent),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_grant    (write_grant),
    .symbol_written (symbol_written)
  );

  tx_ring_reader u_reader (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (clear),
    .lcp            (lcp),
    .lcs            (lcs),
    .beta           (beta),
    .symbol_written (symbol_written),
    .job_space      (job_space),
    .read_request   (read_request),
    .read_address   (read_address),
    .read_grant     (read_grant),
    .job_launch     (job_launch),
    .load_a         (load_a),
    .load_b         (load_b),
    .a_lane         (a_lane),
    .b_lane         (b_lane),
    .a_zero         (a_zero),
    .b_zero         (b_zero),
    .weight_select  (weight_select),
    .window_index   (window_index),
    .release_word   (release_word),
    .release_slot   (release_slot),
    .underrun       (underrun)
  );

  // ==========================================================================
  // Memory port arbitration
  // ==========================================================================

  // The reader goes first because the line pulls on a deadline. A writer whose
  // buffer is about to fill takes the port instead; the reader then has four
  // samples of slack in the output buffer.
  assign read_grant  = read_request && !write_urgent;
  assign write_grant = write_request && !read_grant;

  logic [10:0] access_address;

  assign access_address = read_grant ? read_address : write_address;

  // No asynchronous clear on the request registers, so that rst_n cannot
  // change a memory input inside its hold window after a clock edge.
  always_ff @(posedge clk) begin
    if (clear) begin
      mem_en <= 3'b000;
      mem_we <= 1'b0;
    end else begin
      mem_en[0] <= (read_grant || write_grant) && (access_address[10:9] == 2'd0);
      mem_en[1] <= (read_grant || write_grant) && (access_address[10:9] == 2'd1);
      mem_en[2] <= (read_grant || write_grant) && (access_address[10:9] == 2'd2);
      mem_we    <= write_grant;
    end
  end

  logic address_clk;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (read_grant || write_grant),
    .test_enable (scan_en),
    .gclk        (address_clk)
  );

  always_ff @(posedge address_clk) begin
    mem_addr <= access_address[8:0];
  end

  // The writer holds its pending word until after the request cycle, so
  // the write data needs no register of its own.
  assign mem_wdata = write_data;

  // ==========================================================================
  // Read return pipeline
  // ==========================================================================

  // Stages 1 and 2 cover the memory latency, stage 3 sees the read data and
  // stage 4 selects the samples.
  typedef struct packed {
    logic       load_a;
    logic       load_b;
    logic [1:0] bank;
  } access_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] a_lane;
    logic [1:0] b_lane;
    logic       a_zero;
    logic       b_zero;
    logic [1:0] weight_select;
    logic [5:0] window_index;
  } job_t;

  access_t launch_access;
  access_t access_1;
  access_t access_2;
  access_t access_3;
  job_t    launch_job;
  job_t    job_1;
  job_t    job_2;
  job_t    job_3;
  job_t    job_4;

  assign launch_access.load_a     = load_a;
  assign launch_access.load_b     = load_b;
  assign launch_access.bank       = read_address[10:9];
  assign launch_job.valid         = job_launch;
  assign launch_job.a_lane        = a_lane;
  assign launch_job.b_lane        = b_lane;
  assign launch_job.a_zero        = a_zero;
  assign launch_job.b_zero        = b_zero;
  assign launch_job.weight_select = weight_select;
  assign launch_job.window_index  = window_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_1 <= '0;
      access_2 <= '0;
      access_3 <= '0;
      job_1    <= '0;
      job_2    <= '0;
      job_3    <= '0;
      job_4    <= '0;
    end else if (clear) begin
      access_1 <= '0;
      access_2 <= '0;
      access_3 <= '0;
      job_1    <= '0;
      job_2    <= '0;
      job_3    <= '0;
      job_4    <= '0;
    end else begin
      access_1 <= launch_access;
      access_2 <= access_1;
      access_3 <= access_2;
      job_1    <= launch_job;
      job_2    <= job_1;
      job_3    <= job_2;
      job_4    <= job_3;
    end
  end

  // Word registers
  logic [63:0] read_word;
  logic [63:0] word_a;
  logic [63:0] word_b;

  always_comb begin
    case (access_3.bank)
      2'd1    : read_word = mem_rdata1;
      2'd2    : read_word = mem_rdata2;
      default : read_word = mem_rdata0;
    endcase
  end

  logic word_a_clk;
  logic word_b_clk;

  clock_gate u_word_a_gate (
    .clk         (clk),
    .enable      (access_3.load_a),
    .test_enable (scan_en),
    .gclk        (word_a_clk)
  );

  clock_gate u_word_b_gate (
    .clk         (clk),
    .enable      (access_3.load_b),
    .test_enable (scan_en),
    .gclk        (word_b_clk)
  );

  always_ff @(posedge word_a_clk) begin
    word_a <= read_word;
  end

  always_ff @(posedge word_b_clk) begin
    word_b <= read_word;
  end

  // ==========================================================================
  // Window multiply
  // ==========================================================================

  logic signed [15:0] sample_a;
  logic signed [15:0] sample_b;
  logic signed [16:0] difference;
  logic        [16:0] rom_weight;
  logic        [16:0] weight;
  logic signed [33:0] product;
  logic               multiply_enable;

  always_comb begin
    case (job_4.a_lane)
      2'd1    : sample_a = word_a[31:16];
      2'd2    : sample_a = word_a[47:32];
      2'd3    : sample_a = word_a[63:48];
      default : sample_a = word_a[15:0];
    endcase
    if (job_4.a_zero) begin
      sample_a = 16'sd0;
    end
  end

  always_comb begin
    case (job_4.b_lane)
      2'd1    : sample_b = word_b[31:16];
      2'd2    : sample_b = word_b[47:32];
      2'd3    : sample_b = word_b[63:48];
      default : sample_b = word_b[15:0];
    endcase
    if (job_4.b_zero) begin
      sample_b = 16'sd0;
    end
  end

  tx_window_rom u_window_rom (
    .index  (job_4.window_index),
    .weight (rom_weight)
  );

  always_comb begin
    case (job_4.weight_select)
      WEIGHT_TABLE : weight = rom_weight;
      WEIGHT_ONE   : weight = UNITY_WEIGHT;
      default      : weight = 17'd0;
    endcase
  end

  assign difference = {sample_a[15], sample_a} - {sample_b[15], sample_b};

  logic               valid_5;
  logic               valid_6;
  logic signed [15:0] base_5;
  logic signed [15:0] base_6;

  assign multiply_enable = job_4.valid || valid_5;

  logic multiply_clk;

  clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (multiply_enable),
    .test_enable (scan_en),
    .gclk        (multiply_clk)
  );

  mult_reg #(
    .A_WIDTH (17),
    .B_WIDTH (17)
  ) u_window_mult (
    .clk     (multiply_clk),
    .enable  (1'b1),
    .a       (difference),
    .b       (weight),
    .product (product)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
    end else if (clear) begin
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
    end else begin
      valid_5 <= job_4.valid;
      valid_6 <= valid_5;
    end
  end

  logic base_5_clk;
  logic base_6_clk;

  clock_gate u_base_5_gate (
    .clk         (clk),
    .enable      (job_4.valid),
    .test_enable (scan_en),
    .gclk        (base_5_clk)
  );

  clock_gate u_base_6_gate (
    .clk         (clk),
    .enable      (valid_5),
    .test_enable (scan_en),
    .gclk        (base_6_clk)
  );

  always_ff @(posedge base_5_clk) begin
    base_5 <= sample_b;
  end

  always_ff @(posedge base_6_clk) begin
    base_6 <= base_5;
  end

  // ==========================================================================
  // Round, add and saturate
  // ==========================================================================

  logic signed [19:0] sum;
  logic signed [15:0] result;

  assign sum = {{4{base_6[15]}}, base_6} + {product[33], product[33:15]} + {19'd0, product[14]};

  always_comb begin
    if (sum > 20'sd32767) begin
      result = 16'sd32767;
    end else if (sum < -20'sd32768) begin
      result = -16'sd32768;
    end else begin
      result = sum[15:0];
    end
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  logic [FIFO_DEPTH-1:0][15:0] fifo_data;
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [2:0]  fifo_count;
  logic [2:0]  jobs;
  logic        pop;

  assign pop       = out_valid && out_ready && !clear;
  assign job_space = (jobs != FIFO_DEPTH[2:0]);
  assign out_valid = clear || (fifo_count != 3'd0);
  assign out_data  = clear ? 16'd0 : fifo_data[fifo_read];

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_6 && fifo_write == 2'(entry)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fifo_data[entry] <= result;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 2'd0;
      fifo_read  <= 2'd0;
      fifo_count <= 3'd0;
      jobs       <= 3'd0;
    end else if (clear) begin
      fifo_write <= 2'd0;
      fifo_read  <= 2'd0;
      fifo_count <= 3'd0;
      jobs       <= 3'd0;
    end else begin
      if (valid_6) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, valid_6} - {2'd0, pop};
      jobs       <= jobs + {2'd0, job_launch} - {2'd0, pop};
    end
  end

endmodule
