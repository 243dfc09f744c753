// ------------------------------------------------------------------------------
// psa_mixer.sv : complex mixer for two real samples
// ------------------------------------------------------------------------------

module psa_mixer #(
  parameter int TAG_WIDTH = 24
) (
  input  logic                  clk_i,
  input  logic                  rst_i,

  input  logic                  valid_i,
  input  logic [TAG_WIDTH-1:0]  tag_i,
  input  logic signed [11:0]    sample0_i,
  input  logic signed [11:0]    sample1_i,
  input  logic signed [15:0]    sin0_i,
  input  logic signed [15:0]    cos0_i,
  input  logic signed [15:0]    sin1_i,
  input  logic signed [15:0]    cos1_i,

  output logic                  valid_o,
  output logic [TAG_WIDTH-1:0]  tag_o,
  output logic signed [15:0]    real0_o,
  output logic signed [15:0]    imag0_o,
  output logic signed [15:0]    real1_o,
  output logic signed [15:0]    imag1_o
);

  localparam int LATENCY = 2;

  // Products in the order real0, imag0, real1, imag1
  logic signed [11:0] sample   [4];
  logic signed [15:0] carrier  [4];
  logic signed [15:0] result_q [4];

  assign sample[0]  = sample0_i;
  assign sample[1]  = sample0_i;
  assign sample[2]  = sample1_i;
  assign sample[3]  = sample1_i;
  assign carrier[0] = cos0_i;
  assign carrier[1] = sin0_i;
  assign carrier[2] = cos1_i;
  assign carrier[3] = sin1_i;

  // Table values never exceed 32767 in magnitude, so every rounded product
  // lies within +-32767 and needs no saturation.
  for (genvar k = 0; k < 4; k++) begin : g_product
    localparam bit IMAG = (k % 2) == 1;

    logic               product_negative;
    logic signed [8:0]  carrier_low;
    logic signed [7:0]  carrier_high;
    logic signed [20:0] round_offset;
    logic signed [12:0] partial_low_q;
    logic signed [19:0] partial_high_q;

    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [19:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */

    assign product_negative = sample[k][11] ^ carrier[k][15];
    assign carrier_low      = {1'b0, carrier[k][7:0]};
    assign carrier_high     = carrier[k][15:8];

    // ------------------------------------------------------------------------------
    // Partial products with the rounding offset
    // ------------------------------------------------------------------------------

    // The real part adds 1024 to a positive product and 1023 to a negative one,
    // which rounds ties away from zero. The imaginary part is the rounded
    // negated product, taken as the complement of (p - 1024 - [p <= 0]) / 2^11.
    // The sign is read from the operands. Where one of them is zero the
    // product is zero, and either offset rounds it to zero.
    if (IMAG) begin : g_imag
      assign round_offset = product_negative ? -21'sd1025 : -21'sd1024;
    end else begin : g_real
      assign round_offset = product_negative ? 21'sd1023 : 21'sd1024;
    end

    // The high product is zero below bit 8, so bits 7:0 of the low product
    // never reach the result and only bits 20:8 are kept.
    always_ff @(posedge clk_i) begin
      partial_low_q  <= 13'((sample[k] * carrier_low + round_offset) >>> 8);
      partial_high_q <= sample[k] * carrier_high;
    end

    // ------------------------------------------------------------------------------
    // Sum and scale
    // ------------------------------------------------------------------------------

    assign sum = partial_high_q + 20'(partial_low_q);

    always_ff @(posedge clk_i) begin
      result_q[k] <= IMAG ? ~sum[18:3] : sum[18:3];
    end
  end

  assign real0_o = result_q[0];
  assign imag0_o = result_q[1];
  assign real1_o = result_q[2];
  assign imag1_o = result_q[3];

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
