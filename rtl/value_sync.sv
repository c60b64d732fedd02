// Held value synchronizer

module value_sync #(
  parameter int WIDTH = 1
) (
  input  logic             source_clk,
  input  logic             source_rst,
  input  logic [WIDTH-1:0] source_value,
  input  logic             destination_clk,
  output logic [WIDTH-1:0] destination_value
);

  logic [WIDTH-1:0] transfer;
  logic             request;
  logic             request_sync;
  logic             acknowledge;
  logic             acknowledge_sync;

  // Send the value again each time the last transfer is acknowledged. The transfer register changes only
  // then, so the destination never loads it while it changes. A reset of either side delays the next
  // transfer and needs no reset on the destination side.
  always_ff @(posedge source_clk) begin
    if (source_rst) begin
      request <= 1'b0;
    end else if (acknowledge_sync == request) begin
      request <= !request;
    end
  end

  always_ff @(posedge source_clk) begin
    if (!source_rst && acknowledge_sync == request) begin
      transfer <= source_value;
    end
  end

  sync_2ff #(
    .WIDTH (1)
  ) request_to_destination (
    .clk (destination_clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_sync)
  );

  // Load the copy when a new request arrives, and acknowledge it
  always_ff @(posedge destination_clk) begin
    acknowledge <= request_sync;
  end

  always_ff @(posedge destination_clk) begin
    if (request_sync != acknowledge) begin
      destination_value <= transfer;
    end
  end

  sync_2ff #(
    .WIDTH (1)
  ) acknowledge_to_source (
    .clk (source_clk),
    .rst (1'b0),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

`ifdef INTERNAL_CHECKS
  // Check that every load finds the transfer register as it was one destination cycle earlier. Start after the
  // first source reset of at least three cycles, because the power-up state can load anything.
  logic [WIDTH-1:0] transfer_last;
  logic [1:0]       reset_cycles = 2'd0;
  logic             checking = 1'b0;

  always_ff @(posedge source_clk) begin
    if (!source_rst) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end
    if (reset_cycles == 2'd3) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge destination_clk) begin
    transfer_last <= transfer;
  end

  always_ff @(posedge destination_clk) begin
    if (checking && request_sync != acknowledge) begin
      assert (transfer == transfer_last)
        else $error("value_sync: the transfer register changed in the destination cycle of a load");
    end
  end
`endif

endmodule
