// ------------------------------------------------------------------------------
// psa_chan_sel.sv : per-path digitizer channel select
// ------------------------------------------------------------------------------

module psa_chan_sel (
  input  logic                 clk_i,
  input  logic                 rst_i,

  input  logic [1:0]           channel_i,
  input  logic [95:0]          data_i,
  input  logic [3:0]           trig_i,
  input  logic [47:0]          frac_i,

  output logic signed [11:0]   sample0_o,
  output logic signed [11:0]   sample1_o,
  output logic                 trig_o,
  output logic [11:0]          frac_o
);

  always_ff @(posedge clk_i) begin
    sample0_o <= data_i[24*channel_i +: 12];
    sample1_o <= data_i[24*channel_i + 12 +: 12];
    frac_o    <= frac_i[12*channel_i +: 12];
  end

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      trig_o <= 1'b0;
    end else begin
      trig_o <= trig_i[channel_i];
    end
  end

endmodule
