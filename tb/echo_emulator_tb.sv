`timescale 1ns/1ps
// Echo emulator testbench

module echo_emulator_tb;
  import echo_tb_pkg::*;

  localparam int CASE_WORDS = 4096;
  localparam int CASE_BEATS = 4096;
  localparam int CASE_EVENTS = 1024;
  localparam int CASE_FINALS = 256;
  localparam int LIVE_BEATS = 32768;
  localparam int LIVE_EPOCHS = 256;

  localparam int CAPTURE_OFF = 0;
  localparam int CAPTURE_CASE = 1;
  localparam int CAPTURE_LIVE = 2;
  localparam int CAPTURE_RANDOM = 3;

  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_CASE = 1;
  localparam int EXPECT_LIVE = 2;

  // Quiet beats that open a generated stream, so that its chirp starts at sample 16
  localparam int QUIET_BEATS = 8;

  // Clocks
  real core_period = 0.8889;
  real cap_period = 4.0;
  real play_period = 4.0;
  logic clk_core = 1'b0;
  logic clk_cap = 1'b0;
  logic clk_play = 1'b0;
  longint core_cycles = 0;

  // Ports
  logic rst_core_n = 1'b1;
  logic rst_cap_n = 1'b1;
  logic rst_play_n = 1'b1;
  logic host_in_valid = 1'b0;
  logic host_in_ready;
  logic [31:0] host_in_data = '0;
  logic host_out_valid;
  logic host_out_ready = 1'b1;
  logic [31:0] host_out_data;
  logic cap_valid = 1'b0;
  logic cap_sync = 1'b0;
  logic [127:0] cap_data = '0;
  logic play_sync = 1'b0;
  logic play_valid;
  logic [159:0] play_data;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  echo_emulator dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .host_in_valid(host_in_valid),
    .host_in_ready(host_in_ready),
    .host_in_data(host_in_data),
    .host_out_valid(host_out_valid),
    .host_out_ready(host_out_ready),
    .host_out_data(host_out_data),
    .clk_cap(clk_cap),
    .rst_cap_n(rst_cap_n),
    .cap_valid(cap_valid),
    .cap_sync(cap_sync),
    .cap_data(cap_data),
    .clk_play(clk_play),
    .rst_play_n(rst_play_n),
    .play_sync(play_sync),
    .play_valid(play_valid),
    .play_data(play_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Generate the clocks from accumulated edge times, so that a period such as 0.8889 ns holds on average
  initial begin : core_clock
    real edge_time;
    void'($value$plusargs("period_ns=%f", core_period));
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + core_period / 2.0;
      #(edge_time - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin : capture_clock
    real edge_time;
    edge_time = 0.371;
    #(edge_time);
    forever begin
      clk_cap = ~clk_cap;
      edge_time = edge_time + cap_period / 2.0;
      #(edge_time - $realtime);
    end
  end

  initial begin : playback_clock
    real edge_time;
    edge_time = 1.537;
    #(edge_time);
    forever begin
      clk_play = ~clk_play;
      edge_time = edge_time + play_period / 2.0;
      #(edge_time - $realtime);
    end
  end

  // Errors and progress
  bit checks_armed = 1'b0;

  function automatic void require(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  // Watchdog
  real watchdog_us = 100.0;
  initial begin : watchdog
    void'($value$plusargs("timeout_us=%f", watchdog_us));
    forever begin
      #1000;
      if ($realtime > watchdog_us * 1000.0) begin
        $display("[%0.3f ns] ERROR watchdog: the run did not end within %0.1f us", $realtime, watchdog_us);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // ------------------------------------------------------------------ host port

  logic [31:0] response_queue[$];
  int host_accepted = 0;
  real host_taken_time = 0.0;
  bit host_busy = 1'b0;
  bit host_backpressure = 1'b0;
  bit host_out_hold = 1'b0;
  bit host_gaps = 1'b0;
  int core_reset_count = 0;
  int core_low_edges = 0;
  bit core_release_pending = 1'b0;
  bit host_out_quiet = 1'b0;

  always @(negedge clk_core) begin
    if (host_out_hold) host_out_ready <= 1'b0;
    else if (host_backpressure) host_out_ready <= ($urandom_range(3) != 0);
    else host_out_ready <= 1'b1;
  end

  // Check the host side of every core reset
  always @(posedge clk_core) begin
    core_cycles <= core_cycles + 1;
    if (checks_armed && host_out_quiet && host_out_valid)
      fail("host_out_valid is high after a core reset, before any new request");
    if (host_out_valid && host_out_ready) response_queue.push_back(host_out_data);
    if (host_in_valid && host_in_ready) begin
      host_accepted <= host_accepted + 1;
      host_taken_time = $realtime;
      if (rst_core_n && !core_release_pending) host_out_quiet = 1'b0;
    end
    if (!rst_core_n) begin
      core_low_edges++;
      if (core_low_edges >= 4) begin
        if (checks_armed && host_in_ready)
          fail($sformatf("host_in_ready is high at clk_core edge %0d of a core reset", core_low_edges));
        core_release_pending = 1'b1;
      end
      if (core_low_edges == 4) begin
        response_queue.delete();
        host_out_quiet = 1'b1;
      end
    end else begin
      if (checks_armed && core_release_pending && host_in_ready)
        fail("host_in_ready is high at the first clk_core edge after a core reset");
      core_release_pending = 1'b0;
      core_low_edges = 0;
    end
  end

  always @(negedge rst_core_n) core_reset_count++;

`ifdef INTERNAL_CHECKS
  // Check the frame state inside the design after every core reset. These names exist only in the RTL, so the
  // check is compiled into the internal build alone and never into the netlist or mutant builds.
  bit frame_quiet = 1'b0;

  always @(posedge rst_core_n) frame_quiet = (core_reset_count != 0);
  always @(negedge rst_core_n) frame_quiet = 1'b0;

  // Close the window when a FRAME_NEXT write is presented. Automatic advance needs an active frame, so after a
  // core reset this write is the first request, and the design acts on it only after both words are taken.
  always @(posedge clk_core) begin
    if (host_in_valid && host_in_data[31:24] == OP_REG_WRITE && host_in_data[4:0] == 5'(REG_FRAME_NEXT))
      frame_quiet = 1'b0;
  end

  always @(negedge clk_core) begin
    if (frame_quiet && (dut.frames.fetched != '0 || dut.frames.frame_pending || dut.frames.fetch_start)) begin
      fail({"a core reset must leave no row fetched and no frame requested: ",
            $sformatf("fetched %b, frame_pending %b and fetch_start %b before any FRAME_NEXT write",
                      dut.frames.fetched, dut.frames.frame_pending, dut.frames.fetch_start)});
      frame_quiet = 1'b0;
    end
  end
`endif

  // Packets go through one server process, which keeps the bench small when it is compiled
  logic [31:0] server_words[$];
  logic [31:0] server_response[$];
  bit server_done = 1'b0;
  bit server_check_ok = 1'b0;
  bit server_check_value = 1'b0;
  logic [31:0] server_expected;
  logic [31:0] server_mask;
  string server_what;
  int server_requests = 0;
  int server_served = 0;

  initial begin : host_server
    int generation;
    int taken_before;
    int cycles;
    int length;
    bit cut;
    forever begin
      wait (server_requests != server_served);
      server_done = 1'b0;
      server_response = {};
      cut = 1'b0;
      generation = core_reset_count;
      @(negedge clk_core);

      // Send the words as ready allows
      foreach (server_words[index]) begin
        if (!cut) begin
          if (host_gaps && $urandom_range(3) == 0) begin
            host_in_valid = 1'b0;
            @(negedge clk_core);
          end
          host_in_valid = 1'b1;
          host_in_data = server_words[index];
          taken_before = host_accepted;
          cycles = 0;
          do begin
            @(negedge clk_core);
            cycles++;
          end while (host_accepted == taken_before && core_reset_count == generation && cycles < 5000);
          if (host_accepted == taken_before) begin
            cut = 1'b1;
            if (core_reset_count == generation)
              fail($sformatf("host word %0d of a packet (header %08h) not taken in 5000 cycles", index,
                             server_words[0]));
          end
        end
      end
      host_in_valid = 1'b0;

      // Collect the header, then the words that it calls for
      length = 1;
      cycles = 0;
      while (!cut && server_response.size() < length) begin
        if (core_reset_count != generation) begin
          cut = 1'b1;
        end else if (response_queue.size() > 0) begin
          server_response.push_back(response_queue.pop_front());
          if (server_response.size() == 1) length = response_words(server_response[0]);
        end else begin
          @(negedge clk_core);
          cycles++;
          if (cycles > 5000) begin
            fail($sformatf("no response to the packet with header %08h", server_words[0]));
            cut = 1'b1;
          end
        end
      end
      server_done = !cut;

      // Check the status and the value when the caller asked for it
      if (server_check_ok) begin
        if (cut) begin
          fail($sformatf("packet with header %08h lost", server_words[0]));
        end else if (server_response[0] != {server_words[0][31:24], 8'h00, server_words[0][15:0]}) begin
          fail($sformatf("response header %08h to request %08h, expected status OK", server_response[0],
                         server_words[0]));
        end else if (server_check_value && (server_response[1] & server_mask) != (server_expected & server_mask)) begin
          fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", server_what,
                         server_words[0][15:0], server_response[1], server_expected, server_mask));
        end
      end
      server_check_ok = 1'b0;
      server_check_value = 1'b0;
      server_served = server_requests;
    end
  end

  // Send one packet and collect its response; done is 0 when a core reset cut it
  task automatic host_call(input logic [31:0] words[$], input bit check_ok, input bit check_value,
                           input logic [31:0] expected, input logic [31:0] mask, input string what,
                           output logic [31:0] response[$], output bit done);
    while (host_busy || !rst_core_n) @(negedge clk_core);
    host_busy = 1'b1;
    server_words = words;
    server_check_ok = check_ok;
    server_check_value = check_value;
    server_expected = expected;
    server_mask = mask;
    server_what = what;
    server_requests++;
    wait (server_served == server_requests);
    response = server_response;
    done = server_done;
    host_busy = 1'b0;
  endtask

  task automatic host_transaction(input logic [31:0] words[$], output logic [31:0] response[$],
                                  output bit done);
    host_call(words, 1'b0, 1'b0, 32'h0, 32'h0, "", response, done);
  endtask

  task automatic host_expect_ok(input logic [31:0] words[$], output logic [31:0] response[$]);
    bit done;
    host_call(words, 1'b1, 1'b0, 32'h0, 32'h0, "", response, done);
  endtask

  task automatic reg_write(int address, logic [31:0] value);
    logic [31:0] response[$];
    logic [31:0] words[$];
    words.push_back({OP_REG_WRITE, 8'h00, 16'(address)});
    words.push_back(value);
    host_expect_ok(words, response);
  endtask

  task automatic reg_read(int address, output logic [31:0] value);
    logic [31:0] response[$];
    logic [31:0] words[$];
    words.push_back({OP_REG_READ, 8'h00, 16'(address)});
    host_expect_ok(words, response);
    value = (response.size() > 1) ? response[1] : 32'h0;
  endtask

  // The server compares the value, so that each call stays small
  task automatic reg_expect(int address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] response[$];
    logic [31:0] words[$];
    bit done;
    words.push_back({OP_REG_READ, 8'h00, 16'(address)});
    host_call(words, 1'b1, 1'b1, expected, mask, what, response, done);
  endtask

  task automatic row_write(int target, int row, logic [255:0] bits);
    logic [31:0] words[$];
    logic [31:0] response[$];
    words = {};
    words.push_back({OP_ROW_WRITE, 8'(target), 16'(row)});
    for (int index = 0; index < 8; index++) words.push_back(bits[32 * index +: 32]);
    host_expect_ok(words, response);
  endtask

  task automatic row_read(int target, int row, output logic [255:0] bits);
    logic [31:0] response[$];
    logic [31:0] words[$];
    words.push_back({OP_ROW_READ, 8'(target), 16'(row)});
    host_expect_ok(words, response);
    bits = '0;
    for (int index = 0; index < 8 && index + 1 < response.size(); index++) bits[32 * index +: 32] = response[index + 1];
  endtask

  task automatic history_read(int address, output logic [31:0] value);
    logic [31:0] response[$];
    logic [31:0] words[$];
    words.push_back({OP_HISTORY_READ, 8'h00, 16'(address)});
    host_expect_ok(words, response);
    value = (response.size() > 1) ? response[1] : 32'h0;
  endtask

  // ------------------------------------------------------------------ test cases

  logic [31:0] case_counts [0:4];
  logic [31:0] case_host [0:CASE_WORDS-1];
  logic [31:0] case_resp [0:CASE_WORDS-1];
  logic [127:0] case_beats [0:CASE_BEATS-1];
  logic [63:0] case_events [0:CASE_EVENTS-1];
  logic [159:0] case_expect [0:CASE_BEATS-1];
  logic [95:0] case_final [0:CASE_FINALS-1];
  int host_count;
  int beat_count;
  int event_count;
  int expect_count;
  int final_count;
  int resp_count;
  string case_name;

  // Count the data lines of a case file; -1 when it cannot be opened
  function automatic int data_lines(string path);
    int handle;
    int count;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) return -1;
    count = 0;
    while ($fgets(line, handle) != 0) begin
      if (line.len() >= 2 && line.substr(0, 1) != "//" && line.substr(0, 0) != "\n") count++;
    end
    $fclose(handle);
    return count;
  endfunction

  task automatic load_case(string name);
    string folder;
    string files[7];
    int lines[7];
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    files = '{"counts.hex", "host.hex", "resp.hex", "beats.hex", "events.hex", "expect.hex", "final.hex"};
    foreach (files[index]) begin
      lines[index] = data_lines({folder, files[index]});
      if (lines[index] < 0) begin
        fail({"cannot open ", folder, files[index]});
        $display("BENCH FAIL");
        $finish;
      end
    end
    $readmemh({folder, "counts.hex"}, case_counts);
    host_count = case_counts[0];
    beat_count = case_counts[1];
    event_count = case_counts[2];
    expect_count = case_counts[3];
    final_count = case_counts[4];
    resp_count = lines[2];
    if (lines[0] != 5 || lines[1] != host_count || lines[3] != beat_count || lines[4] != event_count ||
        lines[5] != expect_count || lines[6] != final_count) begin
      fail($sformatf("case %s: counts.hex does not match its files", name));
      $display("BENCH FAIL");
      $finish;
    end
    if (host_count > CASE_WORDS || resp_count > CASE_WORDS || beat_count > CASE_BEATS ||
        event_count > CASE_EVENTS || expect_count > CASE_BEATS || final_count > CASE_FINALS ||
        expect_count != beat_count) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      $display("BENCH FAIL");
      $finish;
    end
    if (host_count > 0) $readmemh({folder, "host.hex"}, case_host, 0, host_count - 1);
    if (resp_count > 0) $readmemh({folder, "resp.hex"}, case_resp, 0, resp_count - 1);
    if (beat_count > 0) $readmemh({folder, "beats.hex"}, case_beats, 0, beat_count - 1);
    if (event_count > 0) $readmemh({folder, "events.hex"}, case_events, 0, event_count - 1);
    if (expect_count > 0) $readmemh({folder, "expect.hex"}, case_expect, 0, expect_count - 1);
    if (final_count > 0) $readmemh({folder, "final.hex"}, case_final, 0, final_count - 1);
    note($sformatf("case %s: %0d host words, %0d beats, %0d event words, %0d final checks", name, host_count,
                   beat_count, event_count, final_count));
  endtask

  // ------------------------------------------------------------------ capture port

  int capture_mode = CAPTURE_OFF;
  int cap_sent = 0;
  real cap_sync_time = 0.0;
  real cap_reset_release = 0.0;

  // Generated stream: every beat sent is logged, and each stream (epoch) starts at its sync beat
  logic [127:0] live_log [0:LIVE_BEATS-1];
  int live_sum_i [0:2*LIVE_BEATS-1];
  int live_sum_q [0:2*LIVE_BEATS-1];
  int live_count = 0;
  int epoch_base [0:LIVE_EPOCHS-1];
  int epoch_window [0:LIVE_EPOCHS-1];
  int epoch_tag_start [0:LIVE_EPOCHS-1];
  int epoch_second_start [0:LIVE_EPOCHS-1];
  int epoch_second_tag [0:LIVE_EPOCHS-1];
  int epoch_option_second [0:LIVE_EPOCHS-1][0:1];
  int epoch_option_second_tag [0:LIVE_EPOCHS-1][0:1];
  real epoch_sync_time [0:LIVE_EPOCHS-1];
  int epoch_total = 0;
  bit live_start_pending = 1'b0;
  real live_start_time = 0.0;
  bit live_sync_held = 1'b0;
  bit live_mark_pending = 1'b0;
  real live_mark_time = 0.0;
  int live_mark_index = 0;
  int live_start_quiet = QUIET_BEATS;
  bit live_sync_noise = 1'b0;
  int live_sync_count = -SYNC_SPACING - 1;
  int live_mark_spacing = SYNC_SPACING;
  bit live_sync_last = 1'b0;

  // A second chirp starts after a quiet gap at this beat of the stream, on an odd sample, and repeats the
  // first window so that it decides transmitter 0 with code 0; -1 for a single chirp
  int live_second_beat = -1;
  localparam int SECOND_GAP = 19;

  // Capture pauses after one beat of the stream, and the generated beats end at a count
  int live_pause_beat = -1;
  int live_pause_cycles = 0;
  int live_pause_left = 0;
  int live_limit = LIVE_BEATS;

  // Chirps for a DET_GAP change: transmitter 0 from sample 80 and transmitter 1 from sample 144, 40 samples
  // each. The 24 quiet samples before 144 make it a chirp start under DET_GAP 16 and not under 40. Option 0
  // of such a stream is the outcome of the old value and option 1 that of the new one, each with the second
  // chirp start that its value gives, or -1.
  localparam int GAP_FIRST = 80;
  localparam int GAP_SECOND = 144;
  localparam int GAP_CHIRP = 40;
  bit live_gap_pattern = 1'b0;
  int live_gap_second [0:1] = '{-1, -1};

  longint cap_cycles = 0;

  always @(negedge clk_cap) cap_cycles++;

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  // Keep channel 0 well over the detector threshold, so that a chirp starts and does not end
  function automatic logic [63:0] live_active_sample();
    logic [63:0] sample;
    int in_phase;
    int quadrature;
    sample = '0;
    do begin
      in_phase = int'($urandom_range(254)) - 127;
      quadrature = int'($urandom_range(254)) - 127;
    end while (magnitude(in_phase) + magnitude(quadrature) < 90);
    sample[8 +: 8] = in_phase[7:0];
    sample[0 +: 8] = quadrature[7:0];
    for (int channel = 1; channel < 4; channel++) begin
      in_phase = int'($urandom_range(6)) - 3;
      quadrature = int'($urandom_range(6)) - 3;
      sample[16 * channel + 8 +: 8] = in_phase[7:0];
      sample[16 * channel +: 8] = quadrature[7:0];
    end
    return sample;
  endfunction

  // The transmitter's channel at amplitude 100 and the others at 20, on one rotating phase, so that every
  // sample of the chirp is active
  function automatic logic [63:0] gap_pattern_sample(int n);
    logic [63:0] sample;
    int transmitter;
    int in_phase;
    int quadrature;
    real amplitude;
    real angle;
    sample = '0;
    if (n >= GAP_FIRST && n < GAP_FIRST + GAP_CHIRP) transmitter = 0;
    else if (n >= GAP_SECOND && n < GAP_SECOND + GAP_CHIRP) transmitter = 1;
    else return sample;
    angle = 2.0 * 3.14159265358979323846 * n / 13.0;
    for (int channel = 0; channel < 4; channel++) begin
      amplitude = (channel == transmitter) ? 100.0 : 20.0;
      in_phase = int'($floor(amplitude * $cos(angle) + 0.5));
      quadrature = int'($floor(amplitude * $sin(angle) + 0.5));
      sample[16 * channel + 8 +: 8] = in_phase[7:0];
      sample[16 * channel +: 8] = quadrature[7:0];
    end
    return sample;
  endfunction

  // Sample n of the newest stream
  function automatic logic [63:0] live_sample(int n);
    int epoch;
    int second;
    int source;
    epoch = epoch_total - 1;
    if (live_gap_pattern) return gap_pattern_sample(n);
    if (epoch < 0) return live_active_sample();
    if (n < epoch_window[epoch]) return '0;
    second = epoch_second_start[epoch];
    if (second >= 0 && n >= second - SECOND_GAP && n < second) return '0;
    if (second >= 0 && n >= second && n < second + 32) begin
      source = epoch_window[epoch] + n - second;
      return live_log[epoch_base[epoch] + source / 2][64 * (source % 2) +: 64];
    end
    if (second >= 0 && n >= second + 32 && n < second + 36) return '0;
    return live_active_sample();
  endfunction

  function automatic void live_drive();
    logic sync;
    logic [127:0] beat;
    int window_start;
    int second;
    int second_option;
    int position;
    sync = 1'b0;
    if (live_count >= LIVE_BEATS) begin
      fail("generated stream longer than the bench log");
      return;
    end
    if (live_start_pending && $realtime + cap_period / 2.0 >= live_start_time) begin
      if (epoch_total >= LIVE_EPOCHS) begin
        fail("too many generated streams");
        return;
      end
      epoch_base[epoch_total] = live_count;
      window_start = 2 * live_start_quiet;
      epoch_window[epoch_total] = window_start;
      epoch_tag_start[epoch_total] = 2 * ((window_start + 31) / 2 + 2);
      second = (live_second_beat >= 0) ? 2 * live_second_beat + SECOND_GAP : -1;
      epoch_second_start[epoch_total] = second;
      epoch_second_tag[epoch_total] = 2 * ((second + 31) / 2 + 2);
      for (int option = 0; option < 2; option++) begin
        epoch_option_second[epoch_total][option] = live_gap_pattern ? live_gap_second[option] : second;
        second_option = epoch_option_second[epoch_total][option];
        epoch_option_second_tag[epoch_total][option] = 2 * ((second_option + 31) / 2 + 2);
      end
      epoch_sync_time[epoch_total] = $realtime + cap_period / 2.0;
      live_snapshot(epoch_total);
      if (live_gap_pattern) epoch_viable[epoch_total][1] = 1'b1;
      epoch_total++;
      live_start_pending = 1'b0;
      live_sync_count = live_count;
      sync = 1'b1;
    end else if (live_sync_noise && !rst_cap_n && cap_reset_release > $realtime + cap_period) begin
      sync = 1'($urandom_range(1));
    end else if (live_mark_pending && epoch_total > 0 && live_count - live_sync_count > live_mark_spacing) begin
      // A sync beat in a running stream marks the beat at which an idle reader starts again. It waits until
      // 64 beats have passed since the last sync beat.
      live_mark_time = $realtime + cap_period / 2.0;
      live_mark_index = live_count - epoch_base[epoch_total - 1];
      live_mark_pending = 1'b0;
      live_sync_count = live_count;
      sync = 1'b1;
    end else if (live_sync_held) begin
      sync = 1'b1;
      if (!live_sync_last) live_sync_count = live_count;
    end
    live_sync_last = sync;
    position = (epoch_total > 0) ? 2 * (live_count - epoch_base[epoch_total - 1]) : 0;
    beat = {live_sample(position + 1), live_sample(position)};
    live_log[live_count] = beat;
    for (int sample = 0; sample < 2; sample++) begin
      live_sum_i[2 * live_count + sample] = 0;
      live_sum_q[2 * live_count + sample] = 0;
      for (int channel = 0; channel < 4; channel++) begin
        live_sum_i[2 * live_count + sample] += capture_field(beat, sample, channel, 1'b0);
        live_sum_q[2 * live_count + sample] += capture_field(beat, sample, channel, 1'b1);
      end
    end
    if (epoch_total > 0 && live_count - epoch_base[epoch_total - 1] == live_pause_beat)
      live_pause_left = live_pause_cycles;
    live_count++;
    cap_valid = 1'b1;
    cap_sync = sync;
    cap_data = beat;
  endfunction

  always @(negedge clk_cap) begin
    case (capture_mode)
      CAPTURE_CASE: begin
        if (cap_sent < beat_count) begin
          cap_valid = 1'b1;
          cap_sync = (cap_sent == 0);
          cap_data = case_beats[cap_sent];
          if (cap_sent == 0) cap_sync_time = $realtime + cap_period / 2.0;
          cap_sent++;
        end else begin
          cap_valid = 1'b0;
          cap_sync = 1'b0;
          cap_data = '0;
          capture_mode = CAPTURE_OFF;
        end
      end
      CAPTURE_LIVE: begin
        if (live_pause_left > 0 || live_count >= live_limit) begin
          if (live_pause_left > 0) live_pause_left--;
          cap_valid = 1'b0;
          cap_sync = 1'b0;
          cap_data = '0;
        end else begin
          live_drive();
        end
      end
      CAPTURE_RANDOM: begin
        cap_valid = 1'($urandom_range(1));
        cap_sync = 1'($urandom_range(1));
        cap_data = {$urandom, $urandom, $urandom, $urandom};
      end
      default: begin
        cap_valid = 1'b0;
        cap_sync = 1'b0;
        cap_data = '0;
      end
    endcase
  end

  // ------------------------------------------------------------------ interface rules

  // The bench holds itself to the rules of the capture and playback ports. A step that breaks one on purpose
  // names itself in rule_exception and checks only what the interface says for that case.
  bit rules_on = 1'b0;
  string rule_exception = "";
  bit play_sync_tied = 1'b0;

  port_rule_monitor rules (.enable(rules_on), .exception(rule_exception), .*);

  // ------------------------------------------------------------------ expected generated beats

  int live_targets = 4;
  int live_delay [0:MAX_TARGETS-1];
  int live_amplitude [0:MAX_TARGETS-1];
  logic [11:0] live_phases [0:MAX_TARGETS-1][0:15];
  logic [255:0] live_rows [0:MAX_TARGETS-1];

  // A row write that meets the chirp start gives one target either its old or its new row, so each stream
  // keeps both and drops the one that an output beat contradicts
  int live_alternative_target = -1;
  int live_alternative_amplitude = 0;
  logic [11:0] live_alternative_phases [0:15];
  int epoch_amplitude [0:LIVE_EPOCHS-1][0:1][0:3];
  logic [11:0] epoch_phases [0:LIVE_EPOCHS-1][0:1][0:15];
  bit epoch_viable [0:LIVE_EPOCHS-1][0:1];

  function automatic void live_snapshot(int epoch);
    for (int option = 0; option < 2; option++) begin
      for (int target = 0; target < 4; target++) begin
        epoch_amplitude[epoch][option][target] = live_amplitude[target];
        for (int channel = 0; channel < 4; channel++)
          epoch_phases[epoch][option][4 * target + channel] = live_phases[target][channel];
      end
    end
    epoch_viable[epoch][0] = 1'b1;
    epoch_viable[epoch][1] = (live_alternative_target >= 0);
    if (live_alternative_target >= 0) begin
      epoch_amplitude[epoch][1][live_alternative_target] = live_alternative_amplitude;
      for (int channel = 0; channel < 4; channel++)
        epoch_phases[epoch][1][4 * live_alternative_target + channel] = live_alternative_phases[channel];
    end
  endfunction

  function automatic int epoch_available(int epoch);
    if (epoch + 1 < epoch_total) return epoch_base[epoch + 1] - epoch_base[epoch];
    return live_count - epoch_base[epoch];
  endfunction

  // A sample carries the tag of transmitter 0, code 0, from each decision to the next chirp start. Only the
  // phases of transmitter 0 are modelled, so a stream with a chirp of another transmitter needs rows that
  // give it the same phases.
  function automatic bit live_tagged(int epoch, int option, int sample_index);
    int second;
    second = epoch_option_second[epoch][option];
    if (sample_index < epoch_tag_start[epoch]) return 1'b0;
    if (second >= 0 && sample_index >= second && sample_index < epoch_option_second_tag[epoch][option])
      return 1'b0;
    return 1'b1;
  endfunction

  // Output beat of a generated stream
  function automatic logic [159:0] live_expect(int epoch, int index, int option);
    int sums_i[8];
    int sums_q[8];
    bit present[8];
    int amplitudes[4];
    int phases[16];
    int sample_index;
    int position;
    for (int target = 0; target < 4; target++) begin
      amplitudes[target] = epoch_amplitude[epoch][option][target];
      for (int channel = 0; channel < 4; channel++)
        phases[4 * target + channel] = int'(epoch_phases[epoch][option][4 * target + channel]);
      for (int sample = 0; sample < 2; sample++) begin
        sample_index = 2 * index + sample - live_delay[target];
        position = epoch_base[epoch] * 2 + sample_index;
        present[2 * target + sample] = live_tagged(epoch, option, sample_index);
        sums_i[2 * target + sample] = present[2 * target + sample] ? live_sum_i[position] : 0;
        sums_q[2 * target + sample] = present[2 * target + sample] ? live_sum_q[position] : 0;
      end
    end
    return echo_output(sums_i, sums_q, present, amplitudes, phases, live_targets);
  endfunction

  // Compare with every row that the stream may still have; commit keeps only those that match
  function automatic bit live_matches(int epoch, int index, logic [159:0] beat, bit commit);
    bit match[2];
    for (int option = 0; option < 2; option++)
      match[option] = epoch_viable[epoch][option] && live_expect(epoch, index, option) == beat;
    if (commit && (match[0] || match[1])) begin
      epoch_viable[epoch][0] = match[0];
      epoch_viable[epoch][1] = match[1];
    end
    return match[0] || match[1];
  endfunction

  // ------------------------------------------------------------------ playback port

  int expect_source = EXPECT_NONE;
  int expect_epoch = 0;
  int expect_next = 0;
  bit expect_subsequence = 1'b0;
  int expect_max_skip = 0;
  int expect_skipped = 0;
  int expect_matched = 0;
  bit expect_resync = 1'b0;
  int expect_resync_skipped = 0;
  int resync_index = 0;
  int tail_epoch = -1;
  int tail_next = 0;
  int tail_beats = 0;
  int play_falls = 0;
  bit play_was_valid = 1'b0;
  longint restart_cycles[$];
  int restart_beats[$];
  int restart_available = 0;
  int play_low_edges = 0;
  bit play_release_pending = 1'b0;
  bit play_idle_expected = 1'b0;
  bit play_sync_no_start = 1'b0;
  int core_fall_play_edges = -1;
  bit expect_start_exact = 1'b0;
  int play_rises = 0;

  // A run that judges each stream as a whole counts the beats that match no option, instead of failing on each
  bit expect_count_misses = 1'b0;
  int expect_misses = 0;
  int expect_first_miss = -1;

  function automatic logic [159:0] expected_beat(int index);
    if (expect_source == EXPECT_CASE) return case_expect[index];
    return live_expect(expect_epoch, index, epoch_viable[expect_epoch][0] ? 0 : 1);
  endfunction

  function automatic bit stream_matches(int index, logic [159:0] beat, bit commit);
    if (expect_source == EXPECT_CASE) return case_expect[index] == beat;
    return live_matches(expect_epoch, index, beat, commit);
  endfunction

  function automatic int expected_available();
    if (expect_source == EXPECT_CASE) return expect_count;
    return epoch_available(expect_epoch);
  endfunction

  function automatic void check_beat(logic [159:0] beat);
    logic [159:0] expected;
    int available;
    int found;

    // Beats of the previous stream may still drain before the new stream appears
    if (tail_epoch >= 0) begin
      if (tail_next < epoch_available(tail_epoch) && live_matches(tail_epoch, tail_next, beat, 1'b1)) begin
        tail_next++;
        tail_beats++;
        return;
      end
      tail_epoch = -1;
    end

    if (expect_source == EXPECT_NONE) begin
      fail("play_valid high while no stream is expected");
      return;
    end
    available = expected_available();

    // After a playback restart the reader may resume at any later beat
    if (expect_resync) begin
      found = -1;
      for (int index = expect_next; index < available && found < 0; index++)
        if (stream_matches(index, beat, 1'b0)) found = index;
      if (found < 0) begin
        fail($sformatf("%s: beat after a playback restart matches no later beat of the stream:%s", case_name,
                       describe_beat(beat)));
        return;
      end
      expect_resync_skipped += found - expect_next;
      resync_index = found;
      expect_next = found;
      expect_resync = 1'b0;
    end

    if (expect_next >= available) begin
      fail($sformatf("%s: output beat %0d has no input beat yet", case_name, expect_next));
      return;
    end

    if (expect_subsequence) begin
      found = -1;
      for (int index = expect_next; index < available && index <= expect_next + expect_max_skip && found < 0; index++)
        if (stream_matches(index, beat, 1'b0)) found = index;
      if (found < 0) begin
        fail($sformatf("%s: output beat matches none of stream beats %0d to %0d:%s", case_name, expect_next,
                       expect_next + expect_max_skip, describe_beat(beat)));
        expect_next++;
        return;
      end
      void'(stream_matches(found, beat, 1'b1));
      expect_skipped += found - expect_next;
      expect_next = found + 1;
      expect_matched++;
      return;
    end

    expected = expected_beat(expect_next);
    if (!stream_matches(expect_next, beat, 1'b1)) begin
      if (expect_count_misses) begin
        if (expect_misses == 0) expect_first_miss = expect_next;
        expect_misses++;
      end else begin
        fail($sformatf("%s: stream beat %0d differs from the expected beat", case_name, expect_next));
        $display("    got     %040h%s", beat, describe_beat(beat));
        $display("    expected %040h%s", expected, describe_beat(expected));
      end
    end
    expect_next++;
    expect_matched++;
  endfunction

  always @(posedge clk_play) begin
    if (checks_armed) begin
      if (!play_valid && play_data != '0) fail("play_data is not zero while play_valid is low");
      if (play_idle_expected && play_valid)
        fail("playback reader started while it must stay idle (no play_sync, or below the start fill)");
      if (play_was_valid && !play_valid) play_falls++;
      if (!play_was_valid && play_valid) begin
        play_rises++;
        if (expect_start_exact && !stream_matches(expect_next, play_data, 1'b0))
          fail($sformatf("%s: the reader started at a beat other than the marked beat %0d:%s", case_name, expect_next,
                         describe_beat(play_data)));
        expect_start_exact = 1'b0;
        restart_cycles.push_back(core_cycles);
        restart_beats.push_back(expect_matched);
        if (expect_source == EXPECT_LIVE) restart_available = epoch_available(expect_epoch);
      end
      if (play_valid) check_beat(play_data);
    end
    play_was_valid = play_valid;

    // Check the playback side of every playback reset
    if (!rst_play_n) begin
      play_low_edges++;
      if (play_low_edges >= 4) begin
        if (checks_armed && play_valid)
          fail($sformatf("play_valid is high at clk_play edge %0d of a playback reset", play_low_edges));
        play_release_pending = 1'b1;
      end
      if (play_low_edges >= 3) play_release_pending = 1'b1;
    end else begin
      if (checks_armed && play_release_pending && play_valid)
        fail("play_valid is high at the first clk_play edge after a playback reset");
      if (play_release_pending) play_idle_expected = 1'b1;
      play_release_pending = 1'b0;
      play_low_edges = 0;
    end

    // A core reset takes the reader idle through the playback FIFO handshake
    if (core_fall_play_edges >= 0) begin
      core_fall_play_edges++;
      if (core_fall_play_edges >= 6) begin
        play_idle_expected = 1'b1;
        core_fall_play_edges = -1;
      end
    end

    if (play_sync && !play_sync_no_start) play_idle_expected = 1'b0;
  end

  always @(negedge rst_core_n) core_fall_play_edges = 0;

  function automatic void expect_case_stream();
    expect_source = EXPECT_CASE;
    expect_next = 0;
    expect_matched = 0;
    expect_skipped = 0;
    expect_subsequence = 1'b0;
    expect_resync = 1'b0;
    tail_epoch = -1;
  endfunction

  // Switch the checker to a new generated stream; the old one may finish draining first
  function automatic void expect_live_stream(int epoch, bit keep_tail);
    if (keep_tail && expect_source == EXPECT_LIVE) begin
      tail_epoch = expect_epoch;
      tail_next = expect_next;
    end else begin
      tail_epoch = -1;
    end
    expect_source = EXPECT_LIVE;
    expect_epoch = epoch;
    expect_next = 0;
    expect_matched = 0;
    expect_skipped = 0;
    expect_resync = 1'b0;
  endfunction

  // Drive play_sync high for one clk_play cycle; check that the reader starts when asked to
  task automatic play_sync_pulse(bit expect_start, bit no_start);
    bit started;
    @(negedge clk_play);
    play_sync_no_start = no_start;
    play_sync = 1'b1;
    @(negedge clk_play);
    play_sync = 1'b0;
    play_sync_no_start = 1'b0;
    if (expect_start) begin
      started = 1'b0;
      repeat (2) begin
        @(negedge clk_play);
        started |= play_valid;
      end
      if (!started) fail("playback reader did not start within two clk_play cycles of play_sync");
    end
  endtask

  task automatic play_sync_after(real start_time, real delay_ns, bit expect_start, bit no_start = 1'b0);
    if (start_time + delay_ns > $realtime) #(start_time + delay_ns - $realtime);
    play_sync_pulse(expect_start, no_start);
  endtask

  // Send a sync beat in the running stream; the idle reader must start again exactly at the marked beat
  task automatic live_mark();
    live_mark_pending = 1'b1;
    wait (!live_mark_pending);
    expect_resync = 1'b0;
    expect_next = live_mark_index;
    note($sformatf("%s: sync beat marks stream beat %0d", case_name, live_mark_index));
  endtask

  task automatic wait_checked(int count, real limit_ns, string what);
    real start;
    start = $realtime;
    while (expect_next < count) begin
      @(negedge clk_play);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: %0d of %0d output beats seen in %0.0f ns", what, expect_next, count, limit_ns));
        return;
      end
    end
  endtask

  // Wait until the playback port has been idle for a while
  task automatic wait_play_idle();
    int quiet;
    int cycles;
    quiet = 0;
    cycles = 0;
    while (quiet < 16 && cycles < 4000) begin
      @(negedge clk_play);
      quiet = play_valid ? 0 : quiet + 1;
      cycles++;
    end
    if (quiet < 16) fail("playback port never went idle");
  endtask

  // ------------------------------------------------------------------ resets

  // The capture port arms up to 8 clk_cap cycles after the last reset ends, rst_play_n included
  real last_reset_end = 0.0;

  function automatic real capture_arm_time();
    return last_reset_end + 8.0 * cap_period + 0.5;
  endfunction

  task automatic reset_core(real cycles);
    rst_core_n = 1'b0;
    #(cycles * core_period);
    rst_core_n = 1'b1;
    last_reset_end = $realtime;
  endtask

  task automatic reset_capture(real cycles);
    cap_reset_release = $realtime + cycles * cap_period;
    rst_cap_n = 1'b0;
    #(cycles * cap_period);
    rst_cap_n = 1'b1;
    last_reset_end = $realtime;
  endtask

  task automatic reset_playback(real cycles);
    rst_play_n = 1'b0;
    #(cycles * play_period);
    rst_play_n = 1'b1;
    last_reset_end = $realtime;
  endtask

  task automatic reset_all(real core_cycles_low, real cap_cycles_low, real play_cycles_low);
    fork
      reset_core(core_cycles_low);
      reset_capture(cap_cycles_low);
      reset_playback(play_cycles_low);
    join
  endtask

  // Drive random inputs with the resets released, then reset every domain
  task automatic power_up(bit minimum);
    checks_armed = 1'b0;
    capture_mode = CAPTURE_RANDOM;
    repeat (24) begin
      @(negedge clk_core);
      host_in_valid = 1'($urandom_range(1));
      host_in_data = $urandom;
      play_sync = 1'($urandom_range(1));
    end
    @(negedge clk_core);
    #(0.107);
    checks_armed = 1'b1;
    host_in_valid = 1'b0;
    play_sync = 1'b0;
    capture_mode = CAPTURE_OFF;
    if (minimum) reset_all(CORE_RESET_MIN, CONVERTER_RESET_MIN, CONVERTER_RESET_MIN);
    else reset_all(32.0, 4.0, 4.0);
    repeat (16) @(negedge clk_cap);
    play_falls = 0;
    restart_cycles = {};
    restart_beats = {};
    rules_on = 1'b1;
  endtask

  // ------------------------------------------------------------------ case runs

  int case_resp_position = 0;

  task automatic send_case_host();
    int position;
    int length;
    logic [31:0] words[$];
    logic [31:0] response[$];
    bit done;
    position = 0;
    case_resp_position = 0;
    while (position < host_count) begin
      length = packet_words(case_host[position]);
      words = {};
      for (int index = 0; index < length; index++) words.push_back(case_host[position + index]);
      host_transaction(words, response, done);
      if (!done) fail($sformatf("%s: host packet at word %0d lost", case_name, position));
      foreach (response[index]) begin
        if (case_resp_position >= resp_count)
          fail($sformatf("%s: more response words than resp.hex holds", case_name));
        else if (response[index] != case_resp[case_resp_position])
          fail($sformatf("%s: response word %0d is %08h, expected %08h (request header %08h)", case_name,
                         case_resp_position, response[index], case_resp[case_resp_position], words[0]));
        case_resp_position++;
      end
      position += length;
    end
    if (case_resp_position != resp_count)
      fail($sformatf("%s: %0d response words, resp.hex has %0d", case_name, case_resp_position, resp_count));
  endtask

  task automatic send_case_events();
    int position;
    int index;
    int length;
    logic [31:0] words[$];
    logic [31:0] response[$];
    position = 0;
    while (position < event_count) begin
      index = int'(case_events[position][63:32]);
      length = packet_words(case_events[position][31:0]);
      words = {};
      for (int word = 0; word < length; word++) begin
        if (case_events[position + word][63:32] != index)
          fail($sformatf("%s: words of one event packet have different beat indices", case_name));
        words.push_back(case_events[position + word][31:0]);
      end
      wait (cap_sent > index);
      host_expect_ok(words, response);
      position += length;
    end
  endtask

  task automatic check_case_finals();
    logic [31:0] value;
    int address;
    for (int index = 0; index < final_count; index++) begin
      address = int'(case_final[index][79:64]);
      reg_read(address, value);
      if ((value & case_final[index][31:0]) != case_final[index][63:32])
        fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", case_name, address, value,
                       case_final[index][63:32], case_final[index][31:0]));
    end
  endtask

  // Slip counters and sticky bits after a stream at equal converter clocks
  task automatic check_no_slips(string what);
    logic [31:0] status;
    logic [31:0] underruns;
    reg_expect(REG_CAP_DROPS, 0, 32'hFFFF, what);
    reg_expect(REG_PLAY_DROPS, 0, 32'hFFFF, what);
    reg_read(REG_PLAY_UNDERRUNS, underruns);
    reg_read(REG_STATUS, status);
    if (underruns != play_falls)
      fail($sformatf("%s: PLAY_UNDERRUNS is %0d, the port showed %0d underruns", what, underruns, play_falls));
    if (status[STATUS_CAP_OVERFLOW] || status[STATUS_PLAY_OVERFLOW] ||
        status[STATUS_PLAY_UNDERRUN] != (underruns != 0))
      fail($sformatf("%s: STATUS %08h has sticky bits that do not match the counters", what, status));
  endtask

  // The plan's latency section gives the measured figure; the requirement is at most 16
  localparam int PLAN_LATENCY = 14;

  task automatic check_latency(bit figure);
    logic [31:0] latency;
    reg_read(REG_LATENCY, latency);
    if (latency != PLAN_LATENCY)
      fail($sformatf("%s: LATENCY is %0d core cycles, the plan gives %0d", case_name, latency, PLAN_LATENCY));
    if (figure) $display("FIGURE latency_cycles %0d", latency);
    else note($sformatf("LATENCY %0d core cycles", latency));
  endtask

  task automatic run_case(string name, bit figure);
    real start_time;
    longint start_cycles;
    load_case(name);
    send_case_host();
    note($sformatf("%s: set-up sent, %0d response words checked", name, case_resp_position));

    // Stream the beats, with the events and play_sync beside them
    expect_case_stream();
    cap_sent = 0;
    capture_mode = CAPTURE_CASE;
    wait (cap_sent > 0);
    start_time = $realtime;
    start_cycles = core_cycles;
    fork
      send_case_events();
      play_sync_after(cap_sync_time, 100.0, 1'b1);
    join
    wait (capture_mode == CAPTURE_OFF);
    wait_checked(expect_count, 2000.0 + 8.0 * play_period * expect_count, name);
    wait_play_idle();
    note($sformatf("%s: %0d output beats checked", name, expect_next));
    if (figure && name == "workload") begin
      $display("FIGURE cycles %0d", core_cycles - start_cycles);
      $display("FIGURE workload_start_ns %0.1f", start_time);
      $display("FIGURE workload_end_ns %0.1f", $realtime);
    end

    check_case_finals();
    check_no_slips(name);
    check_latency(figure && name == "zero_delay");
    note($sformatf("%s: %0d register checks done", name, final_count));
  endtask

  // ------------------------------------------------------------------ generated streams

  // The runs' amplitudes carry fraction bits, so that the scaler's dropped bits are exercised, and in most runs
  // one target's gain saturates the scaled sample of the largest monitor sums
  task automatic live_configure(int delays[4], int amplitudes[4]);
    live_targets = 4;
    for (int target = 0; target < MAX_TARGETS; target++) begin
      live_delay[target] = (target < 4) ? delays[target] : 0;
      live_amplitude[target] = (target < 4) ? amplitudes[target] : 0;
      for (int index = 0; index < 16; index++) live_phases[target][index] = 12'($urandom);
      live_rows[target] = make_row(live_delay[target], 32'h0, 16'(live_amplitude[target]), live_phases[target],
                                   6'($urandom));
    end
  endtask

  // Write the rows and request the frame; the ID register gives the target count
  task automatic live_program(int frame);
    logic [31:0] id;
    reg_read(REG_ID, id);
    if (id != ID_VALUE) fail($sformatf("ID reads %08h, expected %08h", id, ID_VALUE));
    live_targets = int'(id[15:8]);
    if (live_targets > 4) live_targets = 4;
    for (int target = 0; target < live_targets; target++) row_write(target, frame, live_rows[target]);
    reg_write(REG_FRAME_NEXT, frame);
  endtask

  task automatic live_start(real at_time, int quiet, bit keep_tail, output int epoch);
    live_start_quiet = quiet;
    live_start_time = at_time;
    live_start_pending = 1'b1;
    capture_mode = CAPTURE_LIVE;
    wait (!live_start_pending);
    epoch = epoch_total - 1;
    expect_live_stream(epoch, keep_tail);
  endtask

  // Stream status after the chirps of a generated stream
  task automatic check_live_status(string what);
    logic [31:0] status;
    int epoch;
    int chirps;
    logic [31:0] last;
    epoch = epoch_total - 1;
    chirps = (epoch_second_start[epoch] >= 0) ? 2 : 1;
    last = (chirps == 2) ? second_record(epoch) : 32'h0000_0010;
    reg_expect(REG_CHIRPS, chirps, 32'hFFFF, what);
    reg_expect(REG_CODES, 32'h0100, 32'h0F_FF, what);
    reg_expect(REG_LAST_RECORD, last, 32'hFFFF_FFFF, what);
    reg_expect(REG_RECORDS, {7'd0, 9'(chirps), 6'd0, 10'(chirps)}, 32'h01FF_03FF, what);
    reg_read(REG_STATUS, status);
    if (status[STATUS_LOCKED] || !status[STATUS_FRAME_ACTIVE] || status[12])
      fail($sformatf("%s: STATUS %08h, expected unlocked with a frame active and none pending", what, status));
  endtask

  // History record of the second chirp: decided, transmitter 0, code 0, its distance from the first
  function automatic logic [31:0] second_record(int epoch);
    return {16'(epoch_second_start[epoch] - epoch_window[epoch]), 16'h0010};
  endfunction

  // ------------------------------------------------------------------ runs

  task automatic test_cases(string names[$], bit figure);
    foreach (names[index]) begin
      if (index > 0) begin
        note("reset between cases");
        reset_all(32.0, 4.0, 4.0);
        repeat (16) @(negedge clk_cap);
        play_falls = 0;
      end
      run_case(names[index], figure);
    end
  endtask

  // Read the drop and beat counters while capture drops happen, and clear the slips now and then: every read
  // is at least the one before it, back to zero after a clear
  int poll_counted = 0;
  int poll_window = 0;
  int poll_clears = 0;
  int poll_falls_before = 0;
  int poll_falls_after = 0;

  task automatic poll_counters(int epoch, int stop_beats);
    logic [31:0] value;
    logic [31:0] last_drops;
    logic [31:0] last_beats;
    int sent;
    int reads;
    last_drops = 0;
    last_beats = 0;
    reads = 0;
    while (live_count - epoch_base[epoch] < stop_beats) begin
      reg_read(REG_CAP_DROPS, value);
      if (value < last_drops) fail($sformatf("CAP_DROPS reads %0d after %0d", value, last_drops));
      last_drops = value;
      reg_read(REG_BEATS, value);
      if (value < last_beats) fail($sformatf("BEATS reads %0d after %0d", value, last_beats));
      last_beats = value;
      reads += 2;
      if ($urandom_range(2) == 0) begin
        sent = live_count;
        reg_read(REG_CAP_DROPS, value);
        poll_falls_before = play_falls;
        reg_write(REG_STATUS_CLEAR, 1);
        poll_falls_after = play_falls;
        poll_counted += int'(value[15:0]);
        poll_window += live_count - sent + 2;
        poll_clears++;
        last_drops = 0;
      end
      repeat ($urandom_range(60, 5)) @(negedge clk_core);
    end
    note($sformatf("throughput: %0d counter reads and %0d clears while the capture FIFO overflowed", reads,
                   poll_clears));
  endtask

  task automatic test_throughput();
    int epoch;
    int beats;
    int first;
    int last;
    real mean_x;
    real mean_y;
    real sxy;
    real sxx;
    real cycles_per_sample;
    int points;
    logic [31:0] drops;
    logic [31:0] value;
    int lost;
    int delays[4];
    int amplitudes[4];
    beats = 6000;
    void'($value$plusargs("beats=%d", beats));
    delays = '{0, 0, 0, 0};
    amplitudes = '{'h0383, 'h0A5D, 'h17E9, 'h43B7};
    live_configure(delays, amplitudes);
    live_program(0);

    // Both converters at 3.2 ns, faster than the core can serve
    note($sformatf("throughput: %0d beats at %0.1f ns on both converter clocks", beats, cap_period));
    play_sync_tied = 1'b1;
    play_sync = 1'b1;
    expect_subsequence = 1'b1;
    expect_max_skip = 64;
    live_start($realtime, QUIET_BEATS, 1'b0, epoch);
    expect_subsequence = 1'b1;
    expect_max_skip = 64;
    poll_counters(epoch, beats * 7 / 10);
    wait (live_count - epoch_base[epoch] >= beats);
    capture_mode = CAPTURE_OFF;
    wait_play_idle();
    play_sync = 1'b0;
    play_sync_tied = 1'b0;
    note($sformatf("throughput: %0d beats sent, %0d came out in order, %0d missing", beats, expect_matched,
                   expect_skipped + beats - expect_next));

    // Every beat that the capture FIFO took came out once. The drops counted before each clear, plus those
    // after the last one, account for them, short by at most the beats sent around each clear.
    reg_read(REG_CAP_DROPS, drops);
    lost = beats - expect_matched;
    note($sformatf("throughput: %0d capture drops, %0d counted before %0d clears, %0d after the last",
                   lost, poll_counted, poll_clears, drops));
    if (lost == 0) fail("throughput: the capture FIFO never overflowed, so the core was not saturated");
    if (poll_clears == 0) fail("throughput: no STATUS_CLEAR was sent during the stream");
    if (poll_counted + int'(drops) > lost || poll_counted + poll_window + int'(drops) < lost)
      fail($sformatf("throughput: %0d beats out for %0d in, but CAP_DROPS gave %0d before clears and %0d after",
                     expect_matched, beats, poll_counted, drops));
    reg_expect(REG_PLAY_DROPS, 0, 32'hFFFF, "throughput");
    reg_expect(REG_BEATS, expect_matched, 32'hFFFF_FFFF, "throughput");
    reg_read(REG_STATUS, value);
    if (value[STATUS_CAP_OVERFLOW] != (drops != 0) || value[STATUS_PLAY_OVERFLOW])
      fail($sformatf("throughput: STATUS %08h, expected the capture overflow bit alone", value));
    reg_read(REG_PLAY_UNDERRUNS, value);
    if (int'(value) < play_falls - poll_falls_after - 1 || int'(value) > play_falls - poll_falls_before + 1)
      fail($sformatf("throughput: PLAY_UNDERRUNS is %0d, the port showed %0d underruns after the last clear",
                     value, play_falls - poll_falls_after));

    // Fit beats against core cycles over the reader's restarts, away from both ends
    first = -1;
    last = -1;
    foreach (restart_beats[index]) begin
      if (first < 0 && restart_beats[index] >= 200) first = index;
      if (restart_beats[index] <= expect_matched - 400) last = index;
    end
    points = last - first + 1;
    if (first < 0 || points < 4) begin
      fail($sformatf("throughput: only %0d reader restarts in the window", points));
      return;
    end
    mean_x = 0.0;
    mean_y = 0.0;
    for (int index = first; index <= last; index++) begin
      mean_x += real'(restart_cycles[index]);
      mean_y += real'(restart_beats[index]);
    end
    mean_x /= points;
    mean_y /= points;
    sxy = 0.0;
    sxx = 0.0;
    for (int index = first; index <= last; index++) begin
      sxy += (real'(restart_cycles[index]) - mean_x) * (real'(restart_beats[index]) - mean_y);
      sxx += (real'(restart_cycles[index]) - mean_x) * (real'(restart_cycles[index]) - mean_x);
    end
    cycles_per_sample = sxx / sxy / 2.0;
    note($sformatf("throughput: %0d beats over %0d core cycles between %0d reader restarts",
                   restart_beats[last] - restart_beats[first], restart_cycles[last] - restart_cycles[first],
                   points));
    $display("FIGURE cycles_per_sample %0.3f", cycles_per_sample);
    if ($rtoi(cycles_per_sample * 1000.0 + 0.5) > 2000)
      fail($sformatf("throughput: %0.4f core cycles per sample, over 2.0", cycles_per_sample));
  endtask

  // Sync beats while the capture FIFO overflows. A marked beat dropped at the full FIFO marks nothing, so the
  // idle reader starts at exactly the marked beat or, when that beat was dropped, not at all. A kept beat
  // waits behind 64 others in the capture FIFO, about 230 ns, so play_sync comes 350 ns after the sync beat,
  // later than the interface asks, and the sync beats are 128 beats apart.
  localparam real FULL_FIFO_START = 350.0;

  task automatic test_dropped_marks();
    int tries;
    int dropped;
    int started;
    int rises;
    note("throughput: sync beats in a running stream while the capture FIFO overflows");
    rule_exception = "a sync beat that waits in the full capture FIFO";
    live_mark_spacing = 2 * SYNC_SPACING;
    dropped = 0;
    started = 0;
    expect_subsequence = 1'b1;
    expect_max_skip = 64;
    capture_mode = CAPTURE_LIVE;
    for (tries = 0; tries < 60 && dropped < 2; tries++) begin
      live_mark();
      expect_start_exact = 1'b1;
      rises = play_rises;
      play_sync_after(live_mark_time, FULL_FIFO_START, 1'b0);
      repeat (8) @(negedge clk_play);
      expect_start_exact = 1'b0;
      if (play_rises == rises) begin
        dropped++;
        note($sformatf("throughput: no start at the sync beat on stream beat %0d, which the full FIFO dropped",
                       live_mark_index));
      end else begin
        started++;
        reset_playback(3.0);
      end
    end
    capture_mode = CAPTURE_OFF;
    wait_play_idle();
    rule_exception = "";
    live_mark_spacing = SYNC_SPACING;
    note($sformatf("throughput: %0d sync beats, %0d started the reader at the marked beat, %0d dropped", tries,
                   started, dropped));
    if (dropped == 0) fail($sformatf("throughput: none of %0d sync beats met a full capture FIFO", tries));
    if (started == 0) fail("throughput: no sync beat started the reader");
  endtask

  // Poll record 1 and the chirp count while the second chirp is decided and recorded: each read gives the old
  // or the new record, and the count steps once
  task automatic watch_second_chirp(int epoch);
    logic [31:0] old_record;
    logic [31:0] new_record;
    logic [31:0] value;
    int chirps_seen;
    bit written;
    int reads;
    real start_time;
    real end_time;
    new_record = second_record(epoch);
    while (epoch_available(epoch) < live_second_beat - 40) @(negedge clk_cap);
    history_read(0, value);
    if (value != 32'h0000_0010) fail($sformatf("history record 0 reads %08h, expected 00000010", value));
    history_read(1, old_record);

    start_time = epoch_sync_time[epoch] + (epoch_second_start[epoch] / 2 - 4) * cap_period;
    end_time = epoch_sync_time[epoch] + (epoch_second_tag[epoch] / 2 + 16) * cap_period;
    if (start_time > $realtime) #(start_time - $realtime);
    written = (old_record == new_record);
    chirps_seen = 1;
    reads = 0;
    while ($realtime < end_time) begin
      history_read(1, value);
      if (value == new_record) written = 1'b1;
      else if (written || value != old_record)
        fail($sformatf("history record 1 reads %08h between %08h and %08h", value, old_record, new_record));
      reg_read(REG_CHIRPS, value);
      if (int'(value[15:0]) < chirps_seen || value[15:0] > 2)
        fail($sformatf("CHIRPS reads %0d after %0d during the second chirp", value[15:0], chirps_seen));
      chirps_seen = int'(value[15:0]);
      reads++;
    end
    if (!written || chirps_seen != 2)
      fail($sformatf("second chirp at sample %0d: record 1 %s, CHIRPS %0d", epoch_second_start[epoch],
                     written ? "written" : "not written", chirps_seen));
    note($sformatf("second chirp at sample %0d: %0d reads of record 1 and CHIRPS around its decision",
                   epoch_second_start[epoch], reads));
    history_read(1, value);
    if (value != new_record) fail($sformatf("history record 1 reads %08h, expected %08h", value, new_record));
  endtask

  // Converter clock drift: slower playback overflows the playback FIFO, faster playback underruns it
  task automatic test_drift(bit faster);
    int epoch;
    int beats;
    int ppm;
    int fill;
    logic [31:0] value;
    logic [31:0] drops;
    logic [31:0] underruns;
    int delays[4];
    int amplitudes[4];
    beats = 8000;
    ppm = 500;
    void'($value$plusargs("beats=%d", beats));
    void'($value$plusargs("ppm=%d", ppm));
    delays = '{0, 3, 37, 200};
    amplitudes = '{'h0611, 'h43C5, 'h0FA3, 'h3071};
    live_configure(delays, amplitudes);
    live_program(0);
    fill = faster ? 1 : 60;
    reg_write(REG_PLAY_START_FILL, fill);
    note($sformatf("drift: clk_play %0d ppm %s than clk_cap (%0.4f ns), start fill %0d, %0d beats", ppm,
                   faster ? "faster" : "slower", play_period, fill, beats));

    play_sync_tied = 1'b1;
    play_sync = 1'b1;
    live_second_beat = 600;
    live_start($realtime, QUIET_BEATS, 1'b0, epoch);
    expect_subsequence = !faster;
    expect_max_skip = 2;
    watch_second_chirp(epoch);
    wait (live_count - epoch_base[epoch] >= beats);
    capture_mode = CAPTURE_OFF;
    wait_play_idle();
    play_sync = 1'b0;
    play_sync_tied = 1'b0;
    note($sformatf("drift: %0d beats out, %0d missing, %0d underruns at the port", expect_matched,
                   beats - expect_matched, play_falls));

    // Slips against the counters and sticky bits
    reg_expect(REG_CAP_DROPS, 0, 32'hFFFF, "drift");
    reg_read(REG_PLAY_DROPS, drops);
    reg_read(REG_PLAY_UNDERRUNS, underruns);
    reg_read(REG_STATUS, value);
    if (drops != beats - expect_matched)
      fail($sformatf("drift: PLAY_DROPS is %0d, the port lost %0d beats", drops, beats - expect_matched));
    if (underruns != play_falls)
      fail($sformatf("drift: PLAY_UNDERRUNS is %0d, the port showed %0d", underruns, play_falls));
    if (value[STATUS_PLAY_OVERFLOW] != (drops != 0) || value[STATUS_PLAY_UNDERRUN] != (underruns != 0) ||
        value[STATUS_CAP_OVERFLOW])
      fail($sformatf("drift: STATUS %08h does not match the counters", value));
    reg_expect(REG_BEATS, beats - drops, 32'hFFFF_FFFF, "drift");
    if (faster && underruns < 2) fail("drift: no underrun before the end of the stream; raise +ppm or +beats");
    if (!faster && drops == 0) fail("drift: no playback drop in the stream; raise +ppm or +beats");

    // Clear the slips
    reg_write(REG_STATUS_CLEAR, 1);
    reg_expect(REG_PLAY_DROPS, 0, 32'hFFFF, "drift after STATUS_CLEAR");
    reg_expect(REG_PLAY_UNDERRUNS, 0, 32'hFFFF, "drift after STATUS_CLEAR");
    reg_expect(REG_STATUS, 0, 32'h0007_0000, "drift after STATUS_CLEAR");
    check_live_status("drift");
  endtask

  // ------------------------------------------------------------------ host traffic beside resets

  bit traffic_on = 1'b0;
  bit traffic_running = 1'b0;
  int traffic_packets = 0;
  int traffic_cut = 0;

  // Read registers and a row back to back, checking every response that no core reset cut
  task automatic host_traffic();
    logic [31:0] words[$];
    logic [31:0] response[$];
    logic [31:0] expected[$];
    logic [31:0] header;
    bit done;
    traffic_running = 1'b1;
    while (traffic_on) begin
      case ($urandom_range(2))
        0: begin
          header = {OP_REG_READ, 8'h00, 16'(REG_ID)};
          expected = {header, ID_VALUE};
        end
        1: begin
          header = {OP_REG_READ, 8'h00, 16'(REG_DET_GAP)};
          expected = {header, 32'd16};
        end
        default: begin
          header = {OP_ROW_READ, 8'h00, 16'h0000};
          expected = {header};
          for (int index = 0; index < 8; index++) expected.push_back(live_rows[0][32 * index +: 32]);
        end
      endcase
      words = {header};
      host_transaction(words, response, done);
      if (done) begin
        traffic_packets++;
        if (response != expected)
          fail($sformatf("host traffic: response to %08h is wrong (first word %08h)", header,
                         response.size() > 0 ? response[0] : 32'h0));
      end else begin
        traffic_cut++;
      end
      repeat (3) @(negedge clk_core);
    end
    traffic_running = 1'b0;
  endtask

  task automatic traffic_start();
    traffic_on = 1'b1;
    fork
      host_traffic();
    join_none
  endtask

  task automatic traffic_stop();
    traffic_on = 1'b0;
    wait (!traffic_running);
  endtask

  // Present a register read in the first clk_core cycle after the core reset ends
  task automatic host_first_access(bit request_frame);
    logic [31:0] header;
    logic [31:0] response[$];
    int taken_before;
    int cycles;
    wait (!rst_core_n);
    while (host_busy) @(negedge clk_core);
    host_busy = 1'b1;
    wait (rst_core_n);
    header = {OP_REG_READ, 8'h00, 16'(REG_ID)};
    host_in_valid = 1'b1;
    host_in_data = header;
    taken_before = host_accepted;
    cycles = 0;
    while (host_accepted == taken_before && cycles < 200) begin
      @(negedge clk_core);
      cycles++;
    end
    host_in_valid = 1'b0;
    if (host_accepted == taken_before) begin
      fail("host word presented in the first cycle after a core reset was never taken");
      host_busy = 1'b0;
      return;
    end
    note($sformatf("host word presented at the core reset release was taken after %0d cycles", cycles));
    cycles = 0;
    while (response_queue.size() < 2 && cycles < 200) begin
      @(negedge clk_core);
      cycles++;
    end
    if (response_queue.size() < 2) fail("no response to the first host word after a core reset");
    else begin
      response = {response_queue.pop_front(), response_queue.pop_front()};
      if (response[0] != header || response[1] != ID_VALUE)
        fail($sformatf("first read after a core reset answered %08h %08h", response[0], response[1]));
    end
    host_busy = 1'b0;
    if (request_frame) reg_write(REG_FRAME_NEXT, 0);
  endtask

  // Raise play_sync for the first clk_play edge after the reset ends; the empty FIFO must keep the reader idle
  task automatic play_first_access(bit wait_core);
    if (wait_core) begin
      wait (!rst_core_n);
      wait (rst_core_n);
    end else begin
      wait (!rst_play_n);
      wait (rst_play_n);
    end
    play_sync_no_start = 1'b1;
    play_sync = 1'b1;
    @(posedge clk_play);
    @(negedge clk_play);
    play_sync = 1'b0;
    play_sync_no_start = 1'b0;
  endtask

  task automatic wait_matched(int count, string what);
    real start;
    start = $realtime;
    while (expect_matched < count) begin
      @(negedge clk_play);
      if ($realtime - start > 2000.0 + 8.0 * play_period * count) begin
        fail($sformatf("%s: %0d of %0d output beats seen", what, expect_matched, count));
        return;
      end
    end
  endtask

  // A sync beat in the first capture cycle after a reset may meet the capture side still in reset; the
  // stream then starts at the next sync beat, and nothing of the ignored one may come out
  task automatic settle_first_cycle_stream(inout int epoch, input string what);
    play_sync_after(epoch_sync_time[epoch], 100.0, 1'b0);
    repeat (12) @(negedge clk_play);
    if (expect_epoch == epoch && expect_matched > 0) begin
      note($sformatf("%s: the sync beat was taken", what));
    end else begin
      note($sformatf("%s: the sync beat was ignored", what));
      live_start($realtime + 8.0, QUIET_BEATS, 1'b0, epoch);
      play_sync_after(epoch_sync_time[epoch], 100.0, 1'b1);
    end
  endtask

  task automatic test_resets();
    int epoch;
    int delays[4];
    int amplitudes[4];
    int resumed;
    logic [31:0] beats_before;
    logic [31:0] beats_after;
    logic [31:0] words[$];
    logic [31:0] response[$];
    bit done;
    delays = '{0, 5, 37, 1000};
    amplitudes = '{'h43A9, 'h0917, 'h13ED, 'h2033};
    live_configure(delays, amplitudes);
    live_program(0);

    // Fill every delay line, so that stale words would show after the resets
    note("resets: first stream after every reset at its minimum length together, from random inputs");
    traffic_start();
    live_start($realtime, QUIET_BEATS, 1'b0, epoch);
    play_sync_after(epoch_sync_time[epoch], 100.0, 1'b1);
    wait_matched(560, "first stream");
    check_live_status("first stream");
    reg_expect(REG_CAP_DROPS, 0, 32'hFFFF, "first stream");

    // Core reset alone, with a host word, a sync beat and play_sync in the first cycle after it
    note("resets: rst_core_n alone for 4 cycles in mid-traffic");
    rule_exception = "the first cycle after rst_core_n";
    @(posedge clk_core);
    #(0.213);
    fork
      reset_core(CORE_RESET_MIN);
      host_first_access(1'b1);
      play_first_access(1'b1);
      live_start($realtime + 4.0 * core_period, 40, 1'b1, epoch);
    join
    settle_first_cycle_stream(epoch, "rst_core_n");
    rule_exception = "";
    wait_matched(560, "stream after rst_core_n at delay 1000");
    check_live_status("after rst_core_n");
    note($sformatf("resets: %0d output beats after rst_core_n, none stale at delay 1000", expect_matched));

    // Long core reset while a response is held back
    note("resets: rst_core_n for 30 cycles while a row read response is stalled");
    traffic_stop();
    host_out_hold = 1'b1;
    words = {};
    words.push_back({OP_ROW_READ, 8'h01, 16'h0000});
    fork
      host_transaction(words, response, done);
    join_none
    wait (host_out_valid);
    @(negedge clk_core);
    #(0.1);
    reset_core(30.0);
    host_out_hold = 1'b0;
    repeat (8) @(negedge clk_core);
    reg_expect(REG_DET_THRESHOLD, 64, 32'h7FF, "after rst_core_n");
    reg_write(REG_DET_THRESHOLD, 60);
    reg_write(REG_FRAME_NEXT, 0);
    live_start(capture_arm_time(), QUIET_BEATS, 1'b1, epoch);
    play_sync_after(epoch_sync_time[epoch], 100.0, 1'b1);
    wait_matched(60, "stream after the long rst_core_n");
    check_live_status("after the long rst_core_n");
    traffic_start();

    // Capture reset alone, with sync beats while it is asserted
    note("resets: rst_cap_n alone for 3 cycles in mid-traffic");
    reg_read(REG_BEATS, beats_before);
    rule_exception = "the first cycle after rst_cap_n";
    @(posedge clk_cap);
    #(1.117);
    live_sync_noise = 1'b1;
    fork
      reset_capture(3.0);
      live_start($realtime + 3.0 * cap_period, QUIET_BEATS, 1'b1, epoch);
    join
    live_sync_noise = 1'b0;
    settle_first_cycle_stream(epoch, "rst_cap_n");
    rule_exception = "";
    wait_matched(60, "stream after rst_cap_n");
    check_live_status("after rst_cap_n");
    reg_expect(REG_DET_THRESHOLD, 60, 32'h7FF, "after rst_cap_n");
    reg_read(REG_BEATS, beats_after);
    if (beats_after < beats_before + 60) fail($sformatf("BEATS went from %0d to %0d over rst_cap_n", beats_before,
                                                       beats_after));

    // Send the sync beat 1 to 9 clk_cap cycles after rst_cap_n ends, before the port has surely armed. Such a
    // beat either starts the stream or is ignored, and the stream then starts at the next sync beat; a stream
    // that starts at it and loses its first beat fails here.
    note("resets: rst_cap_n with the sync beat 1 to 9 clk_cap cycles after it ends");
    for (int early = 1; early <= 9; early++) begin
      rule_exception = $sformatf("the sync beat %0d clk_cap cycles after rst_cap_n", early);
      @(posedge clk_cap);
      #(1.117);
      fork
        reset_capture(3.0);
        live_start($realtime + (3.0 + early) * cap_period - 1.0, QUIET_BEATS, 1'b1, epoch);
      join
      settle_first_cycle_stream(epoch, rule_exception);
      rule_exception = "";
      wait_matched(60, "stream after an early sync beat");
    end

    // Playback reset alone, with play_sync in the first cycle after it
    note("resets: rst_play_n alone for 3 cycles in mid-traffic");
    rule_exception = "play_sync in the first cycle after rst_play_n";
    @(posedge clk_play);
    #(0.731);
    fork
      reset_playback(3.0);
      play_first_access(1'b0);
    join
    rule_exception = "";
    resumed = expect_matched;
    repeat (MARK_AFTER_PLAYBACK_RESET) @(negedge clk_play);
    live_mark();
    play_sync_after(live_mark_time, 100.0, 1'b1);
    wait_matched(resumed + 40, "stream after rst_play_n");

    // Playback reset with play_sync held high
    note("resets: rst_play_n for 3 cycles with play_sync held high");
    play_sync_tied = 1'b1;
    play_sync = 1'b1;
    @(posedge clk_play);
    #(2.3);
    reset_playback(3.0);
    expect_resync = 1'b1;
    resumed = expect_matched;
    wait_matched(resumed + 40, "stream after rst_play_n with play_sync high");
    play_sync = 1'b0;
    play_sync_tied = 1'b0;
    reg_expect(REG_DET_THRESHOLD, 60, 32'h7FF, "after rst_play_n");
    reg_expect(REG_CAP_DROPS, 0, 32'hFFFF, "after the converter resets");
    reg_expect(REG_PLAY_DROPS, 0, 32'hFFFF, "after the converter resets");
    reg_expect(REG_STATUS, 0, 32'h0003_0000, "after the converter resets");

    // Every reset together at its minimum length
    note("resets: all three resets together at their minimum lengths in mid-traffic");
    rule_exception = "the first cycle after all resets";
    @(posedge clk_cap);
    #(0.577);
    fork
      reset_all(CORE_RESET_MIN, CONVERTER_RESET_MIN, CONVERTER_RESET_MIN);
      host_first_access(1'b1);
      live_start($realtime + 3.0 * cap_period, 40, 1'b1, epoch);
    join
    settle_first_cycle_stream(epoch, "all resets");
    rule_exception = "";
    wait_matched(80, "stream after all resets");
    check_live_status("after all resets");
    traffic_stop();
    note($sformatf("resets: %0d host packets checked, %0d cut by a reset", traffic_packets, traffic_cut));
  endtask

  // Start a stream while target 2's row 0, the pending frame's row, is rewritten around the chirp start. A
  // write accepted 64 core cycles before the chirp start must be in the frame, one after it must not, and one
  // between may give either row, but whole. The stream starts at least 100 ns after the call, so that the
  // earliest writes can be aimed.
  int near_new = 0;
  int near_old = 0;
  int near_free = 0;

  task automatic stream_with_row_write(real start_time, real offset, string what);
    int epoch;
    int amplitude;
    logic [11:0] phases [16];
    logic [255:0] row;
    real write_time;
    real accepted;
    real chirp_capture;
    string outcome;
    amplitude = (live_amplitude[2] == 'h06F3) ? 'h1A2D : 'h06F3;
    for (int index = 0; index < 16; index++) phases[index] = 12'($urandom);
    row = make_row(live_delay[2], 32'h0, 16'(amplitude), phases, 6'($urandom));
    live_alternative_target = 2;
    live_alternative_amplitude = amplitude;
    live_alternative_phases = phases;

    // Aim the write's response at an offset in core cycles from the capture of the chirp start beat
    write_time = start_time + cap_period / 2.0 + QUIET_BEATS * cap_period + (offset - 14) * core_period;
    fork
      live_start(start_time, QUIET_BEATS, 1'b1, epoch);
      begin
        if (write_time > $realtime) #(write_time - $realtime);
        row_write(2, 0, row);
        accepted = $realtime;
      end
    join
    live_alternative_target = -1;

    // The core sees the chirp start at least one clk_cap cycle after its beat is captured, when the FIFO has
    // taken it, and at most 14 core cycles later. The limits below keep two cycles of margin beyond that.
    chirp_capture = epoch_sync_time[epoch] + QUIET_BEATS * cap_period;
    if (accepted + 66.0 * core_period <= chirp_capture + cap_period) begin
      if (!epoch_viable[epoch][1])
        fail($sformatf("%s: output before the chirp start contradicts the new row", what));
      epoch_viable[epoch][0] = 1'b0;
    end else if (accepted >= chirp_capture + cap_period + 14.0 * core_period) begin
      if (!epoch_viable[epoch][0])
        fail($sformatf("%s: output before the chirp start contradicts the old row", what));
      epoch_viable[epoch][1] = 1'b0;
    end
    play_sync_after(epoch_sync_time[epoch], 100.0, 1'b1);
    wait_matched(40, what);

    // Count the outcome; the table now holds the new row, which the next frame fetch takes
    if (epoch_viable[epoch][0] && epoch_viable[epoch][1]) begin
      fail($sformatf("%s: the output does not tell the old row from the new", what));
    end else begin
      outcome = epoch_viable[epoch][1] ? "new" : "old";
      if (accepted + 66.0 * core_period <= chirp_capture + cap_period) near_new++;
      else if (accepted >= chirp_capture + cap_period + 14.0 * core_period) near_old++;
      else begin
        near_free++;
        note($sformatf("%s: row write accepted %0.1f core cycles from the chirp start capture took the %s row",
                       what, (accepted - chirp_capture) / core_period, outcome));
      end
    end
    live_amplitude[2] = amplitude;
    for (int index = 0; index < 16; index++) live_phases[2][index] = phases[index];
    live_rows[2] = row;
  endtask

  // Frame 0 is requested again after every chirp start, so that each stream fetches and takes it afresh
  task automatic frame_zero_again();
    reg_write(REG_FRAME_LAST, 0);
    reg_write(REG_FRAME_CHIRPS, 1);
    reg_write(REG_FRAME_NEXT, 0);
  endtask

  // Sweep each reset over the phases of the other clocks, with traffic on every port
  task automatic test_reset_phases();
    int epoch;
    int steps;
    int resumed;
    real step_ns;
    real gap_ns;
    int delays[4];
    int amplitudes[4];
    string names[4];
    string what;
    steps = 24;
    void'($value$plusargs("steps=%d", steps));
    step_ns = 2.0 * cap_period / steps + 0.0137;
    names = '{"rst_core_n", "rst_cap_n", "rst_core_n twice", "rst_play_n"};
    delays = '{0, 1, 4, 5};
    amplitudes = '{'h0907, 'h1219, 'h06F3, 'h2851};
    live_configure(delays, amplitudes);
    live_program(0);
    frame_zero_again();
    traffic_start();
    live_start($realtime, QUIET_BEATS, 1'b0, epoch);
    play_sync_after(epoch_sync_time[epoch], 100.0, 1'b1);
    wait_matched(40, "first stream");

    for (int kind = 0; kind < 4; kind++) begin
      if (kind == 2) note("reset phases: rst_core_n again 12 to 29.5 ns after it ends, in 0.5 ns steps");
      else note($sformatf("reset phases: %s at %0d phases, %0.3f ns apart", names[kind], steps, step_ns));
      for (int step = 0; step < ((kind == 2) ? 36 : steps); step++) begin
        what = $sformatf("%s step %0d", names[kind], step);
        @(posedge clk_cap);
        #(0.007 + ((kind == 2) ? 0.0 : step * step_ns));
        case (kind)
          0: begin
            reset_core(CORE_RESET_MIN);
            frame_zero_again();
            stream_with_row_write(capture_arm_time() + 100.0, -120.0 + step * 150.0 / steps, what);
          end
          1: begin
            reset_capture(3.0);
            // Aim closely at the few cycles in which the refetch of the row lands at the chirp start
            stream_with_row_write(capture_arm_time() + 100.0, 5.0 + step * 12.0 / steps, what);
          end
          2: begin
            // Assert the reset again while the FIFO handshakes of the first one are still releasing, in steps
            // shorter than a core cycle
            reset_core(CORE_RESET_MIN);
            gap_ns = 12.0 + step * 0.5;
            #(gap_ns);
            reset_core(CORE_RESET_MIN);
            frame_zero_again();
            live_start(capture_arm_time(), QUIET_BEATS, 1'b1, epoch);
            play_sync_after(epoch_sync_time[epoch], 100.0, 1'b1);
            wait_matched(40, what);
          end
          default: begin
            reset_playback(3.0);
            resumed = expect_matched;
            repeat (MARK_AFTER_PLAYBACK_RESET) @(negedge clk_play);
            live_mark();
            play_sync_after(live_mark_time, 100.0, 1'b1);
            wait_matched(resumed + 24, what);
          end
        endcase
      end
    end
    reg_expect(REG_CAP_DROPS, 0, 32'hFFFF, "reset phases");
    reg_expect(REG_PLAY_DROPS, 0, 32'hFFFF, "reset phases");
    traffic_stop();
    note($sformatf("reset phases: %0d host packets checked, %0d cut by a reset", traffic_packets, traffic_cut));
    note($sformatf("reset phases: pending row written %0d times in time for the frame, %0d times after it, %0d %s",
                   near_new, near_old, near_free, "times near the chirp start"));
  endtask

  // Host packets from the case, then row writes that meet the frame fetch
  task automatic test_host();
    int epoch;
    int delays[4];
    int amplitudes[4];
    logic [255:0] later_rows [0:3];
    logic [255:0] other_rows [0:3][0:1];
    logic [11:0] other_phases [16];
    logic [255:0] bits;
    host_backpressure = 1'b1;
    host_gaps = 1'b1;
    run_case("host", 1'b0);
    host_backpressure = 1'b0;
    host_gaps = 1'b0;

    note("host: row write to the pending frame's row");
    reset_all(32.0, 4.0, 4.0);
    repeat (16) @(negedge clk_cap);
    play_falls = 0;
    delays = '{7, 2, 300, 41};
    amplitudes = '{'h10F1, 'h0517, 'h2223, 'h0A3D};
    live_configure(delays, amplitudes);
    live_program(1);
    repeat (100) @(negedge clk_core);
    reg_expect(REG_FRAME_NEXT, 32'h101, 32'h1FF, "pending frame");
    delays = '{3, 12, 0, 100};
    amplitudes = '{'h0809, 'h1C2F, 'h0305, 'h1537};
    live_configure(delays, amplitudes);
    for (int target = 0; target < live_targets; target++) row_write(target, 1, live_rows[target]);

    // Write and read rows 0 and 2 while frame 1 waits, so that other rows pass through each table's read port.
    // Row 2 is frame 2, which the advance requests next.
    note("host: rows 0 and 2 written and read back while frame 1 is pending");
    for (int target = 0; target < live_targets; target++) begin
      for (int index = 0; index < 16; index++) other_phases[index] = 12'($urandom);
      other_rows[target][0] = make_row($urandom_range(1023), $urandom, 16'($urandom), other_phases, 6'($urandom));
      for (int index = 0; index < 16; index++) other_phases[index] = 12'($urandom);
      other_rows[target][1] = make_row($urandom_range(1023), $urandom, 16'($urandom), other_phases, 6'($urandom));
      row_write(target, 0, other_rows[target][0]);
      row_write(target, 2, other_rows[target][1]);
    end
    for (int target = 0; target < live_targets; target++) begin
      row_read(target, 0, bits);
      if (bits != other_rows[target][0]) fail($sformatf("row 0 of target %0d reads back wrong", target));
      row_read(target, 2, bits);
      if (bits != other_rows[target][1]) fail($sformatf("row 2 of target %0d reads back wrong", target));
    end

    // The advance requests frame 2 right after frame 1 takes effect. Capture pauses after the chirp start beat,
    // so that the fetch of frame 2 lands before the core's next beat.
    reg_write(REG_FRAME_LAST, 2);
    reg_write(REG_FRAME_CHIRPS, 1);
    live_pause_beat = QUIET_BEATS;
    live_pause_cycles = 3;

    // Leave more than 64 core cycles before the chirp start
    repeat (80) @(negedge clk_core);
    live_start($realtime, QUIET_BEATS, 1'b0, epoch);
    play_sync_after(epoch_sync_time[epoch], 100.0, 1'b1);
    wait_matched(80, "stream with the rewritten pending row");
    live_pause_beat = -1;
    reg_expect(REG_STATUS, 32'h0000_1060, 32'h0000_1FE1, "frame 1 running, frame 2 requested by the advance");

    note("host: row write to the running frame's row has no effect until it is fetched again");
    for (int target = 0; target < live_targets; target++) begin
      later_rows[target] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      row_write(target, 1, later_rows[target]);
    end
    wait_matched(240, "stream after the running row was written");
    for (int target = 0; target < live_targets; target++) begin
      row_read(target, 1, bits);
      if (bits != later_rows[target]) fail($sformatf("row 1 of target %0d reads back wrong", target));
    end
    reg_expect(REG_STATUS, 32'h0000_1060, 32'h0000_1FE1, "running frame 1");
    reg_expect(REG_FRAME_NEXT, 32'h101, 32'h1FF, "running frame 1");
    capture_mode = CAPTURE_OFF;
    wait_play_idle();
    check_no_slips("host");
  endtask

  // The reader waits for play_sync and for the start fill
  task automatic test_play_sync();
    int epoch;
    int resumed;
    int level;
    int held;
    int delays[4];
    int amplitudes[4];
    delays = '{2, 3, 10, 64};
    amplitudes = '{'h0C1B, 'h0409, 'h43D1, 'h0927};
    live_configure(delays, amplitudes);
    live_program(0);

    note("play_sync: the reader stays idle without play_sync");
    live_start($realtime, QUIET_BEATS, 1'b0, epoch);
    while (epoch_available(epoch) < 30) @(negedge clk_cap);
    require(expect_matched == 0, "playback started before play_sync");
    play_sync_pulse(1'b1, 1'b0);
    wait_matched(60, "stream after play_sync");
    level = restart_available - 0;
    note($sformatf("play_sync: the reader started with about %0d beats in hand", level));
    require(level >= 8, "playback started below the start fill");

    // cap_sync raised in the running stream marks one beat, which the running reader plays through. Held
    // high after that it marks nothing, so after a playback reset no beat is flagged and a pulse must leave
    // the reader idle.
    note("play_sync: after a playback reset, with cap_sync held high since a beat already played, a pulse leaves the reader idle");
    live_sync_held = 1'b1;
    wait (live_sync_last);
    held = live_count - epoch_base[epoch] - 1;
    while (expect_next <= held + 2) @(negedge clk_play);
    reset_playback(4.0);
    reg_write(REG_PLAY_START_FILL, 1);
    repeat (24) @(negedge clk_play);
    rule_exception = "a play_sync pulse with no sync beat before it";
    play_sync_pulse(1'b0, 1'b1);
    rule_exception = "";
    live_sync_held = 1'b0;
    repeat (3) @(negedge clk_play);

    note("play_sync: a pulse before the start fill of 40 is reached leaves the reader idle");
    reg_write(REG_PLAY_START_FILL, 40);
    live_mark();
    repeat (3) @(negedge clk_play);
    play_sync_pulse(1'b0, 1'b1);
    repeat (48) @(negedge clk_play);

    note("play_sync: raised after the fill is reached starts the reader at once");
    resumed = expect_matched;
    @(negedge clk_play);
    play_sync = 1'b1;
    repeat (3) @(negedge clk_play);
    require(play_valid, "playback reader did not start within two clk_play cycles of play_sync");
    play_sync = 1'b0;
    wait_matched(resumed + 40, "stream after the late play_sync");

    note("play_sync: tied high through a playback reset starts the reader at the start fill");
    play_sync_tied = 1'b1;
    play_sync = 1'b1;
    reset_playback(4.0);
    expect_resync = 1'b1;
    resumed = expect_matched;
    wait_matched(resumed + 40, "stream after the start fill");
    level = restart_available - resync_index;
    note($sformatf("play_sync: the reader started with about %0d beats in hand at a start fill of 40", level));
    if (level < 40 || level > 56) fail($sformatf("playback started with about %0d beats, not at the start fill of 40",
                                                 level));
    play_sync = 1'b0;
    play_sync_tied = 1'b0;
    capture_mode = CAPTURE_OFF;
    wait_play_idle();

    // The drained FIFO leaves the reader idle. After the pause a sync beat opens 35 beats, one short of the
    // start fill, and a pulse about 180 ns after it must not start the reader; one more beat and a pulse
    // about 230 ns after the sync beat must.
    note("play_sync: the reader starts at exactly the start fill of 36");
    play_idle_expected = 1'b1;
    reg_write(REG_PLAY_START_FILL, 36);
    resumed = expect_matched;
    live_limit = live_count + 35;
    capture_mode = CAPTURE_LIVE;
    live_mark();
    play_sync_after(live_mark_time, 4.0 * 35 + 36.0, 1'b0, 1'b1);
    live_limit = live_count + 1;
    play_sync_after(live_mark_time, 4.0 * 36 + 80.0, 1'b1);
    wait_matched(resumed + 36, "stream at the start fill of 36");
    capture_mode = CAPTURE_OFF;
    live_limit = LIVE_BEATS;
    wait_play_idle();
    reg_expect(REG_PLAY_DROPS, 0, 32'hFFFF, "play_sync");
    reg_expect(REG_CAP_DROPS, 0, 32'hFFFF, "play_sync");
  endtask

  // Read and check LATENCY
  task automatic expect_latency(int expected, string what);
    logic [31:0] latency;
    reg_read(REG_LATENCY, latency);
    note($sformatf("latency: %s, LATENCY %0d", what, latency));
    if (latency != expected)
      fail($sformatf("%s: LATENCY reads %0d, expected %0d", what, latency, expected));
  endtask

  // Refuse the first output beat of a stream for more than 255 core cycles with the playback side in reset,
  // so that LATENCY must stop at 255; then restart the capture side over a running and over a full playback FIFO
  task automatic test_latency_refused();
    int epoch;
    real read_time;
    real release_time;
    logic [31:0] drops;
    logic [31:0] status;
    int delays[4];
    int amplitudes[4];
    case_name = "latency refused";

    note("latency: reset between the case and the generated streams");
    reset_all(32.0, 4.0, 4.0);
    repeat (16) @(negedge clk_cap);
    play_falls = 0;
    delays = '{0, 3, 12, 70};
    amplitudes = '{'h0A21, 'h1733, 'h0519, 'h2E0F};
    live_configure(delays, amplitudes);
    live_program(0);
    expect_latency(0, "after rst_core_n");

    // Hold rst_play_n low from before the sync beat until 320 core cycles after it. The stream then starts
    // while a reset is held, against the capture port rule, and the reader recovers as after rst_play_n alone,
    // at a marked beat.
    note("latency: rst_play_n held low for 320 core cycles after the sync beat");
    rule_exception = "the stream start under a held rst_play_n";
    rst_play_n = 1'b0;
    live_start(capture_arm_time(), QUIET_BEATS, 1'b0, epoch);
    expect_resync = 1'b1;
    read_time = epoch_sync_time[epoch] + 280.0 * core_period;
    release_time = epoch_sync_time[epoch] + 320.0 * core_period;
    if (read_time > $realtime) #(read_time - $realtime);
    expect_latency(0, "no write accepted yet, playback side in reset");
    if (release_time > $realtime) #(release_time - $realtime);
    rst_play_n = 1'b1;
    last_reset_end = $realtime;
    rule_exception = "";
    repeat (MARK_AFTER_PLAYBACK_RESET) @(negedge clk_play);
    live_mark();
    play_sync_after(live_mark_time, 100.0, 1'b1);
    wait_matched(24, "stream after the held playback reset");
    expect_latency(255, "first write accepted after the playback reset");
    reg_expect(REG_PLAY_DROPS, 0, 32'hFFFF, "beats refused in playback reset");
    reg_expect(REG_STATUS, 0, 32'h0002_0000, "beats refused in playback reset");

    // Restart the capture side with the playback FIFO accepting
    note("latency: capture restart with the playback side running");
    capture_mode = CAPTURE_OFF;
    wait_play_idle();
    reset_capture(3.0);
    live_start(capture_arm_time(), QUIET_BEATS, 1'b0, epoch);
    play_sync_after(epoch_sync_time[epoch], 100.0, 1'b1);
    wait_matched(40, "stream after the capture restart");
    expect_latency(PLAN_LATENCY, "next stream, playback FIFO accepting");

    // Fill the playback FIFO with the reader idle, then restart the capture side. The restart empties the
    // FIFO, so the new stream's first beat is taken at once and no beat of the earlier stream comes out.
    note("latency: capture restart with the playback FIFO full and the reader idle");
    capture_mode = CAPTURE_OFF;
    wait_play_idle();
    reset_capture(3.0);
    live_start(capture_arm_time(), QUIET_BEATS, 1'b0, epoch);
    while (epoch_available(epoch) < 96) @(negedge clk_cap);
    reset_capture(3.0);
    live_start(capture_arm_time(), QUIET_BEATS, 1'b0, epoch);
    play_sync_after(epoch_sync_time[epoch], 100.0, 1'b1);
    wait_matched(24, "stream after the full playback FIFO");
    expect_latency(PLAN_LATENCY, "first write after the full playback FIFO was emptied");
    reg_read(REG_PLAY_DROPS, drops);
    reg_read(REG_STATUS, status);
    if (drops == 0 || !status[STATUS_PLAY_OVERFLOW])
      fail($sformatf("full playback FIFO: PLAY_DROPS is %0d and STATUS %08h, expected drops and the overflow bit",
                     drops, status));
    capture_mode = CAPTURE_OFF;
    wait_play_idle();
  endtask

  // ------------------------------------------------------------------ DET_GAP write at a chirp start

  // Register outcome of each option of a gap stream
  function automatic int gap_chirps(int option);
    return (live_gap_second[option] >= 0) ? 2 : 1;
  endfunction

  function automatic logic [31:0] gap_record(int option);
    if (live_gap_second[option] < 0) return 32'h0000_0010;
    return {16'(live_gap_second[option] - GAP_FIRST), 16'h0011};
  endfunction

  // One fresh stream with old_gap in place and a write of new_gap whose data word is taken about offset core
  // cycles from the clk_cap edge of beat 72, which holds sample 144. The outcome is 0 for the old value, 1
  // for the new one and -1 for neither.
  task automatic gap_write_step(int old_gap, int new_gap, int offset, int parity, output int outcome,
                                output real taken_offset);
    int epoch;
    int played;
    int registers;
    real beat_edge;
    real call_time;
    logic [31:0] chirps;
    logic [31:0] record;
    string what;
    string played_text;

    // Restart the stream with the old value in place
    capture_mode = CAPTURE_OFF;
    wait_play_idle();
    reg_write(REG_DET_GAP, old_gap);
    reset_capture(3.0);
    for (int option = 0; option < 2; option++)
      live_gap_second[option] = ((option == 0 ? old_gap : new_gap) <= GAP_SECOND - GAP_FIRST - GAP_CHIRP) ?
                                GAP_SECOND : -1;

    // Take the sync beat at a clk_cap edge of the given parity. A clk_cap cycle is 4.5 core cycles, so the
    // two parities put the core edges half a cycle apart against beat 72.
    while ($realtime < capture_arm_time() || (cap_cycles + 1) % 2 != parity) @(posedge clk_cap);
    expect_misses = 0;
    expect_first_miss = -1;
    live_start($realtime, GAP_FIRST / 2, 1'b0, epoch);

    // Present the header two cycles ahead, so that the data word is taken within half a cycle of the aim
    beat_edge = epoch_sync_time[epoch] + (GAP_SECOND / 2) * cap_period;
    call_time = beat_edge + (offset - 2) * core_period;
    fork
      play_sync_after(epoch_sync_time[epoch], 100.0, 1'b1);
      begin
        #(call_time - $realtime);
        reg_write(REG_DET_GAP, new_gap);
        taken_offset = host_taken_time - beat_edge;
      end
    join
    what = $sformatf("DET_GAP %0d to %0d, parity %0d, data word %0.2f ns from the beat 72 edge", old_gap, new_gap,
                     parity, taken_offset);
    if (taken_offset < (offset - 0.5) * core_period - 0.05 || taken_offset > (offset + 0.5) * core_period + 0.05)
      fail($sformatf("%s: taken outside the aimed core cycle %0d", what, offset));

    // Judge the registers and the played samples up to 191
    wait_matched(96, what);
    reg_read(REG_CHIRPS, chirps);
    reg_read(REG_LAST_RECORD, record);
    registers = -1;
    for (int option = 0; option < 2; option++)
      if (chirps[15:0] == 16'(gap_chirps(option)) && record == gap_record(option)) registers = option;
    played = -1;
    if (expect_misses == 0 && epoch_viable[epoch][0] != epoch_viable[epoch][1]) played = epoch_viable[epoch][1];
    if (played >= 0) played_text = $sformatf("DET_GAP %0d", played ? new_gap : old_gap);
    else if (expect_misses > 0) played_text = $sformatf("neither value from stream beat %0d", expect_first_miss);
    else played_text = "either value";
    outcome = (registers == played) ? played : -1;
    if (outcome >= 0)
      note($sformatf("%s: outcome of DET_GAP %0d", what, outcome ? new_gap : old_gap));
    else
      fail($sformatf("%s: outcome of neither value, CHIRPS %0d and LAST_RECORD %08h (%s), playback as %s", what,
                     chirps[15:0], record, registers < 0 ? "neither value" :
                     $sformatf("DET_GAP %0d", registers ? new_gap : old_gap), played_text));
  endtask

  // Step the write one core cycle at a time across beat 72, from each value to the other and at both clk_cap
  // parities. Every step must give the whole outcome of one value, and each direction must give both.
  localparam int GAP_WRITE_REACH = 12;

  task automatic test_det_gap_write();
    int delays[4];
    int amplitudes[4];
    int gaps[2];
    int outcome;
    int counts[3];
    real taken_offset;
    real first_old;
    real last_new;
    delays = '{0, 0, 0, 0};
    amplitudes = '{256, 0, 0, 0};
    live_configure(delays, amplitudes);
    for (int target = 0; target < MAX_TARGETS; target++) begin
      for (int index = 0; index < 16; index++) live_phases[target][index] = '0;
      live_rows[target] = make_row(0, 32'h0, 16'(live_amplitude[target]), live_phases[target], 6'($urandom));
    end
    live_program(0);
    live_gap_pattern = 1'b1;
    expect_count_misses = 1'b1;
    gaps = '{40, 16};

    for (int direction = 0; direction < 2; direction++) begin
      note($sformatf("det_gap_write: DET_GAP %0d to %0d, data word from %0d to %0d core cycles around beat 72",
                     gaps[direction], gaps[1 - direction], -GAP_WRITE_REACH, GAP_WRITE_REACH));
      counts = '{0, 0, 0};
      first_old = 1.0e6;
      last_new = -1.0e6;
      for (int parity = 0; parity < 2; parity++) begin
        for (int offset = -GAP_WRITE_REACH; offset <= GAP_WRITE_REACH; offset++) begin
          gap_write_step(gaps[direction], gaps[1 - direction], offset, parity, outcome, taken_offset);
          counts[outcome + 1]++;
          if (outcome == 0 && taken_offset < first_old) first_old = taken_offset;
          if (outcome == 1 && taken_offset > last_new) last_new = taken_offset;
        end
      end
      note($sformatf("det_gap_write: DET_GAP %0d to %0d, %0d steps: %0d old value, %0d new value, %0d neither",
                     gaps[direction], gaps[1 - direction], counts[0] + counts[1] + counts[2], counts[1], counts[2],
                     counts[0]));
      if (counts[1] > 0 && counts[2] > 0)
        note($sformatf("det_gap_write: new value up to %0.2f ns, old value from %0.2f ns after the beat 72 edge",
                       last_new, first_old));
      if (counts[1] == 0 || counts[2] == 0)
        fail($sformatf("det_gap_write: DET_GAP %0d to %0d never gave the %s value's outcome, so the steps %s",
                       gaps[direction], gaps[1 - direction], counts[1] == 0 ? "old" : "new", "miss the beat"));
    end

    capture_mode = CAPTURE_OFF;
    wait_play_idle();
    live_gap_pattern = 1'b0;
    expect_count_misses = 1'b0;
  endtask

  // ------------------------------------------------------------------ entry

  string test_name;
  string test_names[$];

  initial begin : main
    int first;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    note($sformatf("test %s, clk_core %0.4f ns", test_name, core_period));

    // Split a comma-separated list of tests, which run in turn with every domain reset between them. The
    // sign-off takes at most twelve runs, so short tests share one, and the slot detector's run also sweeps
    // a DET_GAP write across a chirp start.
    first = 0;
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == ",") begin
        test_names.push_back(test_name.substr(first, index - 1));
        if (test_names[$] == "slots") test_names.push_back("det_gap_write");
        first = index + 1;
      end
    end
    if (!$test$plusargs("timeout_us")) begin
      watchdog_us = 0.0;
      foreach (test_names[index]) watchdog_us += (test_names[index] == "det_gap_write") ? 200.0 : 100.0;
    end

    // Set the converter clocks of the first test
    case (test_names[0])
      "throughput": begin
        cap_period = 3.2;
        play_period = 3.2;
      end
      default: ;
    endcase
    if (test_names[0] == "drift_fast" || test_names[0] == "drift_slow") begin
      int ppm;
      ppm = 500;
      void'($value$plusargs("ppm=%d", ppm));
      play_period = 4.0 * (1.0 + (test_names[0] == "drift_fast" ? -1.0 : 1.0) * ppm * 1.0e-6);
    end

    power_up(test_names[0] == "resets");
    foreach (test_names[index]) begin
      if (index > 0) begin
        note($sformatf("reset before test %s", test_names[index]));
        reset_all(32.0, 4.0, 4.0);
        repeat (16) @(negedge clk_cap);
        play_falls = 0;
      end
      case_name = test_names[index];
      case (test_names[index])
        "workload": test_cases('{"workload"}, 1'b1);
        "latency": begin
          test_cases('{"zero_delay"}, 1'b1);
          test_latency_refused();
        end
        "delays": test_cases('{"delays_short", "delays_long"}, 1'b0);
        "frames": test_cases('{"frame_change"}, 1'b0);
        "slots": test_cases('{"slots_lock", "slots_detect"}, 1'b0);
        "throughput": begin
          test_throughput();
          test_dropped_marks();
        end
        "drift_fast": test_drift(1'b1);
        "drift_slow": test_drift(1'b0);
        "resets": test_resets();
        "reset_phases": test_reset_phases();
        "host": test_host();
        "play_sync": test_play_sync();
        "det_gap_write": test_det_gap_write();
        default: fail({"unknown test ", test_names[index]});
      endcase
    end

    if (errors == 0) begin
      note($sformatf("test %s passed", test_name));
      $display("BENCH PASS");
    end else begin
      note($sformatf("test %s: %0d errors", test_name, errors));
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
