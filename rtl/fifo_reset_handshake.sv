// Two-clock FIFO reset handshake, one side

module fifo_reset_handshake (
  input  logic clk,
  input  logic local_rst,
  input  logic remote_request,
  input  logic remote_acknowledge,
  output logic request,
  output logic acknowledge,
  output logic stopped,
  output logic clear
);

  // Each side raises one request for its own reset and echoes the other
  // side's request as its acknowledge. The request is set in every cycle of
  // the local reset, whatever came before, and falls at the first acknowledge
  // after the reset, when the pointers are cleared. That acknowledge may be
  // left over from an earlier handshake. This is safe because the minimum reset
  // outlasts the other side's synchronizer, so the other side has already
  // stopped and cleared its pointers, and it stays stopped until the request
  // falls.
  logic remote_request_sync;
  logic remote_acknowledge_sync;

  sync_2ff #(
    .WIDTH (2)
  ) remote_sync (
    .clk (clk),
    .rst (1'b0),
    .d   ({remote_request, remote_acknowledge}),
    .q   ({remote_request_sync, remote_acknowledge_sync})
  );

  // Hold the request through the reset until acknowledged
  always_ff @(posedge clk) begin
    request     <= local_rst || (request && !remote_acknowledge_sync);
    acknowledge <= remote_request_sync;
  end

  // Stop at once on a local reset or a request from the other side
  assign stopped = local_rst || request || remote_request_sync || acknowledge;

  // Clear the pointers only while the other side is known to be stopped
  assign clear = remote_request_sync || (request && remote_acknowledge_sync && !local_rst);

endmodule
