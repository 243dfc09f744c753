// ------------------------------------------------------------------------------
// psa_tb_apb.sv : APB requester with protocol checks
// ------------------------------------------------------------------------------

`timescale 1ns / 1ps

module psa_tb_apb
  import psa_tb_pkg::*;
(
  input  logic        pclk_i,
  input  logic        presetn_i,
  output logic        psel_o,
  output logic        penable_o,
  output logic        pwrite_o,
  output logic [11:0] paddr_o,
  output logic [31:0] pwdata_o,
  input  logic [31:0] prdata_i,
  input  logic        pready_i,
  input  logic        pslverr_i
);

  localparam int TIMEOUT_CYCLES = 2000;

  // Request and response of the one transfer process, which also judges
  // the response, so that each call stays small
  int          requested = 0;
  int          served    = 0;
  bit          request_write;
  logic [11:0] request_addr;
  logic [31:0] request_data;
  bit          request_immediate;
  expect_t     request_expect;
  logic [31:0] request_mask;
  logic [31:0] request_value;
  logic [31:0] response_data;
  outcome_t    response;

  // A requester that shares the APB reset drops its transfer at the reset.
  // With abandon_on_reset clear, the transfer is held through the reset.
  bit      abandon_on_reset = 1;
  realtime setup_time = 0.0;
  realtime done_time  = 0.0;

  initial begin
    psel_o    = 1'b0;
    penable_o = 1'b0;
    pwrite_o  = 1'b0;
    paddr_o   = '0;
    pwdata_o  = '0;
    request_write     = 0;
    request_addr      = '0;
    request_data      = '0;
    request_immediate = 0;
    request_expect    = EXPECT_ANY;
    request_mask      = '0;
    request_value     = '0;
    response_data     = '0;
    response          = DONE_OK;
  end

  // ------------------------------------------------------------------------------
  // Transfers
  // ------------------------------------------------------------------------------

  int      waited = 0;
  realtime reset_edge_time = -1.0e6;

  // Both edges are named, because Verilator misses a plain change of a
  // signal that only class code writes.
  always @(posedge presetn_i or negedge presetn_i)
    reset_edge_time = $realtime;

  // Inputs are driven on the falling edge, and the completer's outputs are
  // read 1 ns later, so that a PREADY that follows PENABLE within the cycle
  // is seen as well as a registered one. An immediate transfer starts when
  // it is requested, to place it in the first cycle after a reset.
  initial begin
    forever begin
      wait (requested != served);
      response_data = '0;
      response = ABANDONED;
      if (!request_immediate)
        @(negedge pclk_i);
      psel_o    = 1'b1;
      penable_o = 1'b0;
      pwrite_o  = request_write;
      paddr_o   = request_addr;
      pwdata_o  = request_write ? request_data : 32'($urandom);
      setup_time = $realtime;

      @(negedge pclk_i);
      penable_o = 1'b1;
      waited = 0;
      forever begin
        #1;
        if (pready_i === 1'b1) begin
          if (presetn_i === 1'b1 && $isunknown(pslverr_i))
            fail($sformatf("APB: PSLVERR unknown at %03h", request_addr));
          if (presetn_i === 1'b1 && !request_write && $isunknown(prdata_i))
            fail($sformatf("APB: PRDATA unknown at %03h", request_addr));
          response_data = prdata_i;
          response = pslverr_i ? DONE_ERROR : DONE_OK;
          break;
        end
        if (presetn_i !== 1'b1 && abandon_on_reset) begin
          response = ABANDONED;
          break;
        end
        if (presetn_i === 1'b1 && pready_i !== 1'b0)
          fail($sformatf("APB: PREADY unknown at %03h", request_addr));
        waited++;
        if (waited > TIMEOUT_CYCLES) begin
          fail($sformatf("APB: no PREADY within %0d cycles at %03h", TIMEOUT_CYCLES, request_addr));
          break;
        end
        @(negedge pclk_i);
      end

      // The transfer completes on the next rising edge
      if (response != ABANDONED)
        @(posedge pclk_i);
      done_time = $realtime;
      judge();
      #0.5;
      psel_o    = 1'b0;
      penable_o = 1'b0;
      served++;
    end
  end

  function automatic string outcome_name(outcome_t outcome);
    case (outcome)
      DONE_OK:    return "OK";
      DONE_ERROR: return "PSLVERR";
      default:    return "abandoned";
    endcase
  endfunction

  // Wait states that the completer may insert. Arm and abort wait for the
  // core, and a STATUS or MISSED read after an APB reset waits for the first
  // snapshot. Every other access has none. All complete within 16 cycles of
  // their setup phase, counted here from the end of any reset.
  function automatic void judge_wait(string what);
    bit      in_path;
    bit      command;
    bit      status_read;
    realtime since_reset;
    in_path     = request_addr >= PATH_BASE && request_addr < PATH_BASE + PATH_STRIDE * PATHS;
    command     = in_path && request_write && request_addr[5:2] == REG_CONTROL[5:2] && request_data[1:0] != 2'b00;
    status_read = in_path && !request_write
                  && (request_addr[5:2] == REG_STATUS[5:2] || request_addr[5:2] == REG_MISSED[5:2]);
    since_reset = setup_time - reset_edge_time;
    if (presetn_i !== 1'b1 || since_reset < 0.0)
      return;
    if (since_reset > 5.0 * APB_PERIOD_NS && !command && !status_read && waited != 0)
      fail($sformatf("%s: %0d wait states", what, waited));
    if (since_reset > 20.0 * APB_PERIOD_NS && status_read && waited != 0)
      fail($sformatf("%s: %0d wait states", what, waited));
    if (done_time - setup_time > (COMMAND_APB_CYCLES + 1.5) * APB_PERIOD_NS && since_reset > 5.0 * APB_PERIOD_NS)
      fail($sformatf("%s: took %0.0f ns", what, done_time - setup_time));
  endfunction

  function automatic void judge();
    string what;
    what = request_write ? $sformatf("write %08h to %03h", request_data, request_addr)
                         : $sformatf("read of %03h", request_addr);
    if (response != ABANDONED)
      judge_wait(what);
    if (request_expect == EXPECT_OK && response != DONE_OK)
      fail($sformatf("%s: expected OK, got %s", what, outcome_name(response)));
    if (request_expect == EXPECT_ERROR && response != DONE_ERROR)
      fail($sformatf("%s: expected PSLVERR, got %s", what, outcome_name(response)));
    if (!request_write && response != ABANDONED && (response_data & request_mask) !== (request_value & request_mask))
      fail($sformatf("%s: expected %08h, got %08h (mask %08h)", what, request_value, response_data, request_mask));
  endfunction

  // ------------------------------------------------------------------------------
  // Calls
  // ------------------------------------------------------------------------------

  // A read is checked against value where mask is set
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                        input expect_t expected, input logic [31:0] value, input logic [31:0] mask,
                        input bit immediate, output logic [31:0] rdata, output outcome_t outcome);
    request_write     = write;
    request_addr      = addr;
    request_data      = data;
    request_expect    = expected;
    request_value     = value;
    request_mask      = mask;
    request_immediate = immediate;
    requested++;
    wait (served == requested);
    rdata   = response_data;
    outcome = response;
  endtask

endmodule
