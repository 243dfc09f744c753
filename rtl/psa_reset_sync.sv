// ------------------------------------------------------------------------------
// psa_reset_sync.sv : raw active-low reset to synchronous reset
// ------------------------------------------------------------------------------

module psa_reset_sync (
  input  logic clk_i,
  input  logic rst_ni,
  output logic rst_o
);

  // The scan flip-flops have no asynchronous reset, so the raw pin is sampled
  // like any other asynchronous input. Assertion and release both reach rst_o
  // on the third rising edge of clk_i after the pin changes.
  logic [2:0] stage_q;

  always_ff @(posedge clk_i) begin
    stage_q[0] <= rst_ni;
    stage_q[1] <= stage_q[0];
    stage_q[2] <= stage_q[1];
  end

  assign rst_o = ~stage_q[2];

endmodule
