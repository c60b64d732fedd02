`timescale 1ns/1ps
// Echo emulator testbench package

package echo_tb_pkg;

  // Registers
  localparam int REG_ID = 'h00;
  localparam int REG_DET_THRESHOLD = 'h01;
  localparam int REG_DET_GAP = 'h02;
  localparam int REG_LOCK_COUNT = 'h03;
  localparam int REG_FRAME_CHIRPS = 'h04;
  localparam int REG_FRAME_LAST = 'h05;
  localparam int REG_FRAME_NEXT = 'h06;
  localparam int REG_PLAY_START_FILL = 'h07;
  localparam int REG_STATUS = 'h10;
  localparam int REG_CAP_DROPS = 'h11;
  localparam int REG_PLAY_DROPS = 'h12;
  localparam int REG_PLAY_UNDERRUNS = 'h13;
  localparam int REG_CHIRPS = 'h14;
  localparam int REG_LAST_RECORD = 'h15;
  localparam int REG_CODES = 'h16;
  localparam int REG_RECORDS = 'h17;
  localparam int REG_LATENCY = 'h18;
  localparam int REG_BEATS = 'h19;
  localparam int REG_STATUS_CLEAR = 'h1F;

  localparam logic [31:0] ID_VALUE = 32'hEC01_0400;

  // STATUS bits
  localparam int STATUS_LOCKED = 0;
  localparam int STATUS_FRAME_ACTIVE = 5;
  localparam int STATUS_CAP_OVERFLOW = 16;
  localparam int STATUS_PLAY_OVERFLOW = 17;
  localparam int STATUS_PLAY_UNDERRUN = 18;

  // Opcodes
  localparam logic [7:0] OP_REG_WRITE = 8'h01;
  localparam logic [7:0] OP_REG_READ = 8'h02;
  localparam logic [7:0] OP_ROW_WRITE = 8'h03;
  localparam logic [7:0] OP_ROW_READ = 8'h04;
  localparam logic [7:0] OP_HISTORY_READ = 8'h05;

  localparam int MAX_TARGETS = 8;

  // Minimum reset lengths of the specification (design plan, Clocks, resets and modes), in cycles of each clock
  localparam real CORE_RESET_MIN = 24.0;
  localparam real CONVERTER_RESET_MIN = 3.0;

  // Port rules of the echo emulator interface (sections Capture port and Playback port), in ns, beats and
  // clk_play cycles
  localparam real SYNC_AFTER_RESET = 32.0;
  localparam int SYNC_SPACING = 64;
  localparam int MARK_AFTER_PLAYBACK_RESET = 4;
  localparam real PLAY_SYNC_LATEST = 256.0;

  // Errors and progress
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("[%0.3f ns] ERROR %s", $realtime, message);
    if (errors >= 12) begin
      $display("[%0.3f ns] stopping after %0d errors", $realtime, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic int clamp_signed(int value, int bits);
    // verilator no_inline_task
    int high = (1 << (bits - 1)) - 1;
    int low = -(1 << (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int packet_words(logic [31:0] header);
    // verilator no_inline_task
    case (header[31:24])
      OP_REG_WRITE: return 2;
      OP_ROW_WRITE: return 9;
      default: return 1;
    endcase
  endfunction

  // Response length follows from its header: an error status is the header alone
  function automatic int response_words(logic [31:0] header);
    // verilator no_inline_task
    if (header[23:16] != 8'h00) return 1;
    case (header[31:24])
      OP_REG_READ: return 2;
      OP_ROW_READ: return 9;
      OP_HISTORY_READ: return 2;
      default: return 1;
    endcase
  endfunction

  // Quarter-wave table entries
  function automatic int cosine_entry(int index);
    // verilator no_inline_task
    return int'($floor(2047.0 * $cos(2.0 * 3.14159265358979323846 * index / 1024.0) + 0.5));
  endfunction

  function automatic int sine_entry(int index);
    // verilator no_inline_task
    return int'($floor(2047.0 * $sin(2.0 * 3.14159265358979323846 * index / 1024.0) + 0.5));
  endfunction

  // Rotate a 14-bit sample by a 12-bit angle and add the chirp code back
  function automatic void rotate_sample(int x, int y, int angle, int code, output int re, output int im);
    // verilator no_inline_task
    int cosine = cosine_entry((angle >> 2) & 255);
    int sine = sine_entry((angle >> 2) & 255);
    int real_part = (x * cosine - y * sine) >>> 11;
    int imaginary_part = (x * sine + y * cosine) >>> 11;
    case ((((angle >> 10) & 3) + code) & 3)
      0: begin re = real_part; im = imaginary_part; end
      1: begin re = -imaginary_part; im = real_part; end
      2: begin re = -real_part; im = -imaginary_part; end
      default: begin re = imaginary_part; im = -real_part; end
    endcase
  endfunction

  // Capture sample field
  function automatic int capture_field(logic [127:0] beat, int sample, int channel, bit quadrature);
    // verilator no_inline_task
    logic [7:0] field = beat[64 * sample + 16 * channel + (quadrature ? 0 : 8) +: 8];
    return int'($signed(field));
  endfunction

  // Playback sample field
  function automatic int playback_field(logic [159:0] beat, int sample, int channel, bit quadrature);
    // verilator no_inline_task
    logic [9:0] field = beat[80 * sample + 20 * channel + (quadrature ? 0 : 10) +: 10];
    return int'($signed(field));
  endfunction

  function automatic logic [255:0] make_row(int delay, logic [31:0] step, logic [15:0] amplitude,
                                            logic [11:0] phases[16], logic [5:0] spare);
    // verilator no_inline_task
    logic [255:0] row = '0;
    row[9:0] = delay[9:0];
    row[41:10] = step;
    row[57:42] = amplitude;
    for (int index = 0; index < 16; index++) row[58 + 12 * index +: 12] = phases[index];
    row[255:250] = spare;
    return row;
  endfunction

  // Output beat from each target's monitor sums, for a chirp of transmitter 0 with code 0
  function automatic logic [159:0] echo_output(input int sums_i[8], input int sums_q[8], input bit present[8],
                                               input int amplitudes[4], input int phases[16], input int targets);
    // verilator no_inline_task
    logic [159:0] beat;
    int total_i;
    int total_q;
    int x;
    int y;
    int re;
    int im;
    beat = '0;
    for (int sample = 0; sample < 2; sample++) begin
      for (int channel = 0; channel < 4; channel++) begin
        total_i = 0;
        total_q = 0;
        for (int target = 0; target < targets; target++) begin
          if (present[2 * target + sample]) begin
            x = clamp_signed((sums_i[2 * target + sample] * amplitudes[target]) >>> 8, 14);
            y = clamp_signed((sums_q[2 * target + sample] * amplitudes[target]) >>> 8, 14);
            rotate_sample(x, y, phases[4 * target + channel], 0, re, im);
            total_i += re;
            total_q += im;
          end
        end
        total_i = clamp_signed((total_i + 8) >>> 4, 10);
        total_q = clamp_signed((total_q + 8) >>> 4, 10);
        beat[80 * sample + 20 * channel + 10 +: 10] = total_i[9:0];
        beat[80 * sample + 20 * channel +: 10] = total_q[9:0];
      end
    end
    return beat;
  endfunction

  function automatic string describe_beat(logic [159:0] beat);
    // verilator no_inline_task
    string text;
    text = "";
    for (int sample = 0; sample < 2; sample++)
      for (int channel = 0; channel < 4; channel++)
        text = {text, $sformatf(" s%0dc%0d=(%0d,%0d)", sample, channel, playback_field(beat, sample, channel, 1'b0),
                                playback_field(beat, sample, channel, 1'b1))};
    return text;
  endfunction

endpackage
