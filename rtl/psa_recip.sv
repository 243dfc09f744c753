// ------------------------------------------------------------------------------
// psa_recip.sv : per-burst reciprocal 1/n, radix-8 divider
// ------------------------------------------------------------------------------

module psa_recip #(
  parameter int DEPTH = 8
) (
  input  logic        clk_i,
  input  logic        rst_i,
  input  logic        clear_i,

  input  logic        start_i,
  input  logic [11:0] burst_i,

  input  logic        take_i,
  output logic        ready_o,
  output logic [17:0] recip_o
);

  // r = floor((2^19 + n) / 2n). The dividend 2^19 + n is 10 followed by the
  // 18 bits of n, and the quotient never exceeds 2^17, so the division starts
  // with a remainder of 2 and retires three quotient bits in each of six steps.
  localparam int STEPS = 6;

  // Bits of a pointer into the result queue
  function automatic int pointer_width(input int entries);
    int width;
    width = 1;
    while ((1 << width) < entries) begin
      width = width + 1;
    end
    return width;
  endfunction

  localparam int PTR_WIDTH = pointer_width(DEPTH);

  // ------------------------------------------------------------------------------
  // Divider
  // ------------------------------------------------------------------------------

  logic        busy_q;
  logic [2:0]  step_q;
  logic        last_step;
  logic        done;

  logic [12:0] divisor_1_q;
  logic [14:0] divisor_3_q;
  logic [15:0] divisor_5_q;
  logic [15:0] divisor_7_q;
  logic [12:0] remainder_q;
  logic [17:0] dividend_q;
  logic [14:0] quotient_q;

  assign last_step = step_q == 3'(STEPS - 1);
  assign done      = busy_q && last_step;

  always_ff @(posedge clk_i) begin
    if (rst_i || clear_i) begin
      busy_q <= 1'b0;
      step_q <= 3'd0;
    end else if (start_i) begin
      busy_q <= 1'b1;
      step_q <= 3'd0;
    end else if (busy_q) begin
      busy_q <= !last_step;
      step_q <= step_q + 3'd1;
    end
  end

  // Trial subtraction of every multiple k of the divisor from 8R plus the
  // next three dividend bits. The multiples rise with k, so the results that
  // stay non-negative form a run from k = 1 and their count is the digit.
  logic [15:0] partial;
  logic [15:0] multiple   [8];
  logic [16:0] difference [8];
  logic [7:0]  fits;
  logic [2:0]  digit;
  logic [12:0] remainder_next;

  assign partial = {remainder_q, dividend_q[17:15]};

  always_comb begin
    multiple[0] = 16'd0;
    multiple[1] = 16'(divisor_1_q);
    multiple[2] = {2'b00, divisor_1_q, 1'b0};
    multiple[3] = 16'(divisor_3_q);
    multiple[4] = {1'b0, divisor_1_q, 2'b00};
    multiple[5] = divisor_5_q;
    multiple[6] = {divisor_3_q, 1'b0};
    multiple[7] = divisor_7_q;
    for (int k = 0; k < 8; k++) begin
      difference[k] = {1'b0, partial} - {1'b0, multiple[k]};
      fits[k]       = !difference[k][16];
    end
  end

  always_comb begin
    digit = 3'd0;
    for (int k = 1; k < 8; k++) begin
      if (fits[k]) digit = 3'(k);
    end
    remainder_next = difference[digit][12:0];
  end

  // The multiples 2n, 6n, 10n and 14n are formed once when the burst starts.
  always_ff @(posedge clk_i) begin
    if (start_i) begin
      divisor_1_q <= {burst_i, 1'b0};
      divisor_3_q <= 15'({burst_i, 1'b0}) + 15'({burst_i, 2'b00});
      divisor_5_q <= 16'({burst_i, 1'b0}) + 16'({burst_i, 3'b000});
      divisor_7_q <= 16'({burst_i, 4'b0000}) - 16'({burst_i, 1'b0});
      remainder_q <= 13'd2;
      dividend_q  <= 18'(burst_i);
    end else if (busy_q) begin
      remainder_q <= remainder_next;
      dividend_q  <= {dividend_q[14:0], 3'b000};
      quotient_q  <= {quotient_q[11:0], digit};
    end
  end

  // ------------------------------------------------------------------------------
  // Result queue
  // ------------------------------------------------------------------------------

  // Results wait here from the trigger until the last point of their burst
  // has passed the Welford unit.
  logic [17:0]          result_q [DEPTH];
  logic [PTR_WIDTH-1:0] write_ptr_q;
  logic [PTR_WIDTH-1:0] read_ptr_q;
  logic [PTR_WIDTH:0]   count_q;
  logic                 push;
  logic                 pop;

  assign push = done;
  assign pop  = take_i && count_q != '0;

  always_ff @(posedge clk_i) begin
    if (rst_i || clear_i) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= (write_ptr_q == PTR_WIDTH'(DEPTH - 1)) ? '0 : write_ptr_q + 1'b1;
      end
      if (pop) begin
        read_ptr_q <= (read_ptr_q == PTR_WIDTH'(DEPTH - 1)) ? '0 : read_ptr_q + 1'b1;
      end
      count_q <= count_q + (PTR_WIDTH+1)'(push) - (PTR_WIDTH+1)'(pop);
    end
  end

  always_ff @(posedge clk_i) begin
    if (push) begin
      result_q[write_ptr_q] <= {quotient_q, digit};
    end
  end

  assign ready_o = count_q != '0;
  assign recip_o = result_q[read_ptr_q];

  // A start is allowed in the last step of the previous division, and the
  // queue depth must cover every burst between its trigger and its last point.
  // The checks wait for the first reset, since the state means nothing before
  // it, and the flag's declared start value holds under a random start.
// synthesis translate_off
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_i) begin
    if (reset_seen && !rst_i && !clear_i) begin
      assert (!(start_i && busy_q && !last_step));
      assert (!(push && !pop && count_q == (PTR_WIDTH+1)'(DEPTH)));
      assert (!(take_i && count_q == '0));
    end
  end
// synthesis translate_on

endmodule
