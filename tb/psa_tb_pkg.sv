// ------------------------------------------------------------------------------
// psa_tb_pkg.sv : testbench constants, case store and error log
// ------------------------------------------------------------------------------

`timescale 1ns / 1ps

package psa_tb_pkg;

  // ------------------------------------------------------------------------------
  // Design constants
  // ------------------------------------------------------------------------------

  localparam int PATHS    = 2;
  localparam int CHANNELS = 4;
  localparam int FILL     = 8;

  // The path enable is 0 from this many cycles after the trigger of burst N
  localparam int ENABLE_FALL = 4;

  // Register map, revision 2
  localparam int          REVISION     = 2;
  localparam logic [31:0] ID_VALUE     = 32'h5053_4100 | (REVISION << 4) | PATHS;
  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] PATH_BASE    = 12'h100;
  localparam logic [11:0] PATH_STRIDE  = 12'h040;
  localparam logic [11:0] REG_CONTROL  = 12'h00;
  localparam logic [11:0] REG_CHANNEL  = 12'h04;
  localparam logic [11:0] REG_TUNING   = 12'h08;
  localparam logic [11:0] REG_WINDOW   = 12'h0C;
  localparam logic [11:0] REG_BURSTS   = 12'h10;
  localparam logic [11:0] REG_STATUS   = 12'h14;
  localparam logic [11:0] REG_MISSED   = 12'h18;

  localparam logic [31:0] CONTROL_ARM   = 32'h1;
  localparam logic [31:0] CONTROL_ABORT = 32'h2;

  localparam int STATUS_BUSY     = 0;
  localparam int STATUS_REF_DONE = 1;
  localparam int STATUS_DONE     = 2;
  localparam int STATUS_IN_RESET = 3;
  localparam int STATUS_SATURATED = 4;

  // Bits of STATUS that read as 0
  localparam logic [31:0] STATUS_UNUSED = 32'hF000_FFE0;

  // A saturation of point k of a burst triggered in port cycle t is in every
  // snapshot from core cycle t + k + FLAG_CYCLES on, and the status copy is at
  // most COPY_AGE_NS old when a read starts.
  localparam int  FLAG_CYCLES = 54;
  localparam real COPY_AGE_NS = 160.0;

  localparam logic [15:0] HEADER_MARKER = 16'hFFFF;

  // Header bit 16 carries the saturation flag, and the next packet's header
  // follows the last beat of the one before within this many core cycles
  localparam int HEADER_SATURATED = 16;
  localparam int FOLLOW_CYCLES    = 8;

  // Reset rules: minimum length of either pin, the edge of its own clock at
  // which a domain's outputs follow it, and the time within which the other
  // domain acts on it
  localparam real RESET_NS       = 80.0;
  localparam int  RESET_EDGE     = 4;
  localparam real CROSS_RESET_NS = 50.0;

  // APB clock, and the limits on commands and the enable after an arm
  localparam real APB_PERIOD_NS      = 10.0;
  localparam int  COMMAND_APB_CYCLES = 16;
  localparam int  ENABLE_AFTER_ARM   = 8;

  // APB period in core periods while the two clocks are locked
  localparam int APB_LOCKED = 14;

  // APB transfer outcome, and the response that a test expects
  typedef enum int {DONE_OK, DONE_ERROR, ABANDONED} outcome_t;
  typedef enum int {EXPECT_OK, EXPECT_ERROR, EXPECT_ANY} expect_t;

  // Saturation flag that a STATUS read must show: fixed, either, or tracked
  // from the case of a running measurement
  typedef enum int {FLAG_ZERO, FLAG_ONE, FLAG_OPEN, FLAG_TRACK} flag_t;

  // Patterns of res_tready_i
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_BURSTY, READY_HOLD, READY_HOLD_LAST} ready_t;

  // ------------------------------------------------------------------------------
  // Case store
  // ------------------------------------------------------------------------------

  localparam int STIM_DEPTH   = 65536;
  localparam int PACKET_DEPTH = 2 * 1024 + 1;

  typedef struct {
    string       name;
    logic [31:0] tuning;
    int          window;
    int          bursts;
    int          lines;
    int          beats;
    int          missed;
  } case_t;

  // One slot per path: the case that the path runs now. Triggers that the
  // bench adds inside open windows are counted as missed on top of the
  // case's own.
  // The flag of a case, line t + k of its first saturating point, and the
  // earliest line whose samples reach a saturation (-1 for none)
  case_t       slot_case  [PATHS];
  bit          slot_flag       [PATHS];
  int          slot_flag_point [PATHS];
  int          slot_flag_early [PATHS];
  logic [39:0] slot_stim  [PATHS][STIM_DEPTH];
  logic [63:0] slot_beat  [PATHS][PACKET_DEPTH];
  int          slot_added [PATHS];

  function automatic logic [15:0] expected_missed(int slot);
    int total;
    total = slot_case[slot].missed + slot_added[slot];
    return total > 65535 ? 16'hFFFF : 16'(total);
  endfunction

  // ------------------------------------------------------------------------------
  // Error log
  // ------------------------------------------------------------------------------

  // Failures are queued here and printed by the testbench top, which keeps
  // each call small when the simulator inlines it.
  int    errors   = 0;
  string test     = "none";
  string scenario = "start";
  string reports [$];

  function automatic void fail(string message);
    errors++;
    reports.push_back($sformatf("BENCH FAIL [%s/%s] %s (at %0.3f ns)", test, scenario, message, $realtime));
  endfunction

  function automatic void note(string message);
    $display("[%s/%s] %s", test, scenario, message);
  endfunction

  // ------------------------------------------------------------------------------
  // Case loader
  // ------------------------------------------------------------------------------

  // Every file goes through a one-dimensional buffer, which $readmemh needs.
  // The last entry expected is first set to a value that no case file can
  // hold, so a short file is seen in two-state simulators too.
  localparam logic [39:0] STIM_UNSET   = 40'hFF_FFFF_FFFF;
  localparam logic [63:0] PACKET_UNSET = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [31:0] CFG_UNSET    = 32'hFFFF_FFFF;
  localparam logic [31:0] FLAG_UNSET   = 32'hEEEE_EEEE;
  localparam logic [31:0] NO_LINE      = 32'hFFFF_FFFF;

  logic [39:0] stim_buffer   [STIM_DEPTH];
  logic [63:0] packet_buffer [PACKET_DEPTH];
  logic [31:0] cfg_buffer    [8];
  logic [31:0] flag_buffer   [4];

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  // A patched copy of the project keeps its cases in a folder of its own,
  // which +cases names
  function automatic bit load_case(int slot, string name);
    string dir;
    string cases;
    case_t loaded;
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    dir = {cases, "/", name, "/"};
    foreach (cfg_buffer[i])
      cfg_buffer[i] = CFG_UNSET;
    if (!file_exists({dir, "cfg.hex"}) || !file_exists({dir, "stim.hex"}) || !file_exists({dir, "packet.hex"})
        || !file_exists({dir, "flag.hex"})) begin
      fail($sformatf("case %s: files missing in %s", name, dir));
      return 0;
    end

    $readmemh({dir, "cfg.hex"}, cfg_buffer);
    if (cfg_buffer[5] == CFG_UNSET) begin
      fail($sformatf("case %s: cfg.hex has fewer than six values", name));
      return 0;
    end
    loaded.name   = name;
    loaded.tuning = cfg_buffer[0];
    loaded.window = int'(cfg_buffer[1]);
    loaded.bursts = int'(cfg_buffer[2]);
    loaded.lines  = int'(cfg_buffer[3]);
    loaded.beats  = int'(cfg_buffer[4]);
    loaded.missed = int'(cfg_buffer[5]);
    if (loaded.window < 8 || loaded.window > 1024 || loaded.bursts < 1 || loaded.bursts > 4095
        || loaded.lines <= FILL || loaded.lines > STIM_DEPTH || loaded.beats != 2 * loaded.window + 1) begin
      fail($sformatf("case %s: cfg.hex out of range (W %0d, N %0d, L %0d, B %0d)",
                     name, loaded.window, loaded.bursts, loaded.lines, loaded.beats));
      return 0;
    end

    stim_buffer[loaded.lines - 1] = STIM_UNSET;
    packet_buffer[loaded.beats - 1] = PACKET_UNSET;
    $readmemh({dir, "stim.hex"}, stim_buffer);
    $readmemh({dir, "packet.hex"}, packet_buffer);
    if (stim_buffer[loaded.lines - 1] == STIM_UNSET || packet_buffer[loaded.beats - 1] == PACKET_UNSET) begin
      fail($sformatf("case %s: stim.hex or packet.hex shorter than cfg.hex says", name));
      return 0;
    end
    if (packet_buffer[0][63:48] != HEADER_MARKER || packet_buffer[0][46:36] != loaded.window[10:0]
        || packet_buffer[0][35:24] != loaded.bursts[11:0] || packet_buffer[0][15:0] != loaded.missed[15:0]) begin
      fail($sformatf("case %s: header %016h disagrees with cfg.hex", name, packet_buffer[0]));
      return 0;
    end

    foreach (flag_buffer[i])
      flag_buffer[i] = FLAG_UNSET;
    $readmemh({dir, "flag.hex"}, flag_buffer);
    if (flag_buffer[2] == FLAG_UNSET || flag_buffer[0] > 1
        || (flag_buffer[0] == 1) != (flag_buffer[1] != NO_LINE && flag_buffer[2] != NO_LINE)) begin
      fail($sformatf("case %s: flag.hex malformed", name));
      return 0;
    end
    if (packet_buffer[0][23:17] != 7'h0 || packet_buffer[0][HEADER_SATURATED] != flag_buffer[0][0]) begin
      fail($sformatf("case %s: header %016h disagrees with flag.hex (saturated %0d)", name, packet_buffer[0],
                     flag_buffer[0]));
      return 0;
    end

    for (int i = 0; i < loaded.lines; i++)
      slot_stim[slot][i] = stim_buffer[i];
    for (int i = 0; i < loaded.beats; i++)
      slot_beat[slot][i] = packet_buffer[i];
    slot_case[slot] = loaded;
    slot_added[slot] = 0;
    slot_flag[slot] = flag_buffer[0][0];
    slot_flag_point[slot] = slot_flag[slot] ? int'(flag_buffer[1]) : -1;
    slot_flag_early[slot] = slot_flag[slot] ? int'(flag_buffer[2]) : -1;
    return 1;
  endfunction

endpackage
