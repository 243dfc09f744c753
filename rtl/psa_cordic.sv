// ------------------------------------------------------------------------------
// psa_cordic.sv : vectoring CORDIC to magnitude and phase
// ------------------------------------------------------------------------------

module psa_cordic #(
  parameter int TAG_WIDTH = 24
) (
  input  logic                  clk_i,
  input  logic                  rst_i,

  input  logic                  valid_i,
  input  logic [TAG_WIDTH-1:0]  tag_i,
  input  logic signed [15:0]    real_i,
  input  logic signed [15:0]    imag_i,

  output logic                  valid_o,
  output logic [TAG_WIDTH-1:0]  tag_o,
  output logic [15:0]           mag_o,
  output logic [15:0]           phase_o
);

  localparam int ITERATIONS = 18;
  localparam int LATENCY    = ITERATIONS + 2;

  // Gain correction 39797 = 155 * 256 + 117
  localparam logic [7:0] GAIN_HIGH = 8'd155;
  localparam logic [7:0] GAIN_LOW  = 8'd117;

  // Arctangent of 2^-i, full circle 2^20
  function automatic int angle(input int index);
    case (index)
      0:       angle = 131072;
      1:       angle = 77376;
      2:       angle = 40884;
      3:       angle = 20753;
      4:       angle = 10417;
      5:       angle = 5213;
      6:       angle = 2607;
      7:       angle = 1304;
      8:       angle = 652;
      9:       angle = 326;
      10:      angle = 163;
      11:      angle = 81;
      12:      angle = 41;
      13:      angle = 20;
      14:      angle = 10;
      15:      angle = 5;
      16:      angle = 3;
      default: angle = 1;
    endcase
  endfunction

  // Whatever the directions, Z after a step with angle A = 2^v * odd changes
  // by A modulo 2^(v+1), so the low bits of Z below the smallest such v + 1
  // are fixed per stage. They are not registered.
  function automatic int z_known_bits(input int stage);
    int bits;
    int angle_value;
    int zeros;
    bits = 19;
    for (int k = 0; k < stage; k++) begin
      angle_value = angle(k);
      zeros = 0;
      while (angle_value % 2 == 0) begin
        angle_value = angle_value / 2;
        zeros++;
      end
      if (zeros + 1 < bits) bits = zeros + 1;
    end
    return bits;
  endfunction

  function automatic int z_known_value(input int stage);
    int total;
    total = 0;
    for (int k = 0; k < stage; k++) total += angle(k);
    return total % (1 << z_known_bits(stage));
  endfunction

  // Stage i holds X, Y and Z after i micro-rotations, at their full width.
  logic signed [20:0] x_stage [1:ITERATIONS];
  logic signed [20:0] y_stage [1:ITERATIONS];
  logic signed [20:0] z_stage [1:ITERATIONS];

  // ------------------------------------------------------------------------------
  // Pre-rotation and first micro-rotation
  // ------------------------------------------------------------------------------

  // The half-plane fold and the 45 degree step are taken together: X1 is
  // 8(|I| + |Q|) and Y1 is 8(|Q| - |I|), negated where Y0 is negative. Only the
  // bits that can be non-zero are registered.
  logic               real_negative;
  logic               imag_negative;
  logic               y0_negative;
  logic signed [16:0] real_magnitude;
  logic signed [16:0] imag_magnitude;
  logic [16:0]        x1_q;
  logic signed [16:0] y1_q;
  logic [2:0]         z1_q;

  assign real_negative  = real_i[15];
  assign imag_negative  = imag_i[15];
  assign y0_negative    = real_negative ? (!imag_negative && imag_i != 16'sd0) : imag_negative;
  assign real_magnitude = real_negative ? -17'(real_i) : 17'(real_i);
  assign imag_magnitude = imag_negative ? -17'(imag_i) : 17'(imag_i);

  // Z1 is +-2^17, or 2^19 +- 2^17 after the fold. Bit 17 is always set and
  // bits 16:0 are zero, so only bits 20:18 are held.
  always_ff @(posedge clk_i) begin
    x1_q <= real_magnitude + imag_magnitude;
    if (y0_negative) begin
      y1_q <= real_magnitude - imag_magnitude;
      z1_q <= real_negative ? 3'b001 : 3'b111;
    end else begin
      y1_q <= imag_magnitude - real_magnitude;
      z1_q <= real_negative ? 3'b010 : 3'b000;
    end
  end

  assign x_stage[1] = {1'b0, x1_q, 3'b000};
  assign y_stage[1] = 21'(y1_q) <<< 3;
  assign z_stage[1] = {z1_q, 18'h20000};

  // ------------------------------------------------------------------------------
  // Remaining micro-rotations, one per stage
  // ------------------------------------------------------------------------------

  for (genvar i = 1; i < ITERATIONS; i++) begin : g_iteration
    // X and Y keep two zero bits from the scaling by 8 after the second step
    localparam int                 XY_ZEROS = (i == 1) ? 2 : 0;
    localparam int                 Z_KNOWN  = z_known_bits(i + 1);
    localparam logic [20:0]        Z_VALUE  = 21'(z_known_value(i + 1));
    localparam logic signed [20:0] ANGLE    = 21'(angle(i));

    logic               negative;
    logic signed [20:0] x_shifted;
    logic signed [20:0] y_shifted;
    logic signed [20:0] z_step;

    // The bits below XY_ZEROS and Z_KNOWN are known and not registered.
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [20:0] x_next;
    logic signed [20:0] y_next;
    logic signed [20:0] z_next;
    /* verilator lint_on UNUSEDSIGNAL */

    assign negative  = y_stage[i][20];
    assign x_shifted = x_stage[i] >>> i;
    assign y_shifted = y_stage[i] >>> i;
    assign z_step    = negative ? -ANGLE : ANGLE;
    assign x_next    = x_stage[i] + (y_shifted ^ {21{negative}}) + 21'(negative);
    assign y_next    = y_stage[i] + (x_shifted ^ {21{!negative}}) + 21'(!negative);
    assign z_next    = z_stage[i] + z_step;

    logic signed [20-XY_ZEROS:0] x_q;
    logic signed [20-XY_ZEROS:0] y_q;
    logic signed [20-Z_KNOWN:0]  z_q;

    always_ff @(posedge clk_i) begin
      x_q <= x_next[20:XY_ZEROS];
      y_q <= y_next[20:XY_ZEROS];
      z_q <= z_next[20:Z_KNOWN];
    end

    assign x_stage[i+1] = 21'(x_q) <<< XY_ZEROS;
    assign y_stage[i+1] = 21'(y_q) <<< XY_ZEROS;
    assign z_stage[i+1] = (21'(z_q) <<< Z_KNOWN) | Z_VALUE;
  end

  // ------------------------------------------------------------------------------
  // Gain correction and phase rounding
  // ------------------------------------------------------------------------------

  // X only grows from its non-negative start and never reaches 2^20.
  logic [19:0] x_final;
  logic [27:0] gain_high_q;
  logic [18:0] gain_low_q;
  logic [15:0] phase_round_q;
  logic [15:0] mag_q;
  logic [15:0] phase_q;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] gain_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign x_final = x_stage[ITERATIONS][19:0];

  // The low product is taken above bit 8, below which the high product is zero.
  always_ff @(posedge clk_i) begin
    gain_high_q   <= x_final * GAIN_HIGH;
    gain_low_q    <= 19'((28'(x_final) * GAIN_LOW + 28'd262144) >> 8);
    phase_round_q <= 16'((z_stage[ITERATIONS] + 21'sd7 + 21'(!z_stage[ITERATIONS][20])) >>> 4);
  end

  // X peaks at 610,501 (I = Q = -32768), so the rounded magnitude is at most
  // 46,341 and the 16-bit saturation can never act.
  assign gain_sum = gain_high_q + 28'(gain_low_q);

  always_ff @(posedge clk_i) begin
    mag_q   <= gain_sum[26:11];
    phase_q <= phase_round_q;
  end

  assign mag_o   = mag_q;
  assign phase_o = phase_q;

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
