// ------------------------------------------------------------------------------
// psa_farrow.sv : cubic Lagrange Farrow fractional aligner
// ------------------------------------------------------------------------------

module psa_farrow #(
  parameter int TAG_WIDTH = 24
) (
  input  logic                  clk_i,
  input  logic                  rst_i,

  input  logic signed [15:0]    real_i,
  input  logic signed [15:0]    imag_i,
  input  logic                  valid_i,
  input  logic                  frac_load_i,
  input  logic [11:0]           frac_i,
  input  logic [TAG_WIDTH-1:0]  tag_i,

  output logic                  valid_o,
  output logic [TAG_WIDTH-1:0]  tag_o,
  output logic signed [15:0]    real_o,
  output logic signed [15:0]    imag_o,
  input  logic                  saturated_i,
  output logic                  saturated_o
);

  // A point enters with y[c] and is computed from y[c+4] to y[c+7], so it
  // waits LOOKAHEAD cycles before its first stage.
  localparam int LOOKAHEAD = 7;
  localparam int COMPUTE   = 10;
  localparam int LATENCY   = LOOKAHEAD + COMPUTE;

  // 10923 / 2^16 is about 1/6, and 10923 = 21 * 512 + 171
  localparam logic signed [5:0] SIXTH_HIGH = 6'sd21;
  localparam logic signed [9:0] SIXTH_LOW  = 10'sd171;

  // ------------------------------------------------------------------------------
  // Fraction hold and look-ahead delay
  // ------------------------------------------------------------------------------

  logic [11:0] frac_hold_q;
  logic [11:0] frac_current;
  logic [11:0] frac_delay_q [LOOKAHEAD];

  assign frac_current = frac_load_i ? frac_i : frac_hold_q;

  always_ff @(posedge clk_i) begin
    frac_hold_q     <= frac_current;
    frac_delay_q[0] <= frac_current;
    for (int k = 1; k < LOOKAHEAD; k++) frac_delay_q[k] <= frac_delay_q[k-1];
  end

  // Fraction copies for the three Horner steps
  logic [11:0] frac_q [1:5];

  always_ff @(posedge clk_i) begin
    frac_q[1] <= frac_delay_q[LOOKAHEAD-1];
    for (int k = 2; k <= 5; k++) frac_q[k] <= frac_q[k-1];
  end

  logic signed [6:0] frac_low  [3];
  logic signed [6:0] frac_high [3];

  for (genvar step = 0; step < 3; step++) begin : g_frac_split
    assign frac_low[step]  = {1'b0, frac_q[2*step+1][5:0]};
    assign frac_high[step] = {1'b0, frac_q[2*step+1][11:6]};
  end

  // ------------------------------------------------------------------------------
  // Per-component interpolation
  // ------------------------------------------------------------------------------

  logic signed [15:0] component_in [2];
  logic signed [15:0] result_q     [2];
  logic               overflow     [2];

  assign component_in[0] = real_i;
  assign component_in[1] = imag_i;

  for (genvar comp = 0; comp < 2; comp++) begin : g_component

    // History y[c-1] to y[c-3]
    logic signed [15:0] history_q [1:3];

    always_ff @(posedge clk_i) begin
      history_q[1] <= component_in[comp];
      history_q[2] <= history_q[1];
      history_q[3] <= history_q[2];
    end

    // ------------------------------------------------------------------------------
    // F1 polynomial coefficients
    // ------------------------------------------------------------------------------

    logic signed [19:0] y_minus;
    logic signed [19:0] y_zero;
    logic signed [19:0] y_one;
    logic signed [19:0] y_two;

    assign y_minus = 20'(history_q[3]);
    assign y_zero  = 20'(history_q[2]);
    assign y_one   = 20'(history_q[1]);
    assign y_two   = 20'(component_in[comp]);

    logic signed [18:0] coef3_q;
    logic signed [19:0] coef2_f1_q;
    logic signed [19:0] coef1_f1_q;
    logic signed [15:0] y_zero_f1_q;

    always_ff @(posedge clk_i) begin
      coef3_q     <= 19'(y_two - y_minus + 20'sd3 * (y_zero - y_one));
      coef2_f1_q  <= 20'sd3 * (y_minus + y_one) - 20'sd6 * y_zero;
      coef1_f1_q  <= 20'sd6 * y_one - 20'sd2 * y_minus - 20'sd3 * y_zero - y_two;
      y_zero_f1_q <= history_q[2];
    end

    // ------------------------------------------------------------------------------
    // F2 and F3: t2 = a2 + rnd(a3 * f, 12)
    // ------------------------------------------------------------------------------

    // Adding 2047 to a negative product and 2048 to a positive one rounds ties
    // away from zero. The low partial product keeps bits 25:6 only, because the
    // high one is zero below bit 6, and the coefficient is added at bit 12.
    logic signed [19:0] step2_low_q;
    logic signed [25:0] step2_high_q;
    logic signed [19:0] coef2_f2_q;
    logic signed [19:0] coef1_f2_q;
    logic signed [15:0] y_zero_f2_q;

    always_ff @(posedge clk_i) begin
      step2_low_q  <= 20'((coef3_q * frac_low[0] + (coef3_q[18] ? 26'sd2047 : 26'sd2048)) >>> 6);
      step2_high_q <= coef3_q * frac_high[0];
      coef2_f2_q   <= coef2_f1_q;
      coef1_f2_q   <= coef1_f1_q;
      y_zero_f2_q  <= y_zero_f1_q;
    end

    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [26:0] step2_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [20:0] term2_q;
    logic signed [19:0] coef1_f3_q;
    logic signed [15:0] y_zero_f3_q;

    assign step2_sum = 27'(step2_high_q) + 27'(step2_low_q) + (27'(coef2_f2_q) <<< 6);

    always_ff @(posedge clk_i) begin
      term2_q     <= step2_sum[26:6];
      coef1_f3_q  <= coef1_f2_q;
      y_zero_f3_q <= y_zero_f2_q;
    end

    // ------------------------------------------------------------------------------
    // F4 and F5: t1 = a1 + rnd(t2 * f, 12)
    // ------------------------------------------------------------------------------

    logic signed [21:0] step1_low_q;
    logic signed [26:0] step1_high_q;
    logic signed [19:0] coef1_f4_q;
    logic signed [15:0] y_zero_f4_q;

    always_ff @(posedge clk_i) begin
      step1_low_q  <= 22'((term2_q * frac_low[1] + (term2_q[20] ? 28'sd2047 : 28'sd2048)) >>> 6);
      step1_high_q <= term2_q * frac_high[1];
      coef1_f4_q   <= coef1_f3_q;
      y_zero_f4_q  <= y_zero_f3_q;
    end

    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [27:0] step1_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [21:0] term1_q;
    logic signed [15:0] y_zero_f5_q;

    assign step1_sum = 28'(step1_high_q) + 28'(step1_low_q) + (28'(coef1_f4_q) <<< 6);

    always_ff @(posedge clk_i) begin
      term1_q     <= step1_sum[27:6];
      y_zero_f5_q <= y_zero_f4_q;
    end

    // ------------------------------------------------------------------------------
    // F6 and F7: t0 = a0 + rnd(t1 * f, 12)
    // ------------------------------------------------------------------------------

    // a0 = 6 y0 travels as y0 and is formed here as 3 y0, added at bit 7.
    logic signed [22:0] step0_low_q;
    logic signed [27:0] step0_high_q;
    logic signed [17:0] coef0_half_q;

    always_ff @(posedge clk_i) begin
      step0_low_q  <= 23'((term1_q * frac_low[2] + (term1_q[21] ? 29'sd2047 : 29'sd2048)) >>> 6);
      step0_high_q <= term1_q * frac_high[2];
      coef0_half_q <= 18'sd3 * 18'(y_zero_f5_q);
    end

    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [28:0] step0_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [21:0] term0_q;

    assign step0_sum = 29'(step0_high_q) + 29'(step0_low_q) + (29'(coef0_half_q) <<< 7);

    always_ff @(posedge clk_i) begin
      term0_q <= step0_sum[27:6];
    end

    // ------------------------------------------------------------------------------
    // F8 to F10: z = sat(rnd(t0 * 10923, 16))
    // ------------------------------------------------------------------------------

    logic signed [26:0] scale_high_q;
    logic signed [21:0] scale_low_q;

    always_ff @(posedge clk_i) begin
      scale_high_q <= term0_q * SIXTH_HIGH;
      scale_low_q  <= 22'((term0_q * SIXTH_LOW + (term0_q[21] ? 30'sd32767 : 30'sd32768)) >>> 8);
    end

    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [29:0] scale_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [21:0] scaled_q;

    assign scale_sum = (30'(scale_high_q) <<< 1) + 30'(scale_low_q);

    always_ff @(posedge clk_i) begin
      scaled_q <= scale_sum[29:8];
    end

    assign overflow[comp] = (scaled_q > 22'sd32767) | (scaled_q < -22'sd32768);

    always_ff @(posedge clk_i) begin
      if (scaled_q > 22'sd32767) begin
        result_q[comp] <= 16'h7fff;
      end else if (scaled_q < -22'sd32768) begin
        result_q[comp] <= 16'h8000;
      end else begin
        result_q[comp] <= scaled_q[15:0];
      end
    end

  end

  assign real_o = result_q[0];
  assign imag_o = result_q[1];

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

  // ------------------------------------------------------------------------------
  // Saturation
  // ------------------------------------------------------------------------------

  // A point reads y[c+4] to y[c+7], which stand at the input and in the
  // history when its valid bit leaves the look-ahead delay. Its own rescale
  // saturates one stage ahead of the output. The flag registers keep out of
  // the _q names that the slice script places.
  logic input_saturated_history [1:3];

  always_ff @(posedge clk_i) begin
    input_saturated_history[1] <= saturated_i;
    input_saturated_history[2] <= input_saturated_history[1];
    input_saturated_history[3] <= input_saturated_history[2];
  end

  logic input_saturated;
  logic output_saturated;

  assign input_saturated  = saturated_i | input_saturated_history[1] | input_saturated_history[2] | input_saturated_history[3];
  assign output_saturated = overflow[0] | overflow[1];

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      saturated_o <= 1'b0;
    end else begin
      saturated_o <= (valid_q[LOOKAHEAD-1] & input_saturated) | (valid_q[LATENCY-2] & output_saturated);
    end
  end

endmodule
