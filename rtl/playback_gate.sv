// Playback FIFO write gate

module playback_gate (
  input  logic       clk,

  input  logic       hunting,
  input  logic       beat_valid,
  input  logic       beat_first,
  output logic       write_request,
  input  logic       write_full,
  input  logic       write_stopped,
  input  logic [6:0] write_count,
  input  logic [6:0] write_base
);

  logic       hunting_sync;
  logic       flag_held;
  logic [6:0] flag_address;
  logic [6:0] flag_offset;
  logic [6:0] window_size;
  logic       flag_in_window;
  logic       keep_out;

  sync_2ff #(
    .WIDTH (1)
  ) hunting_to_core (
    .clk (clk),
    .rst (1'b0),
    .d   (hunting),
    .q   (hunting_sync)
  );

  // Look for the last flagged beat written between the window base (the synchronized read pointer minus
  // one, from a register) and the write pointer. The extra place covers the head beat that the reader holds
  // in the FIFO's output register. Both differences are taken from registers, modulo 128; the window holds at
  // most 66 places, so the flagged beat lies in it exactly when its offset from the base is at most the size.
  assign flag_offset    = flag_address - write_base;
  assign window_size    = write_count - write_base;
  assign flag_in_window = flag_held && flag_offset <= window_size;

  // Keep unflagged beats out while the reader hunts and no flagged beat is on its way to it. The hunting
  // level and the read pointer pass equal synchronizers, the base comes one core cycle later still, and
  // the pointer leaves a flagged head beat one clk_play cycle after the level falls, so a reader that has
  // started is always seen with its flag in the window.
  assign keep_out      = hunting_sync && !beat_first && !flag_in_window;
  assign write_request = beat_valid && !keep_out;

  always_ff @(posedge clk) begin
    if (write_stopped) begin
      flag_held <= 1'b0;
    end else if (write_request && beat_first && !write_full) begin
      flag_held    <= 1'b1;
      flag_address <= write_count;
    end else if (!flag_in_window) begin
      flag_held <= 1'b0;
    end
  end

endmodule
