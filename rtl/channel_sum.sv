// Channel sum

module channel_sum #(
  parameter int TARGETS = 4
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     product_valid,
  input  logic                     product_first,
  input  logic [TARGETS-1:0][14:0] product_i0,
  input  logic [TARGETS-1:0][14:0] product_q0,
  input  logic [TARGETS-1:0][14:0] product_i1,
  input  logic [TARGETS-1:0][14:0] product_q1,

  output logic                     beat_valid,
  output logic [159:0]             beat_data,
  output logic                     beat_first
);

  localparam int WIDTH = 18;

  // Gather every target's products in one registered hop
  logic                     gather_valid;
  logic [TARGETS-1:0][14:0] gather [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    gather[0] <= product_i0;
    gather[1] <= product_q0;
    gather[2] <= product_i1;
    gather[3] <= product_q1;
  end

  // Keep the first-beat flag of the beat's channel 0 until the beat is complete
  logic gather_first;

  always_ff @(posedge clk) begin
    gather_first <= product_valid && product_first;
  end

  // Count the channels of a beat, which arrive in consecutive cycles
  logic [1:0] channel;

  always_ff @(posedge clk) begin
    if (rst || !gather_valid) begin
      channel <= 2'd0;
    end else begin
      channel <= channel + 2'd1;
    end
  end

  // Sum, round and saturate each of sample 0 I and Q and sample 1 I and Q
  logic [9:0] result [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [TARGETS:0][WIDTH-1:0] rows;
    logic [1:0][WIDTH-1:0]       sum_rows;
    logic [WIDTH-1:0]            total;
    logic [13:0]                 shifted;
    logic [3:0]                  unused_fraction;

    for (genvar target = 0; target < TARGETS; target++) begin : g_target
      assign rows[target] = WIDTH'($signed(gather[lane][target]));
    end
    assign rows[TARGETS] = WIDTH'(8);

    csa_tree #(
      .WIDTH    (WIDTH),
      .ROWS     (TARGETS + 1),
      .OUT_ROWS (2)
    ) tree (
      .rows     (rows),
      .out_rows (sum_rows)
    );

    prefix_adder #(
      .WIDTH (WIDTH)
    ) adder (
      .a        (sum_rows[0]),
      .b        (sum_rows[1]),
      .carry_in (1'b0),
      .sum      (total)
    );

    assign {shifted, unused_fraction} = total;

    always_comb begin
      if ((shifted[13:9] == 5'b00000) || (shifted[13:9] == 5'b11111)) begin
        result[lane] = shifted[9:0];
      end else begin
        result[lane] = shifted[13] ? 10'h200 : 10'h1ff;
      end
    end
  end

  // Place each channel into the beat; the beat is complete with channel 3
  // Decode the channel to constant slices. A variable part-select write becomes a shift by a negative
  // base in the Verilog that Yosys writes, which Verilator evaluates wrongly (only slice 0 is written).
  always_ff @(posedge clk) begin
    if (gather_valid) begin
      for (int c = 0; c < 4; c++) begin
        if (channel == 2'(c)) begin
          beat_data[20*c +: 20] <= {result[0], result[1]};
          beat_data[80 + 20*c +: 20] <= {result[2], result[3]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gather_valid && channel == 2'd0) begin
      beat_first <= gather_first;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= gather_valid && (channel == 2'd3);
    end
  end

endmodule
