// ------------------------------------------------------------------------------
// psa_tb_digitizer.sv : digitizer stimulus and trigger enable checks
// ------------------------------------------------------------------------------

`timescale 1ns / 1ps

module psa_tb_digitizer
  import psa_tb_pkg::*;
(
  input  logic        clk_i,
  input  int          cycle_i,
  input  logic [3:0]  trig_en_i,
  output logic [95:0] data_o,
  output logic [3:0]  trig_o,
  output logic [47:0] frac_o,
  output bit          finished_o [PATHS]
);

  // A path is idle (its channel carries noise), filling (zeros from the arm
  // write until its trigger enable rises), playing its case, or in the tail
  // (zeros after the last line). Quiet and noise drive zeros or noise without
  // any check, for the time in which a reset's outcome is still open.
  typedef enum int {IDLE, FILLING, PLAYING, TAIL, QUIET, NOISE} state_t;

  localparam int ENABLE_TIMEOUT = 4000;

  state_t  state            [PATHS];
  int      channel          [PATHS];
  int      line             [PATHS];
  int      arm_cycle        [PATHS];
  realtime rise_time        [PATHS];
  int      rise_cycle       [PATHS];
  bit      enable           [PATHS];
  int      fall_cycle       [PATHS];
  int      window_end       [PATHS];
  int      accepted         [PATHS];
  int      missed           [PATHS];
  int      measured_trigger [PATHS];
  int      last_trigger     [PATHS];
  realtime measured_time    [PATHS];
  realtime last_time        [PATHS];
  int      quiet_until      [PATHS];
  bit      hold_trigger     [PATHS];
  bit      add_missed       [PATHS];
  int      noise_cycles     [PATHS];
  bit      blind            [PATHS];

  bit     checking      = 0;
  int     noise_trigger = 4;
  int     fill_latency_min = 1 << 30;
  int     fill_latency_max = 0;

  initial begin
    data_o = '0;
    trig_o = '0;
    frac_o = '0;
    for (int p = 0; p < PATHS; p++) begin
      state[p]            = IDLE;
      channel[p]          = p;
      line[p]             = 0;
      arm_cycle[p]        = 0;
      rise_time[p]        = 0.0;
      rise_cycle[p]       = 0;
      enable[p]           = 0;
      fall_cycle[p]       = 0;
      window_end[p]       = 0;
      accepted[p]         = 0;
      missed[p]           = 0;
      measured_trigger[p] = 0;
      last_trigger[p]     = 0;
      measured_time[p]    = 0.0;
      last_time[p]        = 0.0;
      quiet_until[p]      = 0;
      hold_trigger[p]     = 0;
      add_missed[p]       = 0;
      noise_cycles[p]     = 0;
      blind[p]            = 0;
      finished_o[p]       = 0;
    end
  end

  // ------------------------------------------------------------------------------
  // Control from the test
  // ------------------------------------------------------------------------------

  function automatic void start(int path);
    state[path]            = FILLING;
    line[path]             = 0;
    arm_cycle[path]        = cycle_i;
    rise_time[path]        = 0.0;
    enable[path]           = 0;
    fall_cycle[path]       = 1 << 30;
    window_end[path]       = 0;
    accepted[path]         = 0;
    missed[path]           = 0;
    measured_trigger[path] = 0;
    last_trigger[path]     = 0;
    slot_added[path]       = 0;
  endfunction

  // Back to noise. The trigger enable is checked low from the given cycle on.
  function automatic void stop(int path, int settle);
    state[path]       = IDLE;
    quiet_until[path] = cycle_i + settle;
  endfunction

  function automatic void quiet(int path);
    state[path] = QUIET;
  endfunction

  function automatic void noise(int path);
    state[path] = NOISE;
  endfunction

  function automatic bit finished(int path);
    return (state[path] == PLAYING || state[path] == TAIL) && accepted[path] == slot_case[path].bursts + 1
           && cycle_i >= last_trigger[path] + slot_case[path].window;
  endfunction

  function automatic bit measuring(int path);
    return state[path] == FILLING || state[path] == PLAYING || state[path] == TAIL;
  endfunction

  // ------------------------------------------------------------------------------
  // Per cycle
  // ------------------------------------------------------------------------------

  // Outputs are read and inputs driven at the falling edge: a value driven
  // here is presented in the cycle whose enable was just read.
  logic [95:0] data_next;
  logic [3:0]  trig_next;
  logic [47:0] frac_next;
  bit          expect_enable [CHANNELS];
  bit          enable_known  [CHANNELS];

  always @(negedge clk_i) begin
    for (int c = 0; c < CHANNELS; c++) begin
      data_next[24*c +: 24] = 24'($urandom);
      trig_next[c]          = ($urandom % noise_trigger) == 0;
      frac_next[12*c +: 12] = 12'($urandom);
      expect_enable[c]      = 0;
      enable_known[c]       = 1;
    end

    for (int p = 0; p < PATHS; p++) begin
      int c;
      c = channel[p];
      case (state[p])
        IDLE: begin
          if (cycle_i < quiet_until[p])
            enable_known[c] = 0;
        end

        QUIET: begin
          enable_known[c] = 0;
          data_next[24*c +: 24] = '0;
          trig_next[c] = 1'b0;
        end

        NOISE: begin
          enable_known[c] = 0;
        end

        // Noise is allowed in the first cycles after the arm when the test
        // knows that they fall before the fill (the phase origin).
        FILLING: begin
          if (cycle_i - arm_cycle[p] >= noise_cycles[p])
            data_next[24*c +: 24] = '0;
          trig_next[c] = hold_trigger[p];
          if (trig_en_i[c] === 1'b1) begin
            state[p]      = PLAYING;
            line[p]       = FILL;
            rise_time[p]  = $realtime;
            rise_cycle[p] = cycle_i;
            enable[p]     = 1;
            if (cycle_i - arm_cycle[p] < fill_latency_min)
              fill_latency_min = cycle_i - arm_cycle[p];
            if (cycle_i - arm_cycle[p] > fill_latency_max)
              fill_latency_max = cycle_i - arm_cycle[p];
          end
          else begin
            enable_known[c] = 0;
            if (cycle_i - arm_cycle[p] > ENABLE_TIMEOUT) begin
              fail($sformatf("path %0d: trigger enable not raised within %0d cycles of the arm", p, ENABLE_TIMEOUT));
              state[p] = IDLE;
            end
          end
        end

        default: ;
      endcase

      if (cycle_i >= fall_cycle[p])
        enable[p] = 0;

      // The case plays on while its enable may fall at any time
      if (blind[p])
        enable_known[c] = 0;

      // Play one line and judge its trigger as the path must
      if (state[p] == PLAYING) begin
        logic [39:0] word;
        word = slot_stim[p][line[p]];
        data_next[24*c +: 24] = word[23:0];
        frac_next[12*c +: 12] = word[35:24];
        trig_next[c]          = word[36];
        expect_enable[c]      = expect_enable[c] | enable[p];

        // A trigger added inside an open window must only count as missed
        if (!word[36] && add_missed[p] && enable[p] && accepted[p] > 0 && cycle_i < window_end[p]) begin
          trig_next[c] = 1'b1;
          missed[p]++;
          slot_added[p]++;
        end

        if (word[36] && enable[p]) begin
          if (accepted[p] > 0 && cycle_i < window_end[p]) begin
            missed[p]++;
          end
          else begin
            if (accepted[p] == 1) begin
              measured_trigger[p] = cycle_i;
              measured_time[p] = $realtime;
            end
            last_trigger[p] = cycle_i;
            last_time[p] = $realtime;
            window_end[p] = cycle_i + slot_case[p].window;
            accepted[p]++;
            if (accepted[p] == slot_case[p].bursts + 1)
              fall_cycle[p] = cycle_i + ENABLE_FALL;
          end
        end
        line[p]++;
        if (line[p] >= slot_case[p].lines)
          state[p] = TAIL;
      end
      else if (state[p] == TAIL) begin
        data_next[24*c +: 24] = '0;
        trig_next[c] = 1'b0;
        expect_enable[c] = expect_enable[c] | enable[p];
      end
    end

    // Trigger enables
    if (checking) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (enable_known[c] && trig_en_i[c] !== expect_enable[c])
          fail($sformatf("dig_trig_en_o[%0d] is %b, expected %b (cycle %0d)", c, trig_en_i[c], expect_enable[c], cycle_i));
      end
    end

    for (int p = 0; p < PATHS; p++)
      finished_o[p] = finished(p);

    data_o <= data_next;
    trig_o <= trig_next;
    frac_o <= frac_next;
  end

endmodule
