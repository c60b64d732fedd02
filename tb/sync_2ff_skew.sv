`timescale 1ns/1ps
// Two-flop synchronizer with skewed bits

module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // A crossing bit may arrive up to the crossings' maximum delay (one clk_core period) after it changes, or
  // leave the first stage metastable, so a bit that changed within that time before an edge is taken at its
  // old or its new value at random, each bit on its own
  real window_ns = 0.8889;
  initial void'($value$plusargs("sync_window_ns=%f", window_ns));

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] d_last;
  logic [WIDTH-1:0] d_before;
  real changed_at [WIDTH];

  // Note when each bit changed, and its value before
  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== d_last[i]) begin
        d_before[i] = d_last[i];
        changed_at[i] = $realtime;
      end
    end
    d_last = d;
  end

  always @(posedge clk) begin
    logic [WIDTH-1:0] sample;
    for (int i = 0; i < WIDTH; i++)
      sample[i] = ($realtime - changed_at[i] < window_ns && $urandom_range(1) == 0) ? d_before[i] : d[i];
    if (rst) begin
      stage1 <= '0;
      stage2 <= '0;
    end else begin
      stage1 <= sample;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
