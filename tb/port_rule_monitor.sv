`timescale 1ns/1ps
// Port rule monitor

module port_rule_monitor
  import echo_tb_pkg::*;
#(
  // An instance whose clocks lag the monitored edges by up to INPUT_LAG ns samples play_sync that much later
  parameter real INPUT_LAG = 0.0
) (
  input logic clk_cap,
  input logic clk_play,
  input logic rst_core_n,
  input logic rst_cap_n,
  input logic rst_play_n,
  input logic cap_valid,
  input logic cap_sync,
  input logic play_sync,
  input real play_period,
  input logic enable,
  input logic play_sync_tied,
  input string exception
);

  real last_reset_end = 0.0;
  real last_play_reset_end = 0.0;
  bit capture_was_reset = 1'b1;
  real last_sync_beat = -1.0e6;
  int beats_between = SYNC_SPACING;
  bit sync_before = 1'b0;
  string exception_noted = "";

  // A step that breaks a rule on purpose names itself in exception, and its first break is noted instead
  function automatic void rule_broken(string message);
    if (exception == "") begin
      fail({"the bench breaks the interface rule: ", message});
    end else if (exception_noted != exception) begin
      note($sformatf("%s breaks a rule on purpose: %s", exception, message));
      exception_noted = exception;
    end
  endfunction

  // Note reset releases
  always @(posedge rst_core_n or posedge rst_cap_n or posedge rst_play_n) last_reset_end = $realtime;
  always @(posedge rst_play_n) last_play_reset_end = $realtime;

  // Disarm the capture port
  always @(negedge rst_core_n or negedge rst_cap_n) begin
    capture_was_reset = 1'b1;
    beats_between = SYNC_SPACING;
    sync_before = 1'b0;
  end

  // Check sync beats. The capture port ignores beats while the capture FIFO is reset, so such a beat counts
  // for no rule but the first one.
  always @(posedge clk_cap) begin
    if (enable && cap_valid && cap_sync && !sync_before) begin
      if (!rst_core_n || !rst_cap_n) begin
        rule_broken("sync beat while the capture FIFO is reset");
      end else begin
        if (!rst_play_n)
          rule_broken("sync beat while rst_play_n is held");
        else if (capture_was_reset && $realtime - last_reset_end < SYNC_AFTER_RESET)
          rule_broken($sformatf("stream start %0.1f ns after the last reset ended", $realtime - last_reset_end));
        if (!capture_was_reset && $realtime - last_play_reset_end < MARK_AFTER_PLAYBACK_RESET * play_period)
          rule_broken($sformatf("marked beat %0.1f ns after rst_play_n ended", $realtime - last_play_reset_end));
        if (beats_between < SYNC_SPACING)
          rule_broken($sformatf("sync beat %0d beats after the one before", beats_between));
        last_sync_beat = $realtime;
        beats_between = 0;
        capture_was_reset = 1'b0;
      end
    end else if (enable && cap_valid) begin
      beats_between++;
    end
    if (cap_valid && rst_core_n && rst_cap_n) sync_before = cap_sync;
  end

  // Check play_sync in every cycle in which it is high, unless the bench ties it high
  always @(posedge clk_play) begin
    if (enable && play_sync && !play_sync_tied && $realtime - last_sync_beat + INPUT_LAG > PLAY_SYNC_LATEST)
      rule_broken($sformatf("play_sync %0.1f ns after the sync beat", $realtime - last_sync_beat));
  end

endmodule
