// ------------------------------------------------------------------------------
// psa_halfband.sv : polyphase halfband decimator by two
// ------------------------------------------------------------------------------

module psa_halfband #(
  parameter int TAG_WIDTH = 24
) (
  input  logic                  clk_i,
  input  logic                  rst_i,

  input  logic                  valid_i,
  input  logic [TAG_WIDTH-1:0]  tag_i,
  input  logic signed [15:0]    real0_i,
  input  logic signed [15:0]    imag0_i,
  input  logic signed [15:0]    real1_i,
  input  logic signed [15:0]    imag1_i,

  output logic                  valid_o,
  output logic [TAG_WIDTH-1:0]  tag_o,
  output logic signed [15:0]    real_o,
  output logic signed [15:0]    imag_o,
  output logic                  saturated_o
);

  localparam int LATENCY = 5;

  // The coefficients of tap pairs k = 0 to 5 (offsets +-1 to +-11, scale 2^17)
  // are 40607, -10880, 4124, -1378, 317 and -22. Each pair sum is multiplied by
  // the odd part of its coefficient and shifted back in the sum, so that no
  // product register holds constant low bits, and each product register is
  // as wide as its range needs.
  function automatic int coefficient_odd(input int pair);
    case (pair)
      0:       coefficient_odd = 40607;
      1:       coefficient_odd = -85;
      2:       coefficient_odd = 1031;
      3:       coefficient_odd = -689;
      4:       coefficient_odd = 317;
      default: coefficient_odd = -11;
    endcase
  endfunction

  function automatic int coefficient_shift(input int pair);
    case (pair)
      1:       coefficient_shift = 7;
      2:       coefficient_shift = 2;
      3:       coefficient_shift = 1;
      5:       coefficient_shift = 1;
      default: coefficient_shift = 0;
    endcase
  endfunction

  function automatic int product_width(input int pair);
    case (pair)
      0:       product_width = 33;
      1:       product_width = 24;
      2:       product_width = 28;
      3:       product_width = 27;
      4:       product_width = 26;
      default: product_width = 21;
    endcase
  endfunction

  logic signed [15:0] even_in  [2];
  logic signed [15:0] odd_in   [2];
  logic signed [15:0] result_q [2];
  logic               overflow [2];

  assign even_in[0] = real0_i;
  assign even_in[1] = imag0_i;
  assign odd_in[0]  = real1_i;
  assign odd_in[1]  = imag1_i;

  for (genvar comp = 0; comp < 2; comp++) begin : g_component

    // ------------------------------------------------------------------------------
    // Delay lines
    // ------------------------------------------------------------------------------

    logic signed [15:0] odd_delay_q  [1:11];
    logic signed [15:0] even_delay_q [1:5];

    always_ff @(posedge clk_i) begin
      odd_delay_q[1] <= odd_in[comp];
      for (int k = 2; k <= 11; k++) odd_delay_q[k] <= odd_delay_q[k-1];
    end

    always_ff @(posedge clk_i) begin
      even_delay_q[1] <= even_in[comp];
      for (int k = 2; k <= 5; k++) even_delay_q[k] <= even_delay_q[k-1];
    end

    // ------------------------------------------------------------------------------
    // Symmetric pre-add
    // ------------------------------------------------------------------------------

    // Pair k holds the odd-phase samples at offsets +-(2k+1) around the centre tap.
    logic signed [15:0] pair_early [6];
    logic signed [15:0] pair_late  [6];
    logic signed [16:0] pair_sum_q [6];
    logic signed [15:0] centre_q;

    assign pair_early[5] = odd_in[comp];
    for (genvar k = 0; k < 5; k++) begin : g_early
      assign pair_early[k] = odd_delay_q[5-k];
    end
    for (genvar k = 0; k < 6; k++) begin : g_late
      assign pair_late[k] = odd_delay_q[6+k];
    end

    always_ff @(posedge clk_i) begin
      for (int k = 0; k < 6; k++) pair_sum_q[k] <= 17'(pair_early[k]) + 17'(pair_late[k]);
      centre_q <= even_delay_q[5];
    end

    // ------------------------------------------------------------------------------
    // Coefficient products
    // ------------------------------------------------------------------------------

    logic signed [32:0] product [6];
    logic signed [15:0] centre_pass_q;

    for (genvar k = 0; k < 6; k++) begin : g_pair
      localparam int WIDTH = product_width(k);
      localparam int SHIFT = coefficient_shift(k);
      localparam logic signed [16:0] ODD = 17'(coefficient_odd(k));

      logic signed [WIDTH-1:0] product_q;

      always_ff @(posedge clk_i) begin
        product_q <= WIDTH'(pair_sum_q[k] * ODD);
      end

      assign product[k] = 33'(product_q) <<< SHIFT;
    end

    always_ff @(posedge clk_i) begin
      centre_pass_q <= centre_q;
    end

    // ------------------------------------------------------------------------------
    // Accumulation in two groups
    // ------------------------------------------------------------------------------

    logic signed [33:0] inner_sum_q;
    logic signed [29:0] outer_sum_q;
    logic signed [33:0] centre_scaled;

    assign centre_scaled = 34'(centre_pass_q) <<< 16;

    always_ff @(posedge clk_i) begin
      inner_sum_q <= centre_scaled + 34'(product[0]) + 34'(product[1]);
      outer_sum_q <= 30'(product[2]) + 30'(product[3]) + 30'(product[4]) + 30'(product[5]);
    end

    logic signed [33:0] accumulator_q;

    always_ff @(posedge clk_i) begin
      accumulator_q <= inner_sum_q + 34'(outer_sum_q);
    end

    // ------------------------------------------------------------------------------
    // Round and saturate
    // ------------------------------------------------------------------------------

    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [33:0] rounded_full;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [16:0] rounded;

    assign rounded_full = accumulator_q + 34'sd65535 + 34'(!accumulator_q[33]);
    assign rounded      = rounded_full[33:17];

    assign overflow[comp] = (rounded > 17'sd32767) | (rounded < -17'sd32768);

    always_ff @(posedge clk_i) begin
      if (rounded > 17'sd32767) begin
        result_q[comp] <= 16'sh7fff;
      end else if (rounded < -17'sd32768) begin
        result_q[comp] <= 16'sh8000;
      end else begin
        result_q[comp] <= rounded[15:0];
      end
    end

  end

  assign real_o = result_q[0];
  assign imag_o = result_q[1];

  // Either component saturated, beside the output. It holds for the output
  // and not for a point, so it is not qualified by a valid bit. The flag
  // registers keep out of the _q names that the slice script places.
  always_ff @(posedge clk_i) begin
    saturated_o <= overflow[0] | overflow[1];
  end

  // ------------------------------------------------------------------------------
  // Tag and valid alignment
  // ------------------------------------------------------------------------------

  logic                 valid_q [LATENCY];
  logic [TAG_WIDTH-1:0] tag_q   [LATENCY];

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      for (int k = 0; k < LATENCY; k++) valid_q[k] <= 1'b0;
    end else begin
      valid_q[0] <= valid_i;
      for (int k = 1; k < LATENCY; k++) valid_q[k] <= valid_q[k-1];
    end
  end

  always_ff @(posedge clk_i) begin
    tag_q[0] <= tag_i;
    for (int k = 1; k < LATENCY; k++) tag_q[k] <= tag_q[k-1];
  end

  assign valid_o = valid_q[LATENCY-1];
  assign tag_o   = tag_q[LATENCY-1];

endmodule
