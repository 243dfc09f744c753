// ------------------------------------------------------------------------------
// psa_welford.sv : per-point Welford state update
// ------------------------------------------------------------------------------

module psa_welford #(
  parameter int QUEUE_DEPTH = 2
) (
  input  logic                clk_i,
  input  logic                rst_i,

  input  logic                valid_i,
  input  logic [9:0]          point_i,
  input  logic [11:0]         burst_i,
  input  logic signed [15:0]  amp_dev_i,
  input  logic signed [15:0]  ph_dev_i,
  input  logic [17:0]         recip_i,

  input  logic                read_i,
  input  logic [9:0]          read_point_i,
  output logic                read_valid_o,
  output logic [127:0]        read_data_o,

  output logic                idle_o
);

  localparam int BANKS = 4;
  localparam int STATS = 2;

  // State word: statistic s (0 amplitude, 1 phase) holds its mean in bits
  // 64s+19:64s and its M2 in bits 64s+63:64s+20.
  localparam int MEAN_WIDTH = 20;
  localparam int M2_WIDTH   = 44;
  localparam int STAT_WIDTH = 64;

  // Booth digits of 1/n (18 bits unsigned) and of delta2 (21 bits signed)
  localparam int RECIP_DIGITS  = 10;
  localparam int DELTA2_DIGITS = 11;

  typedef logic signed [MEAN_WIDTH-1:0] mean_t;
  typedef logic        [M2_WIDTH-1:0]   m2_t;

  // Levels of 3:2 full adders that reduce a number of rows to two
  function automatic int tree_levels(input int rows);
    int count;
    int levels;
    count  = rows;
    levels = 0;
    while (count > 2) begin
      count  = 2 * (count / 3) + count % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  // Radix-4 Booth recoding. A digit {hi, mid, lo} is decoded into the
  // controls {negative, double, single}, one stage ahead of its use, and the
  // row is the 21-bit multiplicand times the digit, complemented for a
  // negative digit. The one that completes the negation is added at the
  // digit's weight by the caller.
  function automatic logic [2:0] booth_decode(input logic [2:0] digit);
    logic single;
    logic double;
    single = digit[1] ^ digit[0];
    double = (digit[2] && !digit[1] && !digit[0]) || (!digit[2] && digit[1] && digit[0]);
    return {digit[2], double, single};
  endfunction

  function automatic logic [21:0] booth_row(input logic [20:0] multiplicand, input logic [2:0] control);
    logic [21:0] magnitude;
    magnitude = '0;
    if (control[0]) begin
      magnitude = {multiplicand[20], multiplicand};
    end
    if (control[1]) begin
      magnitude = {multiplicand, 1'b0};
    end
    return magnitude ^ {22{control[2]}};
  endfunction

  // The controls of a digit come in two copies, one for the low half of the
  // row and one for the high half, which halves the fanout of their flops.
  localparam int COPIES = 2;

  function automatic logic [21:0] booth_row_split(input logic [20:0] multiplicand,
                                                  input logic [2:0] low, input logic [2:0] high);
    logic [21:0] low_row;
    logic [21:0] high_row;
    low_row  = booth_row(multiplicand, low);
    high_row = booth_row(multiplicand, high);
    return {high_row[21:11], low_row[10:0]};
  endfunction

  // Sum of 2^(21 + 2k) for k below the row count, negated. Every Booth row
  // carries its sign bit inverted, which adds 2^21 at its own weight, and
  // this constant takes those weights back, so that no row needs sign
  // extension.
  function automatic logic [63:0] booth_sign_fix(input int rows);
    logic [63:0] fix;
    fix = '0;
    for (int k = 0; k < rows; k++) begin
      fix = fix - (64'd1 << (21 + 2 * k));
    end
    return fix;
  endfunction

  // ------------------------------------------------------------------------------
  // Issue register
  // ------------------------------------------------------------------------------

  // A read of the state comes from an update or from the readout port. The
  // readout is taken only in a cycle without an update.
  logic               iss_update_q;
  logic               iss_readout_q;
  logic [9:0]         iss_point_q;
  logic               iss_first_q;
  logic [17:0]        iss_recip_q;
  logic signed [15:0] iss_dev_q [STATS];

  logic               first_burst;

  assign first_burst = burst_i == 12'd1;

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      iss_update_q  <= 1'b0;
      iss_readout_q <= 1'b0;
    end else begin
      iss_update_q  <= valid_i;
      iss_readout_q <= read_i && !valid_i;
    end
  end

  // Burst 1 loads the state, so its 1/n is forced to zero and never reaches
  // the multiplier as an unknown.
  always_ff @(posedge clk_i) begin
    iss_point_q  <= valid_i ? point_i : read_point_i;
    iss_first_q  <= valid_i && first_burst;
    iss_recip_q  <= first_burst ? 18'd0 : recip_i;
    iss_dev_q[0] <= amp_dev_i;
    iss_dev_q[1] <= ph_dev_i;
  end

  // ------------------------------------------------------------------------------
  // W0 to W2: read, bank register, operand select
  // ------------------------------------------------------------------------------

  logic               w0_update_q;
  logic               w0_readout_q;
  logic [9:0]         w0_point_q;
  logic               w0_first_q;
  logic [17:0]        w0_recip_q;
  logic signed [15:0] w0_dev_q [STATS];

  logic               w1_update_q;
  logic               w1_readout_q;
  logic [9:0]         w1_point_q;
  logic               w1_first_q;
  logic [17:0]        w1_recip_q;
  logic signed [15:0] w1_dev_q [STATS];

  logic               w2_update_q;
  logic               w2_readout_q;
  logic [9:0]         w2_point_q;
  logic               w2_first_q;
  logic [17:0]        w2_recip_q;
  logic signed [15:0] w2_dev_q [STATS];

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      w0_update_q  <= 1'b0;
      w0_readout_q <= 1'b0;
      w1_update_q  <= 1'b0;
      w1_readout_q <= 1'b0;
      w2_update_q  <= 1'b0;
      w2_readout_q <= 1'b0;
    end else begin
      w0_update_q  <= iss_update_q;
      w0_readout_q <= iss_readout_q;
      w1_update_q  <= w0_update_q;
      w1_readout_q <= w0_readout_q;
      w2_update_q  <= w1_update_q;
      w2_readout_q <= w1_readout_q;
    end
  end

  always_ff @(posedge clk_i) begin
    w0_point_q <= iss_point_q;
    w0_first_q <= iss_first_q;
    w0_recip_q <= iss_recip_q;
    w0_dev_q   <= iss_dev_q;
    w1_point_q <= w0_point_q;
    w1_first_q <= w0_first_q;
    w1_recip_q <= w0_recip_q;
    w1_dev_q   <= w0_dev_q;
    w2_point_q <= w1_point_q;
    w2_first_q <= w1_first_q;
    w2_recip_q <= w1_recip_q;
    w2_dev_q   <= w1_dev_q;
  end

  // ------------------------------------------------------------------------------
  // Later stages seen by the forwarding logic
  // ------------------------------------------------------------------------------

  // The new word of an update is complete from W9 on. Two updates of one
  // point are at least 8 cycles apart, so an older update of the point in W2
  // can only be in W10, W11 or W12.
  logic         w9_update_q;
  logic [9:0]   w9_point_q;
  logic [127:0] w9_word_q;
  logic         w10_update_q;
  logic [9:0]   w10_point_q;
  logic [127:0] w10_word_q;
  logic         w11_update_q;
  logic [9:0]   w11_point_q;
  logic [127:0] w11_word_q;
  logic         w12_update_q;
  logic [9:0]   w12_point_q;
  logic [127:0] w12_word_q;

  // ------------------------------------------------------------------------------
  // State banks, bank ports and write queues
  // ------------------------------------------------------------------------------

  // Each bank port is driven from its own flip-flops. A read always takes its
  // slot, and the writes of a bank wait in order and drain in the bank's free
  // cycles. The write data register is the head of the queue: while the bank
  // reads, it holds the oldest waiting word (held), since the macro ignores
  // its write data on a read. QUEUE_DEPTH words can wait, the head and
  // QUEUE_DEPTH - 1 queue entries behind it, so QUEUE_DEPTH must be 2 or more.
  localparam int ENTRIES = QUEUE_DEPTH - 1;


  logic         port_ce_q   [BANKS];
  logic         port_we_q   [BANKS];
  logic [7:0]   port_addr_q [BANKS];
  logic [127:0] port_wd_q   [BANKS];
  logic         held_q      [BANKS];
  logic [7:0]   held_addr_q [BANKS];
  logic [127:0] bank_rd     [BANKS];
  logic [127:0] bank_data_q [BANKS];

  logic         queue_valid_q [BANKS][ENTRIES];
  logic [7:0]   queue_addr_q  [BANKS][ENTRIES];
  logic [127:0] queue_word_q  [BANKS][ENTRIES];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic         bank_read;
    logic         bank_write;
    logic         waiting;
    logic         pop;
    logic         enqueue;
    logic         overflow;
    logic [7:0]   oldest_addr;
    logic [127:0] oldest_word;
    logic         w1_here;

    logic         shift_valid [ENTRIES];
    logic         shift_last  [ENTRIES];

    assign bank_read  = (iss_update_q || iss_readout_q) && iss_point_q[1:0] == 2'(b);
    assign bank_write = w12_update_q && w12_point_q[1:0] == 2'(b);

    // Oldest waiting word: the head, else the first queue entry, else the new
    // word from W12
    assign waiting = held_q[b] || queue_valid_q[b][0] || bank_write;
    assign pop     = !held_q[b] && queue_valid_q[b][0];
    assign enqueue = bank_write && (held_q[b] || queue_valid_q[b][0]);

    always_comb begin
      if (held_q[b]) begin
        oldest_addr = held_addr_q[b];
        oldest_word = port_wd_q[b];
      end else if (queue_valid_q[b][0]) begin
        oldest_addr = queue_addr_q[b][0];
        oldest_word = queue_word_q[b][0];
      end else begin
        oldest_addr = w12_point_q[9:2];
        oldest_word = w12_word_q;
      end
    end

    // Queue after the pop, and the first free entry that takes the new word
    always_comb begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (pop) begin
          shift_valid[i] = (i + 1 < ENTRIES) ? queue_valid_q[b][(i+1)%ENTRIES] : 1'b0;
        end else begin
          shift_valid[i] = queue_valid_q[b][i];
        end
        shift_last[i] = !shift_valid[i] && (i == 0 || shift_valid[(i+ENTRIES-1)%ENTRIES]);
      end
    end

    assign overflow = enqueue && shift_valid[ENTRIES-1];

    always_ff @(posedge clk_i) begin
      if (rst_i) begin
        for (int i = 0; i < ENTRIES; i++) queue_valid_q[b][i] <= 1'b0;
      end else begin
        for (int i = 0; i < ENTRIES; i++) queue_valid_q[b][i] <= shift_valid[i] || (enqueue && shift_last[i]);
      end
    end

    always_ff @(posedge clk_i) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (enqueue && shift_last[i]) begin
          queue_addr_q[b][i] <= w12_point_q[9:2];
          queue_word_q[b][i] <= w12_word_q;
        end else if (pop && i + 1 < ENTRIES) begin
          queue_addr_q[b][i] <= queue_addr_q[b][(i+1)%ENTRIES];
          queue_word_q[b][i] <= queue_word_q[b][(i+1)%ENTRIES];
        end
      end
    end

    // The queue depth comes from a sweep of window lengths and gaps, so an
    // overflow means that the schedule broke the plan.
// synthesis translate_off
    // The queue state means nothing before the first reset, whatever start
    // state the simulator gives it, so the check waits for this flag. Its
    // declared start value makes it clear also under a random start.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk_i) begin
      if (rst_i) begin
        reset_seen <= 1'b1;
      end
    end

    always_ff @(posedge clk_i) begin
      if (reset_seen && !rst_i) begin
        assert (!overflow);
      end
    end
// synthesis translate_on

    // Bank port
    always_ff @(posedge clk_i) begin
      if (rst_i) begin
        port_ce_q[b] <= 1'b0;
        port_we_q[b] <= 1'b0;
        held_q[b]    <= 1'b0;
      end else begin
        port_ce_q[b] <= bank_read || waiting;
        port_we_q[b] <= !bank_read && waiting;
        held_q[b]    <= bank_read && waiting;
      end
    end

    always_ff @(posedge clk_i) begin
      if (bank_read) begin
        port_addr_q[b] <= iss_point_q[9:2];
      end else if (waiting) begin
        port_addr_q[b] <= oldest_addr;
      end
    end

    always_ff @(posedge clk_i) begin
      if (!held_q[b] && waiting) begin
        held_addr_q[b] <= oldest_addr;
        port_wd_q[b]   <= oldest_word;
      end
    end

    psa_sram_256x128 u_bank (
      .clk_i  (clk_i),
      .ce_i   (port_ce_q[b]),
      .we_i   (port_we_q[b]),
      .addr_i (port_addr_q[b]),
      .wd_i   (port_wd_q[b]),
      .rd_o   (bank_rd[b])
    );

    // W1: the read data is registered at the bank, merged with every newer
    // word of the point that waits at this bank. The merge takes the port and
    // queue contents of the next cycle, so that W2 finds the bank's newest
    // word in the bank register alone. Sources from oldest to newest: the
    // read data, the write of this cycle, the oldest waiting word, then the
    // queue entries in order.
    localparam int SOURCE_READ  = 0;
    localparam int SOURCE_PORT  = 1;
    localparam int SOURCE_NEW   = 2;
    localparam int SOURCE_QUEUE = 3;
    localparam int SOURCES      = SOURCE_QUEUE + ENTRIES;

    logic [7:0]         w1_addr;
    logic               write_match;
    logic               held_match;
    logic               new_match;
    logic               entry_match [ENTRIES];
    logic [SOURCES-1:0] pick;
    logic [127:0]       merged;

    assign w1_here = (w1_update_q || w1_readout_q) && w1_point_q[1:0] == 2'(b);
    assign w1_addr = w1_point_q[9:2];

    assign write_match = port_ce_q[b] && port_we_q[b] && port_addr_q[b] == w1_addr;
    assign held_match  = held_addr_q[b] == w1_addr;
    assign new_match   = w12_point_q[9:2] == w1_addr;

    always_comb begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_match[i] = queue_valid_q[b][i] && queue_addr_q[b][i] == w1_addr;
      end
    end

    always_comb begin
      pick = '0;
      pick[SOURCE_READ] = 1'b1;

      if (write_match) begin
        pick = '0;
        pick[SOURCE_PORT] = 1'b1;
      end

      if (held_q[b]) begin
        if (held_match) begin
          pick = '0;
          pick[SOURCE_PORT] = 1'b1;
        end
      end else if (queue_valid_q[b][0]) begin
        if (entry_match[0]) begin
          pick = '0;
          pick[SOURCE_QUEUE] = 1'b1;
        end
      end else if (bank_write && new_match) begin
        pick = '0;
        pick[SOURCE_NEW] = 1'b1;
      end

      for (int i = 0; i < ENTRIES; i++) begin
        if (enqueue && shift_last[i]) begin
          if (new_match) begin
            pick = '0;
            pick[SOURCE_NEW] = 1'b1;
          end
        end else if (pop && i + 1 < ENTRIES) begin
          if (entry_match[(i+1)%ENTRIES]) begin
            pick = '0;
            pick[SOURCE_QUEUE+(i+1)%ENTRIES] = 1'b1;
          end
        end else if (shift_valid[i] && entry_match[i]) begin
          pick = '0;
          pick[SOURCE_QUEUE+i] = 1'b1;
        end
      end
    end

    always_comb begin
      merged = ({128{pick[SOURCE_READ]}} & bank_rd[b])
             | ({128{pick[SOURCE_PORT]}} & port_wd_q[b])
             | ({128{pick[SOURCE_NEW]}} & w12_word_q);
      for (int i = 0; i < ENTRIES; i++) begin
        merged = merged | ({128{pick[SOURCE_QUEUE+i]}} & queue_word_q[b][i]);
      end
    end

    always_ff @(posedge clk_i) begin
      if (w1_here) begin
        bank_data_q[b] <= merged;
      end
    end
  end

  // ------------------------------------------------------------------------------
  // W2: operand select and delta
  // ------------------------------------------------------------------------------

  // The bank register holds the bank's newest word of the point, and an
  // update still in W10, W11 or W12 is newer. The pipeline never stalls, so
  // the choice is made in W1 against W9 to W11 and registered one-hot. Burst
  // 1 takes x as its mean and no word, which loads the state. Every field of
  // each statistic has its own copy of the selects, to keep their fanout low.
  localparam int FIELDS       = 2;
  localparam int PICK_W10     = BANKS;
  localparam int PICK_W11     = BANKS + 1;
  localparam int PICK_W12     = BANKS + 2;
  localparam int PICK_SOURCES = BANKS + 3;

  logic [PICK_SOURCES-1:0] w1_pick;
  logic [PICK_SOURCES-1:0] w2_pick_q   [STATS][FIELDS];
  logic                    w2_pick_x_q [STATS];

  always_comb begin
    w1_pick = '0;
    if (w9_update_q && w9_point_q == w1_point_q) begin
      w1_pick[PICK_W10] = 1'b1;
    end else if (w10_update_q && w10_point_q == w1_point_q) begin
      w1_pick[PICK_W11] = 1'b1;
    end else if (w11_update_q && w11_point_q == w1_point_q) begin
      w1_pick[PICK_W12] = 1'b1;
    end else begin
      for (int b = 0; b < BANKS; b++) w1_pick[b] = w1_point_q[1:0] == 2'(b);
    end
    if (w1_first_q) begin
      w1_pick = '0;
    end
  end

  always_ff @(posedge clk_i) begin
    for (int s = 0; s < STATS; s++) begin
      for (int f = 0; f < FIELDS; f++) w2_pick_q[s][f] <= w1_pick;
      w2_pick_x_q[s] <= w1_first_q;
    end
  end

  mean_t              w2_mean  [STATS];
  m2_t                w2_m2    [STATS];
  logic signed [19:0] w2_x     [STATS];
  logic signed [20:0] w2_delta [STATS];

  always_comb begin
    logic [STAT_WIDTH-1:0] source [PICK_SOURCES];
    for (int s = 0; s < STATS; s++) begin
      for (int b = 0; b < BANKS; b++) source[b] = bank_data_q[b][STAT_WIDTH*s +: STAT_WIDTH];
      source[PICK_W10] = w10_word_q[STAT_WIDTH*s +: STAT_WIDTH];
      source[PICK_W11] = w11_word_q[STAT_WIDTH*s +: STAT_WIDTH];
      source[PICK_W12] = w12_word_q[STAT_WIDTH*s +: STAT_WIDTH];

      w2_x[s]    = {w2_dev_q[s], 4'b0000};
      w2_mean[s] = {MEAN_WIDTH{w2_pick_x_q[s]}} & w2_x[s];
      w2_m2[s]   = '0;
      for (int i = 0; i < PICK_SOURCES; i++) begin
        w2_mean[s] = w2_mean[s] | ({MEAN_WIDTH{w2_pick_q[s][0][i]}} & source[i][MEAN_WIDTH-1:0]);
        w2_m2[s]   = w2_m2[s] | ({M2_WIDTH{w2_pick_q[s][1][i]}} & source[i][STAT_WIDTH-1:MEAN_WIDTH]);
      end
      w2_delta[s] = 21'(w2_x[s]) - 21'(w2_mean[s]);
    end
  end

  logic [2:0] w2_booth [RECIP_DIGITS];

  always_comb begin
    logic [20:0] multiplier;
    multiplier = {2'b00, w2_recip_q, 1'b0};
    for (int k = 0; k < RECIP_DIGITS; k++) begin
      w2_booth[k] = booth_decode(multiplier[2*k +: 3]);
    end
  end

  logic               w3_update_q;
  logic               w3_readout_q;
  logic [9:0]         w3_point_q;
  logic [2:0]         w3_booth_q [STATS][COPIES][RECIP_DIGITS];
  mean_t              w3_mean_q  [STATS];
  m2_t                w3_m2_q    [STATS];
  logic signed [20:0] w3_delta_q [STATS];

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      w3_update_q  <= 1'b0;
      w3_readout_q <= 1'b0;
    end else begin
      w3_update_q  <= w2_update_q;
      w3_readout_q <= w2_readout_q;
    end
  end

  // Each statistic gets its own copies of the Booth controls.
  always_ff @(posedge clk_i) begin
    w3_point_q <= w2_point_q;
    for (int s = 0; s < STATS; s++) begin
      for (int c = 0; c < COPIES; c++) w3_booth_q[s][c] <= w2_booth;
    end
    w3_mean_q  <= w2_mean;
    w3_m2_q    <= w2_m2;
    w3_delta_q <= w2_delta;
  end

  // The readout word leaves from the operand registers.
  assign read_valid_o = w3_readout_q;

  always_comb begin
    for (int s = 0; s < STATS; s++) begin
      read_data_o[STAT_WIDTH*s +: MEAN_WIDTH]            = w3_mean_q[s];
      read_data_o[STAT_WIDTH*s + MEAN_WIDTH +: M2_WIDTH] = w3_m2_q[s];
    end
  end

  // ------------------------------------------------------------------------------
  // W3 and W4: delta times 1/n, rounded
  // ------------------------------------------------------------------------------

  // W3 reduces the ten Booth rows of delta times 1/n and the rounding
  // constant to two rows of full adders. Round to nearest with ties away
  // from zero adds 2^17 - 1 + (v >= 0) before the shift by 18, and the
  // product has the sign of delta because 1/n is never negative. The top
  // digit of the unsigned 1/n is never negative, and every other digit puts
  // the one that completes its negation into the free low bits of the next
  // row.
  localparam int MEAN_ROWS    = RECIP_DIGITS + 1;
  localparam int MEAN_LEVELS  = tree_levels(MEAN_ROWS);
  localparam int MEAN_PRODUCT = 40;

  localparam logic [MEAN_PRODUCT-1:0] MEAN_SIGN_FIX = MEAN_PRODUCT'(booth_sign_fix(RECIP_DIGITS));

  logic [MEAN_PRODUCT-1:0] mean_tree [STATS][MEAN_LEVELS+1][MEAN_ROWS];

  always_comb begin
    logic [MEAN_PRODUCT-1:0] a;
    logic [MEAN_PRODUCT-1:0] b;
    logic [MEAN_PRODUCT-1:0] c;
    logic [21:0]             partial;
    for (int s = 0; s < STATS; s++) begin
      for (int k = 0; k < RECIP_DIGITS; k++) begin
        partial            = booth_row_split(w3_delta_q[s], w3_booth_q[s][0][k], w3_booth_q[s][1][k]);
        mean_tree[s][0][k] = MEAN_PRODUCT'({!partial[21], partial[20:0]}) << (2 * k);
        if (k > 0) begin
          mean_tree[s][0][k][2*k-2] = w3_booth_q[s][0][k-1][2];
        end
      end
      mean_tree[s][0][RECIP_DIGITS] = MEAN_SIGN_FIX | MEAN_PRODUCT'(w3_delta_q[s][20] ? 18'h1FFFF : 18'h20000);
      for (int l = 0; l < MEAN_LEVELS; l++) begin
        for (int g = 0; g < MEAN_ROWS / 3; g++) begin
          a = mean_tree[s][l][3*g];
          b = mean_tree[s][l][3*g+1];
          c = mean_tree[s][l][3*g+2];
          mean_tree[s][l+1][2*g]   = a ^ b ^ c;
          mean_tree[s][l+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
        end
        for (int i = 3 * (MEAN_ROWS / 3); i < MEAN_ROWS; i++) begin
          mean_tree[s][l+1][i - MEAN_ROWS / 3] = mean_tree[s][l][i];
        end
        for (int i = MEAN_ROWS - MEAN_ROWS / 3; i < MEAN_ROWS; i++) begin
          mean_tree[s][l+1][i] = '0;
        end
      end
    end
  end

  logic                    w4_update_q;
  logic [9:0]              w4_point_q;
  mean_t                   w4_mean_q  [STATS];
  m2_t                     w4_m2_q    [STATS];
  logic signed [20:0]      w4_delta_q [STATS];
  logic [MEAN_PRODUCT-1:0] w4_rows_q  [STATS][2];

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      w4_update_q <= 1'b0;
    end else begin
      w4_update_q <= w3_update_q;
    end
  end

  always_ff @(posedge clk_i) begin
    w4_point_q <= w3_point_q;
    w4_mean_q  <= w3_mean_q;
    w4_m2_q    <= w3_m2_q;
    w4_delta_q <= w3_delta_q;
    for (int s = 0; s < STATS; s++) begin
      w4_rows_q[s][0] <= mean_tree[s][MEAN_LEVELS][0];
      w4_rows_q[s][1] <= mean_tree[s][MEAN_LEVELS][1];
    end
  end

  // W4: carry-propagate add, scaled back by 2^18
  logic [MEAN_PRODUCT-1:0] w4_product  [STATS];
  logic signed [21:0]      w4_quotient [STATS];

  always_comb begin
    for (int s = 0; s < STATS; s++) begin
      w4_product[s]  = w4_rows_q[s][0] + w4_rows_q[s][1];
      w4_quotient[s] = w4_product[s][MEAN_PRODUCT-1:18];
    end
  end

  logic               w5_update_q;
  logic [9:0]         w5_point_q;
  mean_t              w5_mean_q     [STATS];
  m2_t                w5_m2_q       [STATS];
  logic signed [20:0] w5_delta_q    [STATS];
  logic signed [21:0] w5_quotient_q [STATS];

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      w5_update_q <= 1'b0;
    end else begin
      w5_update_q <= w4_update_q;
    end
  end

  always_ff @(posedge clk_i) begin
    w5_point_q    <= w4_point_q;
    w5_mean_q     <= w4_mean_q;
    w5_m2_q       <= w4_m2_q;
    w5_delta_q    <= w4_delta_q;
    w5_quotient_q <= w4_quotient;
  end

  // ------------------------------------------------------------------------------
  // W5: new mean and delta2
  // ------------------------------------------------------------------------------

  // With 0 <= 1/n < 1 the rounded quotient lies between 0 and delta, so the
  // new mean lies between the old mean and x. It can never leave the 20-bit
  // range, which makes the saturation an identity, and delta2 = x - new mean
  // equals delta minus the quotient.
  mean_t              w5_mean_new [STATS];
  logic signed [20:0] w5_delta2   [STATS];
  logic [2:0]         w5_booth    [STATS][DELTA2_DIGITS];

  always_comb begin
    logic [22:0] multiplier;
    for (int s = 0; s < STATS; s++) begin
      w5_mean_new[s] = w5_mean_q[s] + w5_quotient_q[s][19:0];
      w5_delta2[s]   = w5_delta_q[s] - w5_quotient_q[s][20:0];
      multiplier     = {w5_delta2[s][20], w5_delta2[s], 1'b0};
      for (int k = 0; k < DELTA2_DIGITS; k++) begin
        w5_booth[s][k] = booth_decode(multiplier[2*k +: 3]);
      end
    end
  end

  logic               w6_update_q;
  logic [9:0]         w6_point_q;
  mean_t              w6_mean_new_q [STATS];
  m2_t                w6_m2_q       [STATS];
  logic signed [20:0] w6_delta_q    [STATS];
  logic [2:0]         w6_booth_q    [STATS][COPIES][DELTA2_DIGITS];

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      w6_update_q <= 1'b0;
    end else begin
      w6_update_q <= w5_update_q;
    end
  end

  always_ff @(posedge clk_i) begin
    w6_point_q    <= w5_point_q;
    w6_mean_new_q <= w5_mean_new;
    w6_m2_q       <= w5_m2_q;
    w6_delta_q    <= w5_delta_q;
    for (int s = 0; s < STATS; s++) begin
      for (int c = 0; c < COPIES; c++) w6_booth_q[s][c] <= w5_booth[s];
    end
  end

  // ------------------------------------------------------------------------------
  // W6 to W8: M2 plus delta times delta2, rounded
  // ------------------------------------------------------------------------------

  // delta and delta2 never differ in sign, so the product is never negative
  // and the rounding adds 32 before the shift by 6. The old M2 enters the
  // same tree shifted by 6, which leaves the rounding unchanged. delta2 is
  // recoded into eleven Booth digits as in W3, and the one that completes
  // the top digit's negation joins the constant row.
  localparam int M2_ROWS   = DELTA2_DIGITS + 2;
  localparam int M2_LEVELS = tree_levels(M2_ROWS);
  localparam int M2_SUM    = M2_WIDTH + 7;

  localparam logic [M2_SUM-1:0] M2_SIGN_FIX = M2_SUM'(booth_sign_fix(DELTA2_DIGITS)) | M2_SUM'(32);

  logic [M2_SUM-1:0] m2_tree [STATS][M2_LEVELS+1][M2_ROWS];

  always_comb begin
    logic [M2_SUM-1:0] a;
    logic [M2_SUM-1:0] b;
    logic [M2_SUM-1:0] c;
    logic [21:0]       partial;
    for (int s = 0; s < STATS; s++) begin
      for (int k = 0; k < DELTA2_DIGITS; k++) begin
        partial          = booth_row_split(w6_delta_q[s], w6_booth_q[s][0][k], w6_booth_q[s][1][k]);
        m2_tree[s][0][k] = M2_SUM'({!partial[21], partial[20:0]}) << (2 * k);
        if (k > 0) begin
          m2_tree[s][0][k][2*k-2] = w6_booth_q[s][0][k-1][2];
        end
      end
      m2_tree[s][0][DELTA2_DIGITS]   = M2_SIGN_FIX | (M2_SUM'(w6_booth_q[s][0][DELTA2_DIGITS-1][2]) << 20);
      m2_tree[s][0][DELTA2_DIGITS+1] = M2_SUM'(w6_m2_q[s]) << 6;
      for (int l = 0; l < M2_LEVELS; l++) begin
        for (int g = 0; g < M2_ROWS / 3; g++) begin
          a = m2_tree[s][l][3*g];
          b = m2_tree[s][l][3*g+1];
          c = m2_tree[s][l][3*g+2];
          m2_tree[s][l+1][2*g]   = a ^ b ^ c;
          m2_tree[s][l+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
        end
        for (int i = 3 * (M2_ROWS / 3); i < M2_ROWS; i++) begin
          m2_tree[s][l+1][i - M2_ROWS / 3] = m2_tree[s][l][i];
        end
        for (int i = M2_ROWS - M2_ROWS / 3; i < M2_ROWS; i++) begin
          m2_tree[s][l+1][i] = '0;
        end
      end
    end
  end

  logic              w7_update_q;
  logic [9:0]        w7_point_q;
  mean_t             w7_mean_new_q [STATS];
  logic [M2_SUM-1:0] w7_rows_q     [STATS][2];

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      w7_update_q <= 1'b0;
    end else begin
      w7_update_q <= w6_update_q;
    end
  end

  always_ff @(posedge clk_i) begin
    w7_point_q    <= w6_point_q;
    w7_mean_new_q <= w6_mean_new_q;
    for (int s = 0; s < STATS; s++) begin
      w7_rows_q[s][0] <= m2_tree[s][M2_LEVELS][0];
      w7_rows_q[s][1] <= m2_tree[s][M2_LEVELS][1];
    end
  end

  // W7 and W8: carry-propagate add in two halves, the carry registered
  // between them, and saturation at 2^44 - 1
  localparam int LOW_SUM  = 25;
  localparam int HIGH_SUM = M2_SUM - LOW_SUM;

  logic [LOW_SUM:0] w7_low [STATS];

  always_comb begin
    for (int s = 0; s < STATS; s++) begin
      w7_low[s] = (LOW_SUM+1)'(w7_rows_q[s][0][LOW_SUM-1:0]) + (LOW_SUM+1)'(w7_rows_q[s][1][LOW_SUM-1:0]);
    end
  end

  logic                w8_update_q;
  logic [9:0]          w8_point_q;
  mean_t               w8_mean_new_q [STATS];
  logic [LOW_SUM:0]    w8_low_q      [STATS];
  logic [HIGH_SUM-1:0] w8_high_q     [STATS][2];

  always_ff @(posedge clk_i) begin
    w8_point_q    <= w7_point_q;
    w8_mean_new_q <= w7_mean_new_q;
    w8_low_q      <= w7_low;
    for (int s = 0; s < STATS; s++) begin
      w8_high_q[s][0] <= w7_rows_q[s][0][M2_SUM-1:LOW_SUM];
      w8_high_q[s][1] <= w7_rows_q[s][1][M2_SUM-1:LOW_SUM];
    end
  end

  logic [HIGH_SUM-1:0] w8_sum  [STATS];
  logic [127:0]        w8_word;

  always_comb begin
    for (int s = 0; s < STATS; s++) begin
      w8_sum[s] = w8_high_q[s][0] + w8_high_q[s][1] + HIGH_SUM'(w8_low_q[s][LOW_SUM]);
      w8_word[STAT_WIDTH*s +: MEAN_WIDTH] = w8_mean_new_q[s];
      if (w8_sum[s][HIGH_SUM-1]) begin
        w8_word[STAT_WIDTH*s + MEAN_WIDTH +: M2_WIDTH] = '1;
      end else begin
        w8_word[STAT_WIDTH*s + MEAN_WIDTH +: M2_WIDTH] = {w8_sum[s][HIGH_SUM-2:0], w8_low_q[s][LOW_SUM-1:6]};
      end
    end
  end

  // ------------------------------------------------------------------------------
  // W9 to W12: new word
  // ------------------------------------------------------------------------------

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      w8_update_q  <= 1'b0;
      w9_update_q  <= 1'b0;
      w10_update_q <= 1'b0;
      w11_update_q <= 1'b0;
      w12_update_q <= 1'b0;
    end else begin
      w8_update_q  <= w7_update_q;
      w9_update_q  <= w8_update_q;
      w10_update_q <= w9_update_q;
      w11_update_q <= w10_update_q;
      w12_update_q <= w11_update_q;
    end
  end

  always_ff @(posedge clk_i) begin
    w9_point_q  <= w8_point_q;
    w9_word_q   <= w8_word;
    w10_point_q <= w9_point_q;
    w10_word_q  <= w9_word_q;
    w11_point_q <= w10_point_q;
    w11_word_q  <= w10_word_q;
    w12_point_q <= w11_point_q;
    w12_word_q  <= w11_word_q;
  end

  // ------------------------------------------------------------------------------
  // Idle
  // ------------------------------------------------------------------------------

  assign idle_o = !(iss_update_q || w0_update_q || w1_update_q || w2_update_q || w3_update_q
                 || w4_update_q || w5_update_q || w6_update_q || w7_update_q || w8_update_q
                 || w9_update_q || w10_update_q || w11_update_q || w12_update_q);

endmodule
