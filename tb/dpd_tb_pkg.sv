// Testbench arithmetic and register map

package dpd_tb_pkg;
  timeunit 1ns;
  timeprecision 1fs;

  localparam int ANTENNAS = 4;
  localparam int ENTRIES = 128;
  localparam int CAPTURE = 512;
  localparam int UNITY = 16384;

  // Register offsets
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONFIG = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h000C;
  localparam logic [15:0] REG_UNDERFLOW_COUNT = 16'h0010;
  localparam logic [15:0] REG_LEARN_CONTROL = 16'h0014;
  localparam logic [15:0] REG_LEARN_STATUS = 16'h0018;
  localparam logic [15:0] REG_OBS_DELAY = 16'h001C;
  localparam logic [15:0] REG_LOOP_GAIN = 16'h0020;
  localparam logic [15:0] REG_TABLE_CONTROL = 16'h0024;
  localparam logic [15:0] REG_TABLE_STATUS = 16'h0028;
  localparam logic [15:0] REG_XTALK_TAP = 16'h0100;
  localparam logic [15:0] TABLE_WINDOW = 16'h1000;
  localparam logic [15:0] REFERENCE_WINDOW = 16'h2000;
  localparam logic [15:0] OBSERVATION_WINDOW = 16'h2800;

  localparam logic [31:0] ID_VALUE = 32'h4450_4401;
  localparam logic [31:0] LEARN_CONTROL_RESET = 32'h0000_1800;
  localparam logic [31:0] LOOP_GAIN_RESET = 32'h4000_0000;

  // STATUS bits
  localparam int INSTANT_ERROR = 0;
  localparam int UNDERFLOW = 1;
  localparam int PASS_DONE = 2;
  localparam int PASS_FAILED = 3;
  localparam int SWAP_REFUSED = 4;

  // LEARN_STATUS failure causes
  localparam int FAIL_UNDERFLOW = 8;
  localparam int FAIL_KILLED = 9;
  localparam int FAIL_TX_RESET = 10;
  localparam int FAIL_OBS_RESET = 11;
  localparam int FAIL_CORE_RESET = 12;
  localparam int FAIL_ABORT = 13;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  function automatic logic [15:0] tap_address(int antenna, int side, int k);
    return REG_XTALK_TAP + 16'(32 * antenna + 16 * side + 4 * k);
  endfunction

  function automatic logic [15:0] table_address(int antenna, int tap, int entry);
    return TABLE_WINDOW + 16'(1024 * antenna + 512 * tap + 4 * entry);
  endfunction

  // Sample words
  function automatic logic [31:0] pack(int i, int q);
    logic [15:0] hi;
    logic [15:0] lo;
    hi = i[15:0];
    lo = q[15:0];
    return {hi, lo};
  endfunction

  function automatic int word_i(logic [31:0] word);
    return int'($signed(word[31:16]));
  endfunction

  function automatic int word_q(logic [31:0] word);
    return int'($signed(word[15:0]));
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic longint round_shift(longint value, int shift);
    if (shift == 0) return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  // Envelope index, vectoring CORDIC on an 18-bit working width
  function automatic int envelope_index(logic [31:0] y);
    int x_work;
    int y_work;
    int x_next;
    int y_next;
    int rounded;
    int index;
    x_work = word_i(y) < 0 ? -word_i(y) : word_i(y);
    y_work = word_q(y) < 0 ? -word_q(y) : word_q(y);
    for (int i = 0; i < 10; i++) begin
      if (y_work >= 0) begin
        x_next = x_work + (y_work >>> i);
        y_next = y_work - (x_work >>> i);
      end else begin
        x_next = x_work - (y_work >>> i);
        y_next = y_work + (x_work >>> i);
      end
      x_work = x_next;
      y_work = y_next;
    end
    rounded = (x_work + 2) >>> 2;
    index = (rounded * 622) >>> 16;
    return index > 127 ? 127 : index;
  endfunction

  // Gain stage and output rounding
  function automatic logic [31:0] gain_output(logic [31:0] x, logic [31:0] x1, logic [31:0] g0, logic [31:0] g1);
    longint z_i;
    longint z_q;
    z_i = longint'(word_i(x)) * word_i(g0) - longint'(word_q(x)) * word_q(g0)
        + longint'(word_i(x1)) * word_i(g1) - longint'(word_q(x1)) * word_q(g1);
    z_q = longint'(word_i(x)) * word_q(g0) + longint'(word_q(x)) * word_i(g0)
        + longint'(word_i(x1)) * word_q(g1) + longint'(word_q(x1)) * word_i(g1);
    return pack(sat16((z_i + 8192) >>> 14), sat16((z_q + 8192) >>> 14));
  endfunction

  // Learning error e = x - g*o
  function automatic logic [31:0] loop_error(logic [31:0] x, logic [31:0] o, logic [31:0] g);
    longint p_i;
    longint p_q;
    p_i = (longint'(word_i(g)) * word_i(o) - longint'(word_q(g)) * word_q(o) + 8192) >>> 14;
    p_q = (longint'(word_i(g)) * word_q(o) + longint'(word_q(g)) * word_i(o) + 8192) >>> 14;
    return pack(sat16(longint'(word_i(x)) - p_i), sat16(longint'(word_q(x)) - p_q));
  endfunction

  function automatic longint error_energy(logic [31:0] e);
    return longint'(word_i(e)) * word_i(e) + longint'(word_q(e)) * word_q(e);
  endfunction

  // Table entry plus e times conj(x), saturated
  function automatic logic [31:0] update_entry(logic [31:0] entry, logic [31:0] e, logic [31:0] x, int shift);
    longint u_i;
    longint u_q;
    u_i = longint'(word_i(e)) * word_i(x) + longint'(word_q(e)) * word_q(x);
    u_q = longint'(word_q(e)) * word_i(x) - longint'(word_i(e)) * word_q(x);
    return pack(sat16(longint'(word_i(entry)) + round_shift(u_i, shift)),
                sat16(longint'(word_q(entry)) + round_shift(u_q, shift)));
  endfunction

endpackage
