// ------------------------------------------------------------------------------
// psa_dig_if.sv : digitizer port registers
// ------------------------------------------------------------------------------

module psa_dig_if #(
  parameter int PATHS = 2
) (
  input  logic                 clk_i,
  input  logic                 rst_i,

  input  logic [95:0]          dig_data_i,
  input  logic [3:0]           dig_trig_i,
  input  logic [47:0]          dig_frac_i,
  output logic [3:0]           dig_trig_en_o,

  output logic [95:0]          data_o,
  output logic [3:0]           trig_o,
  output logic [47:0]          frac_o,
  input  logic [4*PATHS-1:0]   trig_en_i
);

  // ------------------------------------------------------------------------------
  // Input capture
  // ------------------------------------------------------------------------------

  // The inputs arrive with a third of the cycle left, so they are captured
  // with no logic in front of the flip-flops and carry no reset.
  always_ff @(posedge clk_i) begin
    data_o <= dig_data_i;
    trig_o <= dig_trig_i;
    frac_o <= dig_frac_i;
  end

  // ------------------------------------------------------------------------------
  // Trigger enable output
  // ------------------------------------------------------------------------------

  logic [3:0] trig_en_any;

  always_comb begin
    trig_en_any = 4'd0;
    for (int path = 0; path < PATHS; path++) trig_en_any |= trig_en_i[4*path +: 4];
  end

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      dig_trig_en_o <= 4'd0;
    end else begin
      dig_trig_en_o <= trig_en_any;
    end
  end

endmodule
