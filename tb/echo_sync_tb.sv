`timescale 1ns/1ps
// Playback alignment of several instances

module echo_sync_tb;
  import echo_tb_pkg::*;

  localparam int UNITS = 4;
  localparam int LOG_BEATS = 16384;
  localparam int EPOCHS = 64;
  localparam int HOST_WORDS = 64;

  // A generated stream opens with quiet beats, so that its chirp starts at sample 16 and is decided from sample 50
  localparam int QUIET_BEATS = 8;
  localparam int TAG_START = 50;

  // Converter clocks of each instance lag the common edge by their own skew. The common inputs change
  // 1.5 ns after the common edge, so each instance sees them 0.5 to 1.5 ns after its own edge, inside the
  // 0.4 to 1.8 ns input budget.
  localparam real CAP_SKEW [UNITS] = '{0.0, 0.62, 1.0, 0.27};
  localparam real PLAY_SKEW [UNITS] = '{0.45, 0.0, 0.83, 1.0};
  localparam real INPUT_DELAY = 1.5;

  // Same delays and amplitudes in every instance; the virtual-array phases differ
  localparam int DELAYS [4] = '{0, 1, 6, 37};
  localparam int AMPLITUDES [4] = '{'h0383, 'h0A5D, 'h0611, 'h2033};

  // Latency of the plan's latency section, which enters the playback start time
  localparam int PLAN_LATENCY = 14;

  // Old beats that a reader may still present once a capture FIFO reset begins: up to 19 ns until the core
  // sees the capture side stop, a core cycle to start the flush, 4 clk_play cycles until the reader sees the
  // playback FIFO stop, and the output register
  localparam int OLD_BEATS_MAX = 10;

  // A start follows the clk_play edge that samples play_sync within this many edges. play_valid rises at the
  // second edge after the one that samples play_sync, and the bench, which reads the ports just before each
  // edge, sees it at the third.
  localparam int START_EDGES = 4;
  localparam int START_DELAY = 3;

  real core_period = 0.8889;
  real converter_period = 4.0;
  real play_period = 4.0;

  // ------------------------------------------------------------------ watchdog

  real watchdog_us = 60.0;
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

  // ------------------------------------------------------------------ common clocks and inputs

  logic cap_source = 1'b0;
  logic play_source = 1'b0;
  real play_stretch = 0.0;
  real core_stretch [UNITS] = '{0.0, 0.0, 0.0, 0.0};
  int play_source_edges = 0;
  real play_rise = 0.0;

  initial begin : capture_source
    real edge_time;
    edge_time = 0.371;
    #(edge_time);
    forever begin
      cap_source = ~cap_source;
      edge_time = edge_time + converter_period / 2.0;
      #(edge_time - $realtime);
    end
  end

  // A stretch of one half period moves clk_play against clk_cap between streams
  initial begin : playback_source
    real edge_time;
    edge_time = 1.537;
    #(edge_time);
    forever begin
      play_source = ~play_source;
      if (play_source) begin
        play_source_edges++;
        play_rise = $realtime;
      end
      edge_time = edge_time + play_period / 2.0 + play_stretch;
      play_stretch = 0.0;
      #(edge_time - $realtime);
    end
  end

  logic rst_core_n = 1'b1;
  logic rst_cap_n = 1'b1;
  logic rst_play_n = 1'b1;
  logic cap_valid = 1'b0;
  logic cap_sync = 1'b0;
  logic [127:0] cap_data = '0;
  logic play_sync = 1'b0;
  bit sync_tied = 1'b0;

  // A unit's own playback reset, on top of the common one
  logic [UNITS-1:0] unit_play_reset_n = '1;

  // ------------------------------------------------------------------ instances

  logic [31:0] host_words [UNITS][HOST_WORDS];
  int host_count = 0;
  int host_requests = 0;
  int host_served [UNITS] = '{0, 0, 0, 0};
  logic [31:0] host_value [UNITS];
  logic [11:0] unit_phases [UNITS][16];
  int play_edges [UNITS] = '{0, 0, 0, 0};
  real core_rise [UNITS];
  real response_rise [UNITS];

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    logic clk_core = 1'b0;
    logic clk_cap = 1'b0;
    logic clk_play = 1'b0;
    logic host_in_valid = 1'b0;
    logic host_in_ready;
    logic [31:0] host_in_data = '0;
    logic host_out_valid;
    logic [31:0] host_out_data;
    logic play_valid;
    logic [159:0] play_data;
    logic [15:0] scan_out;
    int host_taken = 0;
    logic [31:0] responses [$];

    echo_emulator dut (
      .clk_core(clk_core),
      .rst_core_n(rst_core_n),
      .host_in_valid(host_in_valid),
      .host_in_ready(host_in_ready),
      .host_in_data(host_in_data),
      .host_out_valid(host_out_valid),
      .host_out_ready(1'b1),
      .host_out_data(host_out_data),
      .clk_cap(clk_cap),
      .rst_cap_n(rst_cap_n),
      .cap_valid(cap_valid),
      .cap_sync(cap_sync),
      .cap_data(cap_data),
      .clk_play(clk_play),
      .rst_play_n(rst_play_n && unit_play_reset_n[unit]),
      .play_sync(play_sync),
      .play_valid(play_valid),
      .play_data(play_data),
      .scan_en(1'b0),
      .scan_in(16'h0000),
      .scan_out(scan_out)
    );

    // Delay the converter clocks by the instance's skew
    always @(cap_source) clk_cap <= #(CAP_SKEW[unit]) cap_source;
    always @(play_source) clk_play <= #(PLAY_SKEW[unit]) play_source;

    // Core clock with its own phase, moved by a stretch between streams
    initial begin : core_clock
      real edge_time;
      void'($value$plusargs("period_ns=%f", core_period));
      edge_time = 0.113 + 0.211 * unit;
      forever begin
        #(edge_time - $realtime);
        clk_core = ~clk_core;
        edge_time = edge_time + core_period / 2.0 + core_stretch[unit];
        core_stretch[unit] = 0.0;
      end
    end

    // The edge sees host_out_valid as it was before it, so a response rose one edge earlier
    always @(posedge clk_core) begin
      core_rise[unit] = $realtime;
      if (host_in_valid && host_in_ready) host_taken <= host_taken + 1;
      if (host_out_valid && responses.size() == 0) response_rise[unit] = $realtime - core_period;
      if (host_out_valid) responses.push_back(host_out_data);
    end

    // Send the packets of each request; every response must have status OK
    initial begin : host_driver
      int position;
      int length;
      int cycles;
      int taken_before;
      logic [31:0] header;
      forever begin
        wait (host_served[unit] != host_requests);
        responses.delete();
        position = 0;
        while (position < host_count) begin
          header = host_words[unit][position];
          length = packet_words(header);
          for (int word = 0; word < length; word++) begin
            @(negedge clk_core);
            host_in_valid = 1'b1;
            host_in_data = host_words[unit][position + word];
            taken_before = host_taken;
            cycles = 0;
            do begin
              @(negedge clk_core);
              cycles++;
            end while (host_taken == taken_before && cycles < 2000);
            host_in_valid = 1'b0;
            if (host_taken == taken_before) fail($sformatf("unit %0d: host word %08h not taken", unit,
                                                           host_words[unit][position + word]));
          end
          cycles = 0;
          while ((responses.size() == 0 || responses.size() < response_words(responses[0])) && cycles < 2000) begin
            @(negedge clk_core);
            cycles++;
          end
          if (responses.size() == 0) begin
            fail($sformatf("unit %0d: no response to %08h", unit, header));
          end else begin
            if (responses[0] != {header[31:24], 8'h00, header[15:0]})
              fail($sformatf("unit %0d: response %08h to request %08h", unit, responses[0], header));
            if (responses.size() > 1) host_value[unit] = responses[1];
            responses.delete();
          end
          position += length;
        end
        host_served[unit] = host_requests;
      end
    end

    always @(posedge clk_play) begin
      play_edges[unit] = play_edges[unit] + 1;
      observe(unit, play_edges[unit], play_valid, play_data);
    end
  end

  // Send the same packets to every instance, with each instance's own rows
  task automatic host_send();
    host_requests++;
    for (int unit = 0; unit < UNITS; unit++) wait (host_served[unit] == host_requests);
    host_count = 0;
  endtask

  function automatic void host_register_write(int address, logic [31:0] value);
    for (int unit = 0; unit < UNITS; unit++) begin
      host_words[unit][host_count] = {OP_REG_WRITE, 8'h00, 16'(address)};
      host_words[unit][host_count + 1] = value;
    end
    host_count += 2;
  endfunction

  function automatic void host_register_read(int address);
    for (int unit = 0; unit < UNITS; unit++) host_words[unit][host_count] = {OP_REG_READ, 8'h00, 16'(address)};
    host_count += 1;
  endfunction

  function automatic logic [255:0] unit_row(int unit, int target);
    logic [11:0] phases [16];
    for (int index = 0; index < 16; index++) phases[index] = unit_phases[unit][index];
    // Each target of an instance takes its own four phases of transmitter 0
    for (int channel = 0; channel < 4; channel++) phases[channel] = unit_phases[unit][4 * target + channel];
    return make_row(DELAYS[target], 32'h0, 16'(AMPLITUDES[target]), phases, 6'(target));
  endfunction

  // Write row 0 of every target in every instance
  task automatic program_units();
    logic [255:0] row;
    for (int target = 0; target < 4; target++) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        row = unit_row(unit, target);
        host_words[unit][host_count] = {OP_ROW_WRITE, 8'(target), 16'h0000};
        for (int index = 0; index < 8; index++) host_words[unit][host_count + 1 + index] = row[32 * index +: 32];
      end
      host_count += 9;
    end
    host_send();
  endtask

  task automatic request_frame(int fill);
    host_register_write(REG_FRAME_NEXT, 0);
    if (fill != 8) host_register_write(REG_PLAY_START_FILL, fill);
    host_send();
  endtask

  task automatic expect_register(int address, logic [31:0] expected, logic [31:0] mask, string what);
    host_register_read(address);
    host_send();
    for (int unit = 0; unit < UNITS; unit++)
      if ((host_value[unit] & mask) != (expected & mask))
        fail($sformatf("%s: unit %0d register %02h reads %08h, expected %08h under mask %08h", what, unit, address,
                       host_value[unit], expected, mask));
  endtask

  // ------------------------------------------------------------------ capture stream

  logic [127:0] stream_log [LOG_BEATS];
  int log_count = 0;
  int epoch_base [EPOCHS];
  int epoch_total = 0;
  real epoch_sync_time [EPOCHS];
  bit capture_on = 1'b0;
  bit stream_start_pending = 1'b0;
  real resume_time = 0.0;
  bit resume_pending = 1'b0;
  bit mark_pending = 1'b0;
  real mark_time = 0.0;
  int mark_index = 0;
  int last_sync_count = -SYNC_SPACING - 1;

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  // Channel 0 stays well over the detector threshold, so that one chirp starts and never ends
  function automatic logic [63:0] active_sample();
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

  // Drive the common capture inputs after each common clk_cap edge; the next edge takes them
  always @(posedge cap_source) begin
    int position;
    bit resuming;
    logic [127:0] beat;
    #(INPUT_DELAY);
    if (!capture_on) begin
      cap_valid = 1'b0;
      cap_sync = 1'b0;
      cap_data = '0;
    end else if (log_count >= LOG_BEATS || epoch_total >= EPOCHS) begin
      fail("generated streams longer than the bench log; lower +streams");
      $display("BENCH FAIL");
      $finish;
    end else begin
      cap_sync = 1'b0;
      if (stream_start_pending) begin
        epoch_base[epoch_total] = log_count;
        epoch_sync_time[epoch_total] = $realtime - INPUT_DELAY + converter_period;
        epoch_total++;
        stream_start_pending = 1'b0;
        last_sync_count = log_count;
        cap_sync = 1'b1;
      end
      resuming = resume_pending;
      if (resume_pending) begin
        resume_time = $realtime - INPUT_DELAY + converter_period;
        resume_pending = 1'b0;
      end
      position = log_count - epoch_base[epoch_total - 1];

      // A sync beat in a running stream marks the beat at which the readers start again. It waits until 64
      // beats have passed since the last sync beat, except on the first beat after a pause, which the
      // interface asks for.
      if (mark_pending && (resuming || log_count - last_sync_count > SYNC_SPACING)) begin
        mark_time = $realtime - INPUT_DELAY + converter_period;
        mark_index = position;
        mark_pending = 1'b0;
        last_sync_count = log_count;
        cap_sync = 1'b1;
      end
      if (position < QUIET_BEATS) beat = '0;
      else beat = {active_sample(), active_sample()};
      stream_log[log_count] = beat;
      log_count++;
      cap_valid = 1'b1;
      cap_data = beat;
    end
  end

  function automatic int epoch_available(int epoch);
    if (epoch + 1 < epoch_total) return epoch_base[epoch + 1] - epoch_base[epoch];
    return log_count - epoch_base[epoch];
  endfunction

  // Output beat of one instance for a beat index of a stream
  function automatic logic [159:0] expected_beat(int unit, int epoch, int index);
    int sums_i[8];
    int sums_q[8];
    bit present[8];
    int amplitudes[4];
    int phases[16];
    int source;
    logic [127:0] beat;
    for (int target = 0; target < 4; target++) begin
      amplitudes[target] = AMPLITUDES[target];
      for (int channel = 0; channel < 4; channel++)
        phases[4 * target + channel] = int'(unit_phases[unit][4 * target + channel]);
      for (int sample = 0; sample < 2; sample++) begin
        source = 2 * index + sample - DELAYS[target];
        present[2 * target + sample] = source >= TAG_START;
        sums_i[2 * target + sample] = 0;
        sums_q[2 * target + sample] = 0;
        if (present[2 * target + sample]) begin
          beat = stream_log[epoch_base[epoch] + source / 2];
          for (int channel = 0; channel < 4; channel++) begin
            sums_i[2 * target + sample] += capture_field(beat, source % 2, channel, 1'b0);
            sums_q[2 * target + sample] += capture_field(beat, source % 2, channel, 1'b1);
          end
        end
      end
    end
    return echo_output(sums_i, sums_q, present, amplitudes, phases, 4);
  endfunction

  // ------------------------------------------------------------------ interface rules

  // The bench holds itself to the rules of the capture and playback ports at every stream, on the common
  // edges. Each instance takes the common inputs up to 1 ns after the common edge.
  port_rule_monitor #(.INPUT_LAG(1.0)) rules (
    .clk_cap(cap_source),
    .clk_play(play_source),
    .play_period(converter_period),
    .enable(1'b1),
    .play_sync_tied(sync_tied),
    .rst_play_n(rst_play_n && (&unit_play_reset_n)),
    .exception(""),
    .*
  );

  // ------------------------------------------------------------------ playback check

  // Each instance's beats are identified by stream and beat index. At every clk_play edge the instances that
  // present a beat must present the same one, and outside a tail window after a reset every instance presents
  // one or none. After the first mismatch of a stream its further mismatches are only counted.
  localparam int HISTORY = 16;

  bit running [UNITS] = '{0, 0, 0, 0};
  int unit_epoch [UNITS];
  int next_index [UNITS];
  bit seen_valid [UNITS][HISTORY];
  bit seen_start [UNITS][HISTORY];
  int seen_epoch [UNITS][HISTORY];
  int seen_index [UNITS][HISTORY];
  // A start takes this stream and beat; -1 goes on with the instance's next beat
  int start_epoch = 0;
  int start_index = 0;
  bit tail_allowed = 1'b1;
  bit checking = 1'b0;
  int start_cycle [UNITS];
  int stop_cycle [UNITS];
  int beats_checked = 0;

  // Edge of the last play_sync pulse, and readers that ran dry while no reset was in progress
  int last_sync_edge = -1000;
  bit counting_dry = 1'b0;
  int dry_events [UNITS] = '{0, 0, 0, 0};

  // Old beats presented since a capture FIFO reset began, counted until each reader goes idle
  bit tail_counting [UNITS] = '{0, 0, 0, 0};
  bit tail_idle [UNITS] = '{1, 1, 1, 1};
  int tail_count [UNITS] = '{0, 0, 0, 0};
  int tail_first_edge [UNITS];
  int tail_most = 0;
  string stream_what = "start-up";
  bit stream_reported = 1'b0;
  int stream_more = 0;

  function automatic void mismatch(string message);
    if (stream_reported) begin
      stream_more++;
    end else begin
      stream_reported = 1'b1;
      fail({stream_what, ": ", message});
    end
  endfunction

  // Find the beat index that an instance presents, near a guess
  function automatic int locate(int unit, int epoch, int guess, logic [159:0] data);
    int available;
    available = epoch_available(epoch);
    for (int offset = 0; offset < 64; offset++) begin
      if (guess + offset < available && expected_beat(unit, epoch, guess + offset) == data) return guess + offset;
      if (offset > 0 && guess - offset >= 0 && guess - offset < available &&
          expected_beat(unit, epoch, guess - offset) == data) return guess - offset;
    end
    return -1;
  endfunction

  function automatic void observe(int unit, int cycle, logic valid, logic [159:0] data);
    int slot;
    int found;
    int guess;
    int newest;
    slot = cycle % HISTORY;
    seen_valid[unit][slot] = valid;
    seen_start[unit][slot] = 1'b0;

    // The beat sampled at the first edge after the reset began was already on play_data
    if (tail_counting[unit] && cycle > tail_first_edge[unit]) begin
      if (valid) begin
        tail_count[unit]++;
      end else begin
        tail_counting[unit] = 1'b0;
        tail_idle[unit] = 1'b1;
      end
    end
    if (!checking) return;
    if (!valid) begin
      if (data != '0) mismatch($sformatf("unit %0d: play_data is not zero while play_valid is low", unit));
      if (running[unit]) begin
        stop_cycle[unit] = cycle;
        if (counting_dry) dry_events[unit]++;
      end
      running[unit] = 1'b0;
      return;
    end

    // A start takes the stream and beat that the test expects; a running reader goes on with the next beat
    if (!running[unit]) begin
      if (!sync_tied && cycle - last_sync_edge > START_EDGES)
        mismatch($sformatf("unit %0d started at clk_play edge %0d, %0d edges after the last play_sync", unit, cycle,
                           cycle - last_sync_edge));
      running[unit] = 1'b1;
      seen_start[unit][slot] = 1'b1;
      start_cycle[unit] = cycle;
      unit_epoch[unit] = start_epoch;
      guess = (start_index >= 0) ? start_index : next_index[unit];
    end else begin
      guess = next_index[unit];
    end
    newest = epoch_total - 1;
    if (guess < epoch_available(unit_epoch[unit]) && expected_beat(unit, unit_epoch[unit], guess) == data) begin
      found = guess;
    end else if (unit_epoch[unit] < newest && expected_beat(unit, newest, 0) == data) begin
      // The reader found no empty FIFO between the streams, so it presents the new stream before play_sync
      mismatch($sformatf("unit %0d ran on from beat %0d of stream %0d to beat 0 of stream %0d at clk_play edge %0d, before play_sync",
                         unit, guess - 1, unit_epoch[unit], newest, cycle));
      unit_epoch[unit] = newest;
      found = 0;
    end else begin
      found = locate(unit, unit_epoch[unit], guess, data);
      if (found < 0)
        mismatch($sformatf("unit %0d: clk_play edge %0d presents no beat of stream %0d near beat %0d:%s", unit, cycle,
                           unit_epoch[unit], guess, describe_beat(data)));
      else
        mismatch($sformatf("unit %0d: clk_play edge %0d presents beat %0d of stream %0d, expected beat %0d", unit,
                           cycle, found, unit_epoch[unit], guess));
      if (found < 0) found = guess;
    end
    next_index[unit] = found + 1;
    seen_epoch[unit][slot] = unit_epoch[unit];
    seen_index[unit][slot] = found;
    beats_checked++;
  endfunction

  function automatic string describe_edge(int slot);
    string line;
    line = "";
    for (int unit = 0; unit < UNITS; unit++) begin
      if (!seen_valid[unit][slot]) begin
        line = {line, $sformatf(" unit %0d idle,", unit)};
      end else begin
        line = {line, $sformatf(" unit %0d beat %0d of stream %0d", unit, seen_index[unit][slot], seen_epoch[unit][slot])};
        if (seen_start[unit][slot]) line = {line, " (start)"};
        line = {line, ","};
      end
    end
    return line;
  endfunction

  // Compare the instances once every one of them has seen this common clk_play edge
  always @(posedge play_source) begin
    int cycle;
    int slot;
    int leader;
    bit differ;
    #(1.2);
    cycle = play_source_edges;
    slot = cycle % HISTORY;
    if (checking && !sync_tied) begin
      leader = -1;
      differ = 1'b0;
      for (int unit = 0; unit < UNITS; unit++) if (seen_valid[unit][slot] && leader < 0) leader = unit;
      for (int unit = 0; unit < UNITS; unit++) begin
        if (leader < 0 || unit == leader) continue;
        if (!seen_valid[unit][slot]) differ |= !tail_allowed || seen_start[leader][slot];
        else differ |= seen_epoch[unit][slot] != seen_epoch[leader][slot] ||
                       seen_index[unit][slot] != seen_index[leader][slot] ||
                       seen_start[unit][slot] != seen_start[leader][slot];
      end
      if (differ) mismatch($sformatf("clk_play edge %0d:%s", cycle, describe_edge(slot)));
    end
  end

  // ------------------------------------------------------------------ play_sync

  real sync_after = 0.0;
  bit sync_armed = 1'b0;
  int sync_edge = -1;
  real sync_edge_time = 0.0;

  // Raise play_sync after a common edge so that the next edge, the first at or after sync_after, samples it
  always @(posedge play_source) begin
    real edge_time;
    edge_time = $realtime;
    #(INPUT_DELAY);
    if (sync_armed && edge_time + converter_period >= sync_after) begin
      play_sync = 1'b1;
      sync_armed = 1'b0;
      sync_edge = play_source_edges + 1;
      last_sync_edge = sync_edge;
      sync_edge_time = edge_time + converter_period;
    end else begin
      play_sync = sync_tied;
    end
  end

  // The plan's start time: capture synchronizer, core latency, start fill and playback synchronizer
  function automatic real start_time(int fill);
    return (3.0 + PLAN_LATENCY) * core_period + fill * converter_period + 3.0 * converter_period;
  endfunction

  // Largest lead of an instance's capture clock over its playback clock, by which its own pins would see
  // play_sync earlier than the common edges do
  function automatic real skew_margin();
    real margin;
    margin = 0.0;
    for (int unit = 0; unit < UNITS; unit++)
      if (CAP_SKEW[unit] - PLAY_SKEW[unit] > margin) margin = CAP_SKEW[unit] - PLAY_SKEW[unit];
    return margin;
  endfunction

  bit tail_check = 1'b0;

  // A play_sync earlier than the plan allows, to see the check fail
  real sync_early = 0.0;
  initial void'($value$plusargs("sync_early_ns=%f", sync_early));

  // Pulse play_sync a time after a reference (a sync beat, a resumed beat or a reset release). Every reader must
  // start on one edge after it. Readers that all ran on from the previous stream are counted, and the edge
  // check holds them to one beat.
  task automatic sync_and_check(real reference, real after);
    int expected_edge;
    int started;
    string line;
    sync_after = reference + after + skew_margin() - sync_early;
    sync_edge = -1;
    sync_armed = 1'b1;
    wait (sync_edge >= 0);
    expected_edge = sync_edge;

    // Tails of the previous stream may differ until the edge that samples play_sync
    while (play_source_edges < expected_edge) @(posedge play_source);
    tail_allowed = 1'b0;

    // After a capture FIFO reset every reader has gone idle, a few old beats at most after the reset began
    if (tail_check) begin
      line = "";
      for (int unit = 0; unit < UNITS; unit++) begin
        line = {line, $sformatf(" %0d", tail_count[unit])};
        if (tail_count[unit] > tail_most) tail_most = tail_count[unit];
      end
      for (int unit = 0; unit < UNITS; unit++) begin
        if (!tail_idle[unit])
          mismatch($sformatf("unit %0d never went idle between the capture FIFO reset and play_sync", unit));
        else if (tail_count[unit] > OLD_BEATS_MAX)
          mismatch($sformatf("old beats after the capture FIFO reset began:%s, more than %0d", line, OLD_BEATS_MAX));
      end
      tail_check = 1'b0;
    end
    while (play_source_edges < expected_edge + 5) @(posedge play_source);
    #(1.3);
    started = 0;
    line = "";
    for (int unit = 0; unit < UNITS; unit++) begin
      if (running[unit] && start_cycle[unit] > expected_edge) begin
        started++;
        line = {line, $sformatf(" unit %0d started %0d edges after it,", unit, start_cycle[unit] - expected_edge)};
      end else if (running[unit]) begin
        line = {line, $sformatf(" unit %0d running since edge %0d,", unit, start_cycle[unit])};
      end else begin
        line = {line, $sformatf(" unit %0d idle,", unit)};
      end
    end
    if (started == UNITS) begin
      note($sformatf("%s: play_sync sampled %0.1f ns after the reference, every unit started %0d edges after it",
                     stream_what, sync_edge_time - reference, start_cycle[0] - expected_edge));
    end else begin
      mismatch($sformatf("play_sync sampled at edge %0d, %0.1f ns after the reference:%s", expected_edge,
                         sync_edge_time - reference, line));
    end
  endtask

  // Wait until every reader has stopped
  task automatic wait_idle();
    int quiet;
    int cycles;
    quiet = 0;
    cycles = 0;
    while (quiet < 4 && cycles < 2000) begin
      @(posedge play_source);
      quiet = (running[0] || running[1] || running[2] || running[3]) ? 0 : quiet + 1;
      cycles++;
    end
    if (quiet < 4) fail("the playback readers never went idle");
  endtask

  // ------------------------------------------------------------------ slips

  localparam int SLIP_PPM = 4000;
  localparam int SLIPS = 2;

  // Clear the sticky bits and slip counters while every reader runs, then count dry readers from zero
  task automatic clear_slips();
    host_register_write(REG_STATUS_CLEAR, 1);
    host_send();
    for (int unit = 0; unit < UNITS; unit++) dry_events[unit] = 0;
    counting_dry = 1'b1;
  endtask

  task automatic wait_first_dry();
    int cycles;
    cycles = 0;
    while (running[0] && running[1] && running[2] && running[3] && cycles < 8000) begin
      @(posedge play_source);
      cycles++;
    end
    if (cycles >= 8000) fail($sformatf("%s: no reader ran dry in 8000 clk_play cycles", stream_what));
  endtask

  // Every reader that ran dry has counted its underrun and set PLAY_UNDERRUN; the others have not. A reader
  // can run dry during the reads, so each count lies between the dry readers seen before and after them.
  task automatic check_slips(string what);
    int dry_before [UNITS];
    logic [31:0] underruns [UNITS];
    logic [31:0] status;
    dry_before = dry_events;

    // Leave the last event time to cross into clk_core
    repeat (8) @(negedge g_unit[0].clk_core);
    host_register_read(REG_PLAY_UNDERRUNS);
    host_send();
    underruns = host_value;
    host_register_read(REG_STATUS);
    host_send();
    for (int unit = 0; unit < UNITS; unit++) begin
      status = host_value[unit];
      if (int'(underruns[unit][15:0]) < dry_before[unit] || int'(underruns[unit][15:0]) > dry_events[unit])
        fail($sformatf("%s: unit %0d PLAY_UNDERRUNS reads %0d, its port ran dry %0d times before the read and %0d after",
                       what, unit, underruns[unit][15:0], dry_before[unit], dry_events[unit]));
      if ((underruns[unit][15:0] != 0 && !status[STATUS_PLAY_UNDERRUN]) ||
          (status[STATUS_PLAY_UNDERRUN] && dry_events[unit] == 0))
        fail($sformatf("%s: unit %0d STATUS %08h does not match %0d underruns", what, unit, status,
                       underruns[unit][15:0]));
      if (status[STATUS_PLAY_OVERFLOW] || status[STATUS_CAP_OVERFLOW])
        fail($sformatf("%s: unit %0d STATUS %08h shows an overflow", what, unit, status));
    end
    note($sformatf("%s: PLAY_UNDERRUNS %0d %0d %0d %0d, each within the dry readers seen at the port", what,
                   underruns[0][15:0], underruns[1][15:0], underruns[2][15:0], underruns[3][15:0]));
  endtask

  // ------------------------------------------------------------------ resets and streams

  // Move each core clock by a random part of its period, and clk_play against clk_cap
  function automatic void new_phases();
    for (int unit = 0; unit < UNITS; unit++) core_stretch[unit] = core_period * $urandom_range(999) / 1000.0;
    play_stretch = converter_period * $urandom_range(999) / 1000.0;
  endfunction

  // Count each reader's old beats from the start of a capture FIFO reset
  function automatic void capture_reset_begins();
    for (int unit = 0; unit < UNITS; unit++) begin
      tail_counting[unit] = running[unit];
      tail_idle[unit] = !running[unit];
      tail_count[unit] = 0;
      tail_first_edge[unit] = play_edges[unit] + 1;
    end
  endfunction

  // Release time of the last reset, which the capture ports' arming time counts from
  real last_reset_end = 0.0;

  function automatic void reset_ends();
    if ($realtime > last_reset_end) last_reset_end = $realtime;
  endfunction

  task automatic reset_core();
    rst_core_n = 1'b0;
    capture_reset_begins();
    #((CORE_RESET_MIN + 2.0) * core_period);
    rst_core_n = 1'b1;
    reset_ends();
  endtask

  task automatic reset_capture();
    rst_cap_n = 1'b0;
    capture_reset_begins();
    #((CONVERTER_RESET_MIN + 0.5) * converter_period);
    rst_cap_n = 1'b1;
    reset_ends();
  endtask

  // A longer playback reset ends a time after the converter minimum
  task automatic reset_playback(real extra = 0.0);
    rst_play_n = 1'b0;
    #((CONVERTER_RESET_MIN + 0.5) * converter_period + extra);
    rst_play_n = 1'b1;
    reset_ends();
  endtask

  // Start a stream with its sync beat a delay after the capture ports have armed, 8 clk_cap cycles after the
  // last reset, rst_play_n included
  task automatic start_stream(real delay, output int epoch);
    real arm_time;
    arm_time = last_reset_end + 8.0 * converter_period + delay;
    if (arm_time > $realtime) #(arm_time - $realtime);
    stream_start_pending = 1'b1;
    capture_on = 1'b1;
    wait (!stream_start_pending);
    epoch = epoch_total - 1;
  endtask

  task automatic run_beats(int count);
    int target;
    int cycles;
    target = beats_checked + count * UNITS;
    cycles = 0;
    while (beats_checked < target && cycles < 2 * count) begin
      @(posedge play_source);
      cycles++;
    end
  endtask

  localparam int KINDS = 8;
  string kind_names [KINDS] = '{"all resets", "rst_core_n", "rst_cap_n", "rst_cap_n and rst_play_n",
                                "capture pause", "rst_core_n and a start fill", "rst_play_n",
                                "rst_cap_n and a later rst_play_n"};
  int kind_runs [KINDS] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int kind_misses [KINDS] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int other_fill = 16;

  // Each stream starts after one kind of event. A late playback reset ends this long after rst_cap_n.
  task automatic run_stream(int number, int kind, real after, real sync_delay, real play_late = 0.0);
    int epoch;
    int fill;
    stream_what = $sformatf("stream %0d (%s)", number, kind_names[kind]);
    if (kind == 7) stream_what = $sformatf("stream %0d (rst_cap_n, rst_play_n %0.1f ns later)", number, play_late);
    stream_reported = 1'b0;
    stream_more = 0;
    fill = (kind == 5) ? other_fill : 8;
    if (after <= 0.0) after = start_time(fill);
    tail_allowed = 1'b1;
    tail_check = (kind != 4 && kind != 6);

    // Reset at a random phase, and move the clocks while the resets are held
    #(0.05 + 0.001 * $urandom_range(3999));
    case (kind)
      0: fork
           reset_core();
           reset_capture();
           reset_playback();
           new_phases();
         join
      1, 5: fork
           reset_core();
           new_phases();
         join
      2: fork
           reset_capture();
           new_phases();
         join
      3: fork
           reset_capture();
           reset_playback();
           new_phases();
         join
      6: fork
           reset_playback();
           new_phases();
         join
      7: fork
           reset_capture();
           reset_playback(play_late);
           new_phases();
         join
      default: begin
        capture_on = 1'b0;
        repeat (24) @(posedge cap_source);
        new_phases();
      end
    endcase
    if (kind == 0 || kind == 1 || kind == 5) request_frame(fill);

    // A new stream starts at its sync beat. After a capture pause the stream goes on at the resumed beat,
    // and after a playback reset at a later beat; a sync beat marks either one
    if (kind == 6) begin
      #(MARK_AFTER_PLAYBACK_RESET * converter_period);
      mark_pending = 1'b1;
      wait (!mark_pending);
      start_epoch = epoch_total - 1;
      start_index = mark_index;
      sync_and_check(mark_time, after);
    end else if (kind == 4) begin
      wait_idle();
      start_index = -1;
      resume_pending = 1'b1;
      mark_pending = 1'b1;
      capture_on = 1'b1;
      wait (!resume_pending);
      sync_and_check(resume_time, after);
    end else begin
      start_stream(sync_delay, epoch);
      start_epoch = epoch;
      start_index = 0;
      sync_and_check(epoch_sync_time[epoch], after);
    end
    run_beats(60);

    kind_runs[kind]++;
    if (stream_reported) kind_misses[kind]++;
    if (stream_more > 0) note($sformatf("%s: %0d further mismatches", stream_what, stream_more));
  endtask

  // ------------------------------------------------------------------ playback starts

  // Value that PLAY_START_FILL keeps for a written one: a write of 0 stores 1
  function automatic int stored_start_fill(int written);
    if (written[5:0] == 6'd0) begin
      return 1;
    end
    return (written[5:0] > 6'd58) ? 58 : int'(written[5:0]);
  endfunction

  // A waiting reader gains beats behind its marked beat while clk_play runs slower than clk_cap
  localparam int BACKLOG_PPM = 10000;
  localparam int BACKLOG_BEATS = 20;

  // Let units 0 and 1 wait from one rst_play_n in every instance until about 20 beats have piled up, and units 2
  // and 3 from a second rst_play_n of their own halfway through, then send a marked beat and play_sync 100 ns
  // after it. Every unit must start on the same edge at the marked beat, with nothing dropped.
  task automatic run_backlog();
    real wait_ns;
    wait_ns = BACKLOG_BEATS / (1.0 / converter_period - 1.0 / play_period);
    stream_what = "backlog";
    stream_reported = 1'b0;
    stream_more = 0;
    tail_allowed = 1'b1;
    tail_check = 1'b0;
    note($sformatf("backlog: rst_play_n in every instance, %0.0f ns of waiting at clk_play %0.3f ns", wait_ns,
                   play_period));
    reset_playback();
    #(wait_ns / 2.0);
    note("backlog: rst_play_n again in units 2 and 3");
    unit_play_reset_n = 4'b0011;
    #((CONVERTER_RESET_MIN + 0.5) * converter_period);
    unit_play_reset_n = '1;
    reset_ends();
    #(wait_ns / 2.0);
    mark_pending = 1'b1;
    wait (!mark_pending);
    start_epoch = epoch_total - 1;
    start_index = mark_index;
    note($sformatf("backlog: marked beat %0d", mark_index));
    sync_and_check(mark_time, 100.0);
    for (int unit = 0; unit < UNITS; unit++)
      if (!running[unit] || start_cycle[unit] != sync_edge + START_DELAY)
        mismatch($sformatf("unit %0d did not start %0d edges after play_sync was sampled", unit, START_DELAY));
    run_beats(60);
    expect_register(REG_PLAY_DROPS, 0, 32'hFFFF, stream_what);
    expect_register(REG_STATUS, 0, 32'h0002_0000, stream_what);
  endtask

  // With play_sync tied high and the largest start fill, written while every reader is idle, each unit must start
  // on its own at beat 0 of the stream, play every beat in order and drop none
  task automatic run_fill_limit();
    int epoch;
    request_frame(63);
    expect_register(REG_PLAY_START_FILL, stored_start_fill(63), 32'h3F, "start fill 63");
    sync_tied = 1'b1;
    stream_what = "stream with play_sync tied high";
    stream_reported = 1'b0;
    stream_more = 0;
    start_stream(1.0, epoch);
    start_epoch = epoch;
    start_index = 0;
    run_beats(96);
    capture_on = 1'b0;
    wait_idle();
    for (int unit = 0; unit < UNITS; unit++)
      if (next_index[unit] != epoch_available(epoch))
        fail($sformatf("%s: unit %0d played up to beat %0d of the %0d sent", stream_what, unit, next_index[unit] - 1,
                       epoch_available(epoch)));
    note($sformatf("%s: %0d beats sent", stream_what, epoch_available(epoch)));
    expect_register(REG_PLAY_DROPS, 0, 32'hFFFF, stream_what);
    expect_register(REG_STATUS, 0, 32'h0002_0000, stream_what);
    sync_tied = 1'b0;
  endtask

  // Start fill of each unit, and the clk_core cycles from the negedge that presents a register write's header
  // to the edge that raises host_out_valid for its response
  int unit_fill [UNITS] = '{8, 8, 8, 8};
  real write_latency = 0.0;

  // Latest rising edge of a unit's clk_core before a time
  function automatic real core_edge_before(int unit, real limit);
    return core_rise[unit] + ($ceil((limit - core_rise[unit]) / core_period) - 1.0) * core_period;
  endfunction

  // Write PLAY_START_FILL in one unit, with the header at a clk_core negedge of that unit; the other units
  // write the fill that they hold
  task automatic start_fill_write(int unit, int value, real header_time);
    for (int other = 0; other < UNITS; other++) begin
      host_words[other][0] = {OP_REG_WRITE, 8'h00, 16'(REG_PLAY_START_FILL)};
      host_words[other][1] = (other == unit) ? value : unit_fill[other];
    end
    host_count = 2;
    if (header_time - 0.25 * core_period > $realtime) #(header_time - 0.25 * core_period - $realtime);
    host_send();
    unit_fill[unit] = stored_start_fill(value);
  endtask

  task automatic measure_write_latency();
    real header_time;
    header_time = core_edge_before(0, $realtime + 4.0 * core_period) + 0.5 * core_period;
    start_fill_write(0, unit_fill[0], header_time);
    write_latency = response_rise[0] - header_time;
    note($sformatf("fill change: a register write is answered %0.1f clk_core cycles after its header",
                   write_latency / core_period));
  endtask

  // Every unit waits at a marked beat and holds at least 32 beats when play_sync is sampled, while one unit's
  // start fill changes between 31 and 32, which flips all six bits. The write is answered at the clk_core edge
  // at which the register takes the new value, and that edge is aimed at the unit's last clk_core edge before
  // its clk_play edge lead edges ahead of the one that samples play_sync. The value then changes less than one
  // clk_core period, the maximum delay of a crossing, before that clk_play edge. Leads 0 to 2 cover a fill taken
  // at the play_sync edge and one or two synchronizer stages before it.
  task automatic fill_change_restart(int number, int unit, int lead);
    real after;
    real sync_after;
    real sample_edge;
    real play_edge;
    real write_edge;
    int value;
    value = (unit_fill[unit] == 31) ? 32 : 31;
    after = start_time(32) + converter_period;
    stream_what = $sformatf("restart %0d (unit %0d start fill %0d to %0d, lead %0d)", number, unit, unit_fill[unit],
                            value, lead);
    stream_reported = 1'b0;
    stream_more = 0;
    tail_allowed = 1'b1;
    tail_check = 1'b0;

    #(0.05 + 0.001 * $urandom_range(3999));
    fork
      reset_playback();
      new_phases();
    join
    #(MARK_AFTER_PLAYBACK_RESET * converter_period);
    mark_pending = 1'b1;
    wait (!mark_pending);
    start_epoch = epoch_total - 1;
    start_index = mark_index;

    // Find the common edge that will sample play_sync, as sync_and_check raises it
    sync_after = mark_time + after + skew_margin();
    sample_edge = play_rise + $ceil((sync_after - play_rise) / play_period) * play_period;
    play_edge = sample_edge - lead * play_period + PLAY_SKEW[unit];
    write_edge = core_edge_before(unit, play_edge);
    fork
      sync_and_check(mark_time, after);
      start_fill_write(unit, value, write_edge - write_latency);
    join
    if (response_rise[unit] < write_edge - 0.01 || response_rise[unit] > write_edge + 0.01 ||
        sync_edge_time < sample_edge - 0.01 || sync_edge_time > sample_edge + 0.01)
      fail($sformatf("%s: the write was answered at %0.3f ns and play_sync sampled at %0.3f ns, not at %0.3f and %0.3f ns as aimed",
                     stream_what, response_rise[unit], sync_edge_time, write_edge, sample_edge));
    else
      note($sformatf("%s: new value %0.3f ns before the unit's clk_play edge", stream_what, play_edge - write_edge));
    run_beats(24);
  endtask

  // ------------------------------------------------------------------ entry

  initial begin : main
    string test_name;
    int streams;
    string line;
    test_name = "sync";
    void'($value$plusargs("test=%s", test_name));
    streams = (test_name == "sync") ? 20 : (test_name == "late_playback" || test_name == "fill_change") ? 12 : 16;
    void'($value$plusargs("streams=%d", streams));
    void'($value$plusargs("period_ns=%f", core_period));
    note($sformatf("test %s: %0d instances, clk_core %0.4f ns, %0d streams", test_name, UNITS, core_period, streams));
    for (int unit = 0; unit < UNITS; unit++)
      for (int index = 0; index < 16; index++) unit_phases[unit][index] = 12'($urandom);

    // Power up with every reset held
    rst_core_n = 1'b0;
    rst_cap_n = 1'b0;
    rst_play_n = 1'b0;
    #((CORE_RESET_MIN + 4.0) * core_period);
    rst_core_n = 1'b1;
    rst_cap_n = 1'b1;
    rst_play_n = 1'b1;
    reset_ends();
    repeat (4) @(negedge g_unit[0].clk_core);
    host_register_read(REG_ID);
    host_send();
    for (int unit = 0; unit < UNITS; unit++)
      if (host_value[unit] != ID_VALUE) fail($sformatf("unit %0d: ID reads %08h", unit, host_value[unit]));
    program_units();
    checking = 1'b1;

    case (test_name)
      "sync": begin
        // Every start and restart after which the specification lines the instances up
        for (int number = 0; number < streams; number++) begin
          case (number % 5)
            0: run_stream(number, 0, 0.0, 1.0);
            1: run_stream(number, 1, 0.0, 1.0);
            2: run_stream(number, 3, 100.0, 1.0);
            3: run_stream(number, 4, 0.0, 1.0);
            default: run_stream(number, 5, 0.0, 1.0);
          endcase
        end
      end
      "playback_reset": begin
        // rst_play_n alone in mid-stream, a sync beat after it and play_sync 100 ns after that
        run_stream(0, 0, 0.0, 1.0);
        for (int number = 1; number < streams; number++) run_stream(number, 6, 100.0, 1.0);
      end
      "drift_slip": begin
        // clk_play 4000 ppm faster than clk_cap from a start fill of 2. The readers run dry one by one, at
        // edges set by their own core phases, so only what follows each slip is checked: the reader that ran
        // dry stays idle with its underrun counted, the others present one common beat, and rst_play_n in
        // every instance, a sync beat and play_sync line them up again.
        other_fill = 2;
        run_stream(0, 5, 0.0, 1.0);
        play_period = converter_period * (1.0 - SLIP_PPM * 1.0e-6);
        note($sformatf("slip: clk_play %0d ppm faster than clk_cap", SLIP_PPM));
        for (int slip = 0; slip < SLIPS; slip++) begin
          clear_slips();
          stream_what = $sformatf("slip %0d", slip);
          stream_reported = 1'b0;
          stream_more = 0;
          tail_allowed = 1'b1;
          wait_first_dry();
          line = "";
          for (int unit = 0; unit < UNITS; unit++)
            if (!running[unit]) line = {line, $sformatf(" unit %0d after beat %0d at edge %0d,", unit, next_index[unit] - 1,
                                                        stop_cycle[unit])};
          note({stream_what, ": first reader ran dry:", line});

          // Give the idle readers time to show a start without play_sync
          repeat (64) @(posedge play_source);
          check_slips(stream_what);
          counting_dry = 1'b0;
          run_stream(slip + 1, 6, start_time(other_fill), 1.0);
        end
        play_period = converter_period;
      end
      "late_playback": begin
        // rst_cap_n with rst_play_n released 0 to 100 ns after it, and the sync beat 8 clk_cap cycles after
        // rst_play_n ends, with play_sync at the plan's start time and at 100 ns in turn
        run_stream(0, 0, 0.0, 1.0);
        for (int number = 1; number < streams; number++)
          run_stream(number, 7, (number % 2 == 0) ? 100.0 : 0.0, 1.0, 100.0 * (number - 1) / (streams - 2));
      end
      "capture_restart": begin
        // rst_cap_n alone in mid-stream, the sync beat at the earliest time and a little later, with
        // play_sync at the plan's start time and at 100 ns in turn
        run_stream(0, 0, 0.0, 1.0);
        for (int number = 1; number < streams; number++)
          run_stream(number, 2, (number % 2 == 0) ? 100.0 : 0.0, 1.0 + 0.5 * ((number - 1) / 2 % 8));
      end
      "backlog": begin
        // clk_play 1% slower than clk_cap once the first stream has started
        run_stream(0, 0, 0.0, 1.0);
        play_period = converter_period * (1.0 + BACKLOG_PPM * 1.0e-6);
        run_backlog();
      end
      "fill_limit": run_fill_limit();
      "fill_change": begin
        // One unit's start fill changes at each restart, while the readers wait at the marked beat
        measure_write_latency();
        other_fill = 31;
        run_stream(0, 5, start_time(32) + converter_period, 1.0);
        unit_fill = '{31, 31, 31, 31};
        for (int number = 1; number <= streams; number++) fill_change_restart(number, number % UNITS, number % 3);
      end
      default: fail({"unknown test ", test_name});
    endcase

    capture_on = 1'b0;
    wait_idle();
    checking = 1'b0;
    expect_register(REG_PLAY_DROPS, 0, 32'hFFFF, "after the streams");
    expect_register(REG_CAP_DROPS, 0, 32'hFFFF, "after the streams");
    line = "";
    for (int kind = 0; kind < KINDS; kind++)
      if (kind_runs[kind] > 0) line = {line, $sformatf(" %s %0d of %0d,", kind_names[kind], kind_misses[kind], kind_runs[kind])};
    note($sformatf("%s: %0d beats checked over %0d instances; misaligned streams:%s at most %0d old beats after a capture FIFO reset",
                   test_name, beats_checked, UNITS, line, tail_most));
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
