// ------------------------------------------------------------------------------
// psa_compare.sv : reference capture and point deviation
// ------------------------------------------------------------------------------

module psa_compare #(
  parameter int TAG_WIDTH = 25
) (
  input  logic                  clk_i,
  input  logic                  rst_i,

  input  logic                  valid_i,
  input  logic [TAG_WIDTH-1:0]  tag_i,
  input  logic [15:0]           mag_i,
  input  logic [15:0]           phase_i,

  output logic                  valid_o,
  output logic [TAG_WIDTH-1:0]  tag_o,
  output logic signed [15:0]    amp_dev_o,
  output logic signed [15:0]    ph_dev_o,
  output logic                  saturated_o
);

  // Tag fields: burst in 11:0, point in 21:12, reference flag in 23
  localparam int POINT_LSB     = 12;
  localparam int REFERENCE_BIT = 23;

  localparam int BANKS   = 4;
  localparam int LATENCY = 4;

  // ------------------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------------------

  logic                 in_valid_q;
  logic [TAG_WIDTH-1:0] in_tag_q;
  logic [15:0]          in_mag_q;
  logic [15:0]          in_phase_q;
  logic [9:0]           in_point;
  logic                 in_reference;

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= valid_i;
    end
  end

  always_ff @(posedge clk_i) begin
    in_tag_q   <= tag_i;
    in_mag_q   <= mag_i;
    in_phase_q <= phase_i;
  end

  assign in_point     = in_tag_q[POINT_LSB +: 10];
  assign in_reference = in_tag_q[REFERENCE_BIT];

  // ------------------------------------------------------------------------------
  // Reference banks
  // ------------------------------------------------------------------------------

  // Point p lives in bank p[9:8] at address p[7:0]. A point needs exactly one
  // access, so the address and write data flip-flops are common to the four
  // banks and only the enable is per bank.
  logic        port_ce_q [BANKS];
  logic        port_we_q;
  logic [7:0]  port_addr_q;
  logic [31:0] port_wd_q;
  logic [31:0] bank_rd     [BANKS];
  logic [31:0] bank_data_q [BANKS];

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      for (int b = 0; b < BANKS; b++) port_ce_q[b] <= 1'b0;
      port_we_q <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) port_ce_q[b] <= in_valid_q && in_point[9:8] == 2'(b);
      port_we_q <= in_valid_q && in_reference;
    end
  end

  always_ff @(posedge clk_i) begin
    if (in_valid_q) begin
      port_addr_q <= in_point[7:0];
      port_wd_q   <= {in_phase_q, in_mag_q};
    end
  end

  // Read data is registered at its bank before any logic.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic read_here_q;

    psa_sram_256x32 u_bank (
      .clk_i  (clk_i),
      .ce_i   (port_ce_q[b]),
      .we_i   (port_we_q),
      .addr_i (port_addr_q),
      .wd_i   (port_wd_q),
      .rd_o   (bank_rd[b])
    );

    always_ff @(posedge clk_i) begin
      if (rst_i) begin
        read_here_q <= 1'b0;
      end else begin
        read_here_q <= port_ce_q[b] && !port_we_q;
      end
    end

    always_ff @(posedge clk_i) begin
      if (read_here_q) begin
        bank_data_q[b] <= bank_rd[b];
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Point pipeline
  // ------------------------------------------------------------------------------

  logic                 pipe_valid_q [LATENCY];
  logic [TAG_WIDTH-1:0] pipe_tag_q   [LATENCY];
  logic [15:0]          pipe_mag_q   [LATENCY];
  logic [15:0]          pipe_phase_q [LATENCY];

  // Reference points stop here.
  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      for (int k = 0; k < LATENCY; k++) pipe_valid_q[k] <= 1'b0;
    end else begin
      pipe_valid_q[0] <= in_valid_q && !in_reference;
      for (int k = 1; k < LATENCY; k++) pipe_valid_q[k] <= pipe_valid_q[k-1];
    end
  end

  always_ff @(posedge clk_i) begin
    pipe_tag_q[0]   <= in_tag_q;
    pipe_mag_q[0]   <= in_mag_q;
    pipe_phase_q[0] <= in_phase_q;
    for (int k = 1; k < LATENCY; k++) begin
      pipe_tag_q[k]   <= pipe_tag_q[k-1];
      pipe_mag_q[k]   <= pipe_mag_q[k-1];
      pipe_phase_q[k] <= pipe_phase_q[k-1];
    end
  end

  // ------------------------------------------------------------------------------
  // Deviation
  // ------------------------------------------------------------------------------

  // The bank is selected one stage ahead of the subtraction.
  logic [1:0]         select_bank;
  logic [31:0]        reference_q;
  logic signed [16:0] amp_difference;
  logic signed [15:0] amp_dev;
  logic [15:0]        ph_dev;

  assign select_bank = pipe_tag_q[LATENCY-2][POINT_LSB+8 +: 2];

  always_ff @(posedge clk_i) begin
    reference_q <= bank_data_q[select_bank];
  end

  assign amp_difference = $signed({1'b0, pipe_mag_q[LATENCY-1]}) - $signed({1'b0, reference_q[15:0]});
  assign ph_dev         = pipe_phase_q[LATENCY-1] - reference_q[31:16];

  always_comb begin
    if (amp_difference > 17'sd32767) begin
      amp_dev = 16'sh7FFF;
    end else if (amp_difference < -17'sd32768) begin
      amp_dev = 16'sh8000;
    end else begin
      amp_dev = amp_difference[15:0];
    end
  end

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      valid_o <= 1'b0;
    end else begin
      valid_o <= pipe_valid_q[LATENCY-1];
    end
  end

  // Saturation of a measured point, beside its deviation
  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      saturated_o <= 1'b0;
    end else begin
      saturated_o <= pipe_valid_q[LATENCY-1] & ((amp_difference > 17'sd32767) | (amp_difference < -17'sd32768));
    end
  end

  always_ff @(posedge clk_i) begin
    tag_o     <= pipe_tag_q[LATENCY-1];
    amp_dev_o <= amp_dev;
    ph_dev_o  <= ph_dev;
  end

endmodule
