// Capture port

module cap_port (
  input  logic         clk,
  input  logic         rst,

  input  logic         cap_valid,
  input  logic         cap_sync,
  input  logic [127:0] cap_data,

  output logic         write_request,
  output logic [127:0] write_data,
  input  logic         write_full,
  input  logic         write_stopped,
  input  logic [6:0]   write_count,
  output logic         drop_toggle,
  output logic         mark_toggle,
  output logic [6:0]   mark_address
);

  logic valid;
  logic sync;
  logic sync_last;
  logic armed;
  logic drop;
  logic mark;

  // Register the port
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      sync  <= 1'b0;
    end else begin
      valid <= cap_valid;
      sync  <= cap_sync;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= cap_data;
  end

  // Arm on the first sync beat after each FIFO reset
  always_ff @(posedge clk) begin
    if (rst || write_stopped) begin
      armed <= 1'b0;
    end else if (valid && sync) begin
      armed <= 1'b1;
    end
  end

  assign write_request = valid && (armed || sync);

  // Mark a sync beat that follows a beat without sync in a running stream
  always_ff @(posedge clk) begin
    if (rst) begin
      sync_last <= 1'b0;
    end else if (valid) begin
      sync_last <= sync;
    end
  end

  assign mark = write_request && !write_full && !write_stopped && armed && sync && !sync_last;

  // Hold the marked beat's FIFO address and flip the mark toggle for clk_core
  always_ff @(posedge clk) begin
    if (mark) begin
      mark_address <= write_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_toggle <= 1'b0;
    end else if (mark) begin
      mark_toggle <= !mark_toggle;
    end
  end

  // Flip the drop toggle for the clk_core counters
  assign drop = write_request && write_full && !write_stopped;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_toggle <= 1'b0;
    end else if (drop) begin
      drop_toggle <= !drop_toggle;
    end
  end

endmodule
