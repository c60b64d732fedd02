// Slot detector

module slot_detector (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [7:0]   det_gap,
  input  logic         beat_valid,
  input  logic         stream_restart,
  input  logic         read_valid,
  input  logic [127:0] read_data,
  input  logic [1:0]   active,
  output logic [1:0]   chirp_start,
  output logic         decision_apply,
  output logic         decided,
  output logic [1:0]   decided_tx,
  output logic [1:0]   decided_code,
  output logic         record_valid,
  output logic [31:0]  record,
  output logic [15:0]  chirp_count,
  output logic [7:0]   codes,
  output logic [3:0]   ref_valid
);

  localparam int CHANNELS = 4;
  localparam int WINDOW = 32;

  logic        clear;

  // chirp start state
  logic        in_window;
  logic [4:0]  position;
  logic [7:0]  gap;
  logic [7:0]  gap_step;
  logic [7:0]  gap_after;
  logic [1:0]  apply_count;
  logic        beat_done;
  logic [1:0]  active_done;
  logic        begun0;
  logic        begun1;
  logic [15:0] since;
  logic        since_valid;
  logic [15:0] distance;
  logic [15:0] since_next;
  logic        start0;
  logic        start1;
  logic        window0;
  logic        window1;
  logic        last0;
  logic        last1;

  // lane slots and window flags
  logic [3:1]  slot;
  logic        slot_sample;
  logic        slot_group;
  logic [1:0]  flag_window;
  logic [1:0]  flag_first;
  logic [1:0]  flag_last;
  logic [127:0] operands;

  // stage a, one sample of two channels per cycle
  logic        lane_valid;
  logic        lane_group;
  logic        lane_sample;
  logic [1:0][14:0] square_i;
  logic [1:0][14:0] square_q;
  logic [1:0][8:0]  product_re;
  logic [1:0][8:0]  product_im;
  logic [1:0][7:0]  reduced;
  logic        lane_window;
  logic        lane_first;
  logic        lane_last;
  logic [CHANNELS-1:0] accumulate;

  // stage b, per-channel sums
  logic [1:0][20:0] power_sum;
  logic [1:0][13:0] corr_re_sum;
  logic [1:0][13:0] corr_im_sum;
  logic [1:0][20:0] power_head;
  logic [1:0][20:0] power_held;
  logic [1:0][13:0] corr_re_head;
  logic [1:0][13:0] corr_re_held;
  logic [1:0][13:0] corr_im_head;
  logic [1:0][13:0] corr_im_held;
  logic [CHANNELS-1:0][20:0] power;
  logic [CHANNELS-1:0][7:0]  head;
  logic [CHANNELS-1:0]       reference_b;

  // decision
  logic        fold_valid;
  logic        fold_group;
  logic        decide_valid;
  logic [CHANNELS-1:0][CHANNELS-1:0] stronger;
  logic [1:0][14:0] fold_sum;
  logic [1:0][14:0] fold_diff;
  logic [1:0][1:0]  fold_negative;
  logic [CHANNELS-1:0][14:0] corr_sum;
  logic [CHANNELS-1:0][14:0] corr_diff;
  logic [CHANNELS-1:0] re_negative;
  logic [CHANNELS-1:0] im_negative;
  logic [CHANNELS-1:0][1:0] code_next;
  logic        judged;
  logic [1:0]  judged_tx;

  assign clear = rst | stream_restart;

  // Find chirp starts and the window on both samples of the beat
  assign gap_step = (gap == 8'd255) ? gap : gap + 8'd1;
  assign start0 = ~in_window & active[0] & (gap >= det_gap);
  assign start1 = ~in_window & ~active[0] & active[1] & (gap_step >= det_gap);
  assign chirp_start = {start1, start0};

  assign window0 = in_window | start0;
  assign window1 = (in_window & (position != 5'd31)) | start0 | start1;
  assign last0 = in_window & (position == 5'd31);
  assign last1 = in_window & (position == 5'd30);

  // Update the beat state a cycle later from the registered activity and the registered
  // starts. The one comparison with det_gap in the beat's cycle decides each chirp start for
  // the front end and for the detector alike, whatever det_gap holds a cycle later.
  always_ff @(posedge clk) begin
    if (clear) begin
      beat_done <= 1'b0;
    end else begin
      beat_done <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    active_done <= active;
  end

  assign begun0 = flag_first[0];
  assign begun1 = flag_first[1];

  always_comb begin
    if (active_done[1]) begin
      gap_after = 8'd0;
    end else if (active_done[0]) begin
      gap_after = 8'd1;
    end else if (gap >= 8'd254) begin
      gap_after = 8'd255;
    end else begin
      gap_after = gap + 8'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      in_window <= 1'b0;
      position <= '0;
      gap <= '0;
      apply_count <= '0;
    end else if (beat_done) begin
      if (in_window) begin
        if (position == 5'd31) begin
          in_window <= 1'b0;
          gap <= active_done[1] ? 8'd0 : 8'd1;
        end else if (position == 5'd30) begin
          in_window <= 1'b0;
          gap <= 8'd0;
        end
        position <= position + 5'd2;
      end else if (begun0) begin
        in_window <= 1'b1;
        position <= 5'd2;
      end else if (begun1) begin
        in_window <= 1'b1;
        position <= 5'd1;
      end else begin
        gap <= gap_after;
      end
      if (last0 | last1) begin
        apply_count <= 2'd2;
      end else if (apply_count != 2'd0) begin
        apply_count <= apply_count - 2'd1;
      end
    end
  end

  assign decision_apply = apply_count == 2'd1;

  always_ff @(posedge clk) begin
    if (clear) begin
      chirp_count <= '0;
    end else if (beat_done & (begun0 | begun1)) begin
      chirp_count <= chirp_count + 16'd1;
    end
  end

  // Count samples between chirp starts
  always_ff @(posedge clk) begin
    if (clear) begin
      since <= '0;
      since_valid <= 1'b0;
    end else if (beat_done) begin
      if (begun0) begin
        since <= 16'd2;
        since_valid <= 1'b1;
      end else if (begun1) begin
        since <= 16'd1;
        since_valid <= 1'b1;
      end else begin
        since <= since_next;
      end
    end
  end

  assign since_next = (since >= 16'hfffe) ? 16'hffff : since + 16'd2;

  always_ff @(posedge clk) begin
    if (beat_done & begun0) begin
      distance <= since_valid ? since : 16'd0;
    end else if (beat_done & begun1) begin
      distance <= ~since_valid ? 16'd0 : (&since) ? since : since + 16'd1;
    end
  end

  // Work the beat in four slots: sample 0 then 1, channels 0 and 1 then 2 and 3
  always_ff @(posedge clk) begin
    if (clear) begin
      slot <= '0;
      slot_sample <= 1'b0;
      slot_group <= 1'b0;
    end else begin
      slot <= {slot[2:1], beat_valid};
      slot_sample <= slot[1] | slot[2];
      slot_group <= beat_valid | slot[2];
    end
  end

  // Take the beat as it is read and shift it by one slot a cycle, so each lane finds its
  // operands in fixed bits
  always_ff @(posedge clk) begin
    operands <= read_valid ? read_data : {32'd0, operands[127:32]};
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      flag_window <= {window1, window0};
      flag_first <= {start1, start0};
      flag_last <= {last1, last0};
    end
  end

  // Square and correlate in both lanes, window or not
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [7:0] sample_i;
    logic signed [7:0] sample_q;
    logic signed [3:0] reduced_i;
    logic signed [3:0] reduced_q;
    logic [7:0]        reference;
    logic signed [3:0] ref_i;
    logic signed [3:0] ref_q;
    logic [14:0]       power_i;
    logic [14:0]       power_q;
    logic signed [8:0] term_re;
    logic signed [8:0] term_im;

    assign sample_i = operands[16*lane+15:16*lane+8];
    assign sample_q = operands[16*lane+7:16*lane];
    assign reduced_i = sample_i[7:4];
    assign reduced_q = sample_q[7:4];
    assign reference = slot_group ? head[lane+2] : head[lane];
    assign ref_i = reference[7:4];
    assign ref_q = reference[3:0];
    assign power_i = 15'(sample_i * sample_i);
    assign power_q = 15'(sample_q * sample_q);
    assign term_re = reduced_i * ref_i + reduced_q * ref_q;
    assign term_im = reduced_q * ref_i - reduced_i * ref_q;

    always_ff @(posedge clk) begin
      square_i[lane] <= power_i;
      square_q[lane] <= power_q;
      product_re[lane] <= term_re;
      product_im[lane] <= term_im;
      reduced[lane] <= {reduced_i, reduced_q};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= beat_valid | (|slot);
    end
  end

  always_ff @(posedge clk) begin
    lane_group <= slot_group;
    lane_sample <= slot_sample;
  end

  assign lane_window = lane_valid & flag_window[lane_sample];
  assign lane_first = flag_first[lane_sample];
  assign lane_last = lane_valid & flag_window[lane_sample] & flag_last[lane_sample];

  // Accumulate power and correlation. Each lane keeps the sums of its two channels in a pair
  // that swaps every slot, so the adder always reads the same register. Samples after the
  // window are added too, because the sums are taken before the next one and the window's
  // first sample restarts them.
  for (genvar lane = 0; lane < 2; lane++) begin : g_sum
    assign power_sum[lane] = (lane_first ? 21'd0 : power_head[lane]) + 21'(square_i[lane]) + 21'(square_q[lane]);
    assign corr_re_sum[lane] = (lane_first ? 14'd0 : corr_re_head[lane]) + {{5{product_re[lane][8]}}, product_re[lane]};
    assign corr_im_sum[lane] = (lane_first ? 14'd0 : corr_im_head[lane]) + {{5{product_im[lane][8]}}, product_im[lane]};

    always_ff @(posedge clk) begin
      if (lane_valid) begin
        power_head[lane] <= power_held[lane];
        corr_re_head[lane] <= corr_re_held[lane];
        corr_im_head[lane] <= corr_im_held[lane];
        power_held[lane] <= power_sum[lane];
        corr_re_held[lane] <= corr_re_sum[lane];
        corr_im_held[lane] <= corr_im_sum[lane];
      end
    end

    // After the second slot of a sample the pair holds channels lane and lane+2 in order
    assign power[lane] = power_head[lane];
    assign power[lane+2] = power_held[lane];
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    localparam int LANE = c % 2;
    localparam logic GROUP = 1'(c / 2);

    logic [WINDOW-1:0][7:0] bank_a;
    logic [WINDOW-1:0][7:0] bank_b;
    logic                   window_clk;

    assign accumulate[c] = lane_window & (lane_group == GROUP);


    // Shift the current window in and rotate the reference, both banks on one gate
    clock_gate window_gate (
      .clk       (clk),
      .enable    (accumulate[c]),
      .scan_en   (scan_en),
      .gated_clk (window_clk)
    );

    // Store odd entries inverted. The library flops only have an inverted output, so
    // each entry then drives the next one without an inverter.
    always_ff @(posedge window_clk) begin
      bank_a <= {~bank_a[WINDOW-2:0], reference_b[c] ? reduced[LANE] : ~bank_a[WINDOW-1]};
      bank_b <= {~bank_b[WINDOW-2:0], reference_b[c] ? ~bank_b[WINDOW-1] : reduced[LANE]};
    end

    assign head[c] = reference_b[c] ? ~bank_b[WINDOW-1] : ~bank_a[WINDOW-1];

    // Compare powers once all four are complete
    always_ff @(posedge clk) begin
      if (fold_valid & fold_group) begin
        for (int other = 0; other < CHANNELS; other++) begin
          stronger[c][other] <= (other == c) | ({2'b00, power[c]} > {power[other], 2'b00});
        end
      end
    end

    always_ff @(posedge clk) begin
      if (fold_valid & (fold_group == GROUP)) begin
        corr_sum[c] <= fold_sum[LANE];
        corr_diff[c] <= fold_diff[LANE];
        re_negative[c] <= fold_negative[LANE][0];
        im_negative[c] <= fold_negative[LANE][1];
      end
    end

    // Pick the code step from the correlation quadrant
    logic re_dominant;

    always_comb begin
      case ({re_negative[c], im_negative[c]})
        2'b00: re_dominant = ~corr_diff[c][14];
        2'b01: re_dominant = ~corr_sum[c][14];
        2'b10: re_dominant = corr_sum[c][14] | (corr_sum[c] == 15'd0);
        default: re_dominant = corr_diff[c][14] | (corr_diff[c] == 15'd0);
      endcase
    end

    assign code_next[c] = ~ref_valid[c] ? 2'd0 :
                          codes[2*c+1:2*c] + (re_dominant ? {re_negative[c], 1'b0} : {im_negative[c], 1'b1});
  end

  // Fold the correlation of channels 0 and 1, then of 2 and 3, in the lanes
  always_ff @(posedge clk) begin
    if (clear) begin
      fold_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      fold_valid <= lane_last;
      decide_valid <= fold_valid & fold_group;
    end
  end

  always_ff @(posedge clk) begin
    fold_group <= lane_group;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_fold
    logic [13:0] re;
    logic [13:0] im;

    assign re = corr_re_held[lane];
    assign im = corr_im_held[lane];
    assign fold_negative[lane] = {im[13], re[13]};
    assign fold_sum[lane] = {re[13], re} + {im[13], im};
    assign fold_diff[lane] = {re[13], re} - {im[13], im};
  end

  // Name the transmitter whose power is more than four times every other
  always_comb begin
    judged = 1'b0;
    judged_tx = 2'd0;
    for (int t = 0; t < CHANNELS; t++) begin
      if (&stronger[t]) begin
        judged = 1'b1;
        judged_tx = 2'(t);
      end
    end
  end

  // Update the code and reference, and hand the record over
  always_ff @(posedge clk) begin
    if (clear) begin
      codes <= '0;
      ref_valid <= '0;
      reference_b <= '0;
      record_valid <= 1'b0;
      decided <= 1'b0;
      decided_tx <= '0;
      decided_code <= '0;
    end else begin
      record_valid <= decide_valid;
      if (decide_valid) begin
        decided <= judged;
        decided_tx <= judged_tx;
        decided_code <= judged ? code_next[judged_tx] : 2'd0;
        if (judged) begin
          // Decode the transmitter to constant slices. Yosys writes a variable part-select write
          // as a shift by a negative base, which Verilator evaluates wrongly.
          for (int t = 0; t < 4; t++) begin
            if (judged_tx == 2'(t)) begin
              codes[2*t +: 2] <= code_next[t];
            end
          end
          ref_valid[judged_tx] <= 1'b1;
          reference_b[judged_tx] <= ~reference_b[judged_tx];
        end
      end
    end
  end

  assign record = {distance, 11'd0, decided, decided_code, decided_tx};

endmodule
