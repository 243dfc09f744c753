// ------------------------------------------------------------------------------
// psa_nco.sv : two-phase NCO with quarter-wave table
// ------------------------------------------------------------------------------

module psa_nco (
  input  logic                  clk_i,

  input  logic                  restart_i,
  input  logic [31:0]           tuning_i,

  output logic signed [15:0]    sin0_o,
  output logic signed [15:0]    cos0_o,
  output logic signed [15:0]    sin1_o,
  output logic signed [15:0]    cos1_o
);

  import psa_nco_table::quarter_sine;

  // Cycles from the restart cycle to the carriers of its two samples
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 3;
  /* verilator lint_on UNUSEDPARAM */

  // ------------------------------------------------------------------------------
  // Phase accumulator
  // ------------------------------------------------------------------------------

  // Sample 0 of the restart cycle takes phase 0 and sample 1 takes the tuning
  // word, so the accumulator is bypassed in that cycle. The accumulator steps
  // by twice the tuning word and keeps no bit 0, which is always zero.
  logic [31:1] phase_q;
  logic [31:1] phase0;
  logic [31:0] phase1_running;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] phase1;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [9:0]  theta_q [2];

  assign phase0         = restart_i ? 31'd0 : phase_q;
  assign phase1_running = {phase_q, 1'b0} + tuning_i;
  assign phase1         = restart_i ? tuning_i : phase1_running;

  always_ff @(posedge clk_i) begin
    phase_q    <= phase0 + tuning_i[30:0];
    theta_q[0] <= phase0[31:22];
    theta_q[1] <= phase1[31:22];
  end

  // ------------------------------------------------------------------------------
  // Table lookup and sign
  // ------------------------------------------------------------------------------

  logic signed [15:0] sin_q [2];
  logic signed [15:0] cos_q [2];

  for (genvar phase = 0; phase < 2; phase++) begin : g_phase
    logic [7:0]  sin_index;
    logic [14:0] sin_magnitude_q;
    logic [14:0] cos_magnitude_q;
    logic        sin_negative_q;
    logic        cos_negative_q;

    // Odd quadrants read the table backwards, and cosine reads it mirrored
    assign sin_index = theta_q[phase][8] ? ~theta_q[phase][7:0] : theta_q[phase][7:0];

    always_ff @(posedge clk_i) begin
      sin_magnitude_q <= quarter_sine(sin_index);
      cos_magnitude_q <= quarter_sine(~sin_index);
      sin_negative_q  <= theta_q[phase][9];
      cos_negative_q  <= theta_q[phase][9] ^ theta_q[phase][8];
    end

    always_ff @(posedge clk_i) begin
      sin_q[phase] <= sin_negative_q ? -16'(sin_magnitude_q) : 16'(sin_magnitude_q);
      cos_q[phase] <= cos_negative_q ? -16'(cos_magnitude_q) : 16'(cos_magnitude_q);
    end
  end

  assign sin0_o = sin_q[0];
  assign cos0_o = cos_q[0];
  assign sin1_o = sin_q[1];
  assign cos1_o = cos_q[1];

endmodule
