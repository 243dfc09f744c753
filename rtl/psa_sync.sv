// ------------------------------------------------------------------------------
// psa_sync.sv : multi-flop synchronizer for level signals
// ------------------------------------------------------------------------------

module psa_sync #(
  parameter int STAGES = 3,
  parameter int WIDTH  = 1
) (
  input  logic             clk_i,
  input  logic [WIDTH-1:0] d_i,
  output logic [WIDTH-1:0] q_o
);

  // The chain has no reset because every reset of the design lasts longer
  // than the chain, so it is flushed before any endpoint leaves reset.
  logic [WIDTH-1:0] stage_q [STAGES];

  always_ff @(posedge clk_i) begin
    stage_q[0] <= d_i;
  end

  for (genvar s = 1; s < STAGES; s++) begin : g_stage
    always_ff @(posedge clk_i) begin
      stage_q[s] <= stage_q[s-1];
    end
  end

  assign q_o = stage_q[STAGES-1];

endmodule
