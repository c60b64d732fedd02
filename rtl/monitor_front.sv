// Monitor front end

module monitor_front (
  input  logic         clk,
  input  logic         rst,
  input  logic         cap_empty,
  output logic         cap_rd_en,
  input  logic [127:0] cap_rd_data,
  input  logic         cap_restart,
  input  logic [10:0]  det_threshold,
  output logic         read_valid,
  output logic         beat_valid,
  output logic         stream_restart,
  output logic [1:0]   active,
  input  logic [1:0]   chirp_start,
  input  logic         decision_apply,
  input  logic         decided,
  input  logic [1:0]   decided_tx,
  input  logic [1:0]   decided_code,
  input  logic         locked,
  input  logic [4:0]   prediction,
  input  logic         mark_toggle,
  input  logic [6:0]   mark_address,
  output logic         mon_restart,
  output logic         mon_valid,
  output logic [10:0]  mon_i0,
  output logic [10:0]  mon_q0,
  output logic [10:0]  mon_i1,
  output logic [10:0]  mon_q1,
  output logic [3:0]   mon_tag0,
  output logic [3:0]   mon_tag1,
  output logic         mon_start0,
  output logic         mon_start1,
  output logic         first_flag
);

  logic        restart_pending;
  logic [11:0] threshold_negated;
  logic [1:0]  holdoff;
  logic        slot_free;
  logic        issue_restart;
  logic        read_restart;

  logic signed [9:0]  sum_i [2];
  logic signed [9:0]  sum_q [2];
  logic signed [10:0] neg_i [2];
  logic signed [10:0] neg_q [2];

  logic        tag_valid;
  logic [3:0]  tag;
  logic        predicted;
  logic [2:0]  predicted_slot;
  logic        confirmed;
  logic        start_valid;
  logic [3:0]  start_tag;
  logic        keep_valid;
  logic [3:0]  keep_tag;
  logic        any_start;
  logic [8:0]  held_state;
  logic [8:0]  state_start;
  logic [8:0]  state_keep;
  logic [10:0] removed_i [2];
  logic [10:0] removed_q [2];

  // Test the sign of a three-input sum: one carry-save row, then a prefix tree for the one
  // carry that reaches the sign bit
  function automatic logic sum_not_negative(logic [11:0] a, logic [11:0] b, logic [11:0] c);
    logic [11:0] half;
    logic [11:0] twice;
    logic [10:0] generate_bits;
    logic [10:0] propagate_bits;
    half = a ^ b ^ c;
    twice = {(a[10:0] & b[10:0]) | (a[10:0] & c[10:0]) | (b[10:0] & c[10:0]), 1'b0};
    generate_bits = half[10:0] & twice[10:0];
    propagate_bits = half[10:0] | twice[10:0];
    for (int span = 1; span < 11; span *= 2) begin
      for (int i = 10; i >= span; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
      end
    end
    return ~(half[11] ^ twice[11] ^ generate_bits[10]);
  endfunction

  // Start a beat slot at most once in four cycles, a pending restart first
  assign slot_free = holdoff == 2'd0;
  assign issue_restart = slot_free & (restart_pending | cap_restart);
  assign cap_rd_en = slot_free & ~restart_pending & ~cap_restart & ~cap_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      restart_pending <= 1'b0;
      holdoff <= '0;
    end else begin
      restart_pending <= (restart_pending | cap_restart) & ~issue_restart;
      if (issue_restart | cap_rd_en) begin
        holdoff <= 2'd3;
      end else if (!slot_free) begin
        holdoff <= holdoff - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_restart <= 1'b0;
      beat_valid <= 1'b0;
      stream_restart <= 1'b0;
    end else begin
      read_valid <= cap_rd_en;
      read_restart <= issue_restart;
      beat_valid <= read_valid;
      stream_restart <= read_restart;
    end
  end

  // Unpack and sum the four channels, negated sums beside them
  for (genvar s = 0; s < 2; s++) begin : g_sum
    logic signed [9:0]  total_i;
    logic signed [9:0]  total_q;
    logic signed [9:0]  inverse_i;
    logic signed [9:0]  inverse_q;

    always_comb begin
      total_i = '0;
      total_q = '0;
      inverse_i = '0;
      inverse_q = '0;
      for (int c = 0; c < 4; c++) begin
        total_i += 10'(signed'(cap_rd_data[64*s+16*c+8 +: 8]));
        total_q += 10'(signed'(cap_rd_data[64*s+16*c +: 8]));
        inverse_i += 10'(signed'(~cap_rd_data[64*s+16*c+8 +: 8]));
        inverse_q += 10'(signed'(~cap_rd_data[64*s+16*c +: 8]));
      end
    end

    // The negated sum is the sum of complements plus 4, so it needs no adder after the sum.
    always_ff @(posedge clk) begin
      if (read_valid) begin
        sum_i[s] <= total_i;
        sum_q[s] <= total_q;
        neg_i[s] <= 11'(inverse_i) + 11'sd4;
        neg_q[s] <= 11'(inverse_q) + 11'sd4;
      end
    end
  end

  // Measure activity on both samples. All four sign cases are summed at once and the signs
  // pick one, because the magnitude select in front of the adder did not fit the cycle.
  for (genvar s = 0; s < 2; s++) begin : g_activity
    logic [3:0] reached;

    assign reached[0] = sum_not_negative(12'(sum_i[s]), 12'(sum_q[s]), threshold_negated);
    assign reached[1] = sum_not_negative(12'(sum_i[s]), 12'(neg_q[s]), threshold_negated);
    assign reached[2] = sum_not_negative(12'(neg_i[s]), 12'(sum_q[s]), threshold_negated);
    assign reached[3] = sum_not_negative(12'(neg_i[s]), 12'(neg_q[s]), threshold_negated);
    assign active[s] = reached[{sum_i[s][9], sum_q[s][9]}];
  end

  // Keep the threshold negated, so the activity test is one three-input sum
  always_ff @(posedge clk) begin
    threshold_negated <= 12'd0 - {1'b0, det_threshold};
  end

  // Choose the tag at a chirp start or after the decision
  assign start_valid = locked & prediction[4];
  assign start_tag = start_valid ? prediction[3:0] : 4'd0;
  assign confirmed = predicted & predicted_slot[2] & (predicted_slot[1:0] == decided_tx);
  assign keep_valid = (decision_apply & decided & ~confirmed) | tag_valid;
  assign keep_tag = (decision_apply & decided & ~confirmed) ? {decided_code, decided_tx} : tag;
  assign any_start = chirp_start[0] | chirp_start[1];

  // Hold the tag state. The start flags come late, so they only pick between two ready candidates.
  assign held_state = {tag_valid, tag, predicted, predicted_slot};
  assign state_start = (rst | stream_restart) ? '0 :
                       beat_valid ? {start_valid, start_tag, locked, prediction[4], prediction[1:0]} : held_state;
  assign state_keep = (rst | stream_restart) ? '0 :
                      beat_valid ? {keep_valid, keep_tag, predicted, predicted_slot} : held_state;

  always_ff @(posedge clk) begin
    {tag_valid, tag, predicted, predicted_slot} <= any_start ? state_start : state_keep;
  end

  // Remove the code under both candidate tags, then pick by the start flags
  for (genvar s = 0; s < 2; s++) begin : g_code
    logic signed [10:0] code_i [4];
    logic signed [10:0] code_q [4];
    logic [10:0]        start_i;
    logic [10:0]        start_q;
    logic [10:0]        keep_i;
    logic [10:0]        keep_q;
    logic               from_start;

    assign code_i[0] = 11'(sum_i[s]);
    assign code_q[0] = 11'(sum_q[s]);
    assign code_i[1] = 11'(sum_q[s]);
    assign code_q[1] = neg_i[s];
    assign code_i[2] = neg_i[s];
    assign code_q[2] = neg_q[s];
    assign code_i[3] = neg_q[s];
    assign code_q[3] = 11'(sum_i[s]);

    assign start_i = start_valid ? code_i[start_tag[3:2]] : 11'd0;
    assign start_q = start_valid ? code_q[start_tag[3:2]] : 11'd0;
    assign keep_i = keep_valid ? code_i[keep_tag[3:2]] : 11'd0;
    assign keep_q = keep_valid ? code_q[keep_tag[3:2]] : 11'd0;

    if (s == 0) begin : g_first
      assign from_start = chirp_start[0];
    end else begin : g_second
      assign from_start = any_start;
    end

    assign removed_i[s] = from_start ? start_i : keep_i;
    assign removed_q[s] = from_start ? start_q : keep_q;
  end

  // Broadcast the beat or the restart
  always_ff @(posedge clk) begin
    if (rst) begin
      mon_valid <= 1'b0;
      mon_restart <= 1'b0;
    end else begin
      mon_valid <= beat_valid;
      mon_restart <= stream_restart;
    end
  end

  // Load the beat fields every cycle; they only count with mon_valid
  always_ff @(posedge clk) begin
    mon_i0 <= removed_i[0];
    mon_q0 <= removed_q[0];
    mon_i1 <= removed_i[1];
    mon_q1 <= removed_q[1];
    mon_tag0 <= chirp_start[0] ? start_tag : keep_tag;
    mon_tag1 <= any_start ? start_tag : keep_tag;
    mon_start0 <= beat_valid & chirp_start[0];
    mon_start1 <= beat_valid & chirp_start[1];
  end

  // Take the marked beat's address into clk_core once the mark toggle has passed its synchronizer. The
  // capture port holds the address until the next mark, so it is settled by then.
  logic [6:0] mark_held;
  logic       mark_loaded;

  always_ff @(posedge clk) begin
    if (mark_toggle != mark_loaded) begin
      mark_held <= mark_address;
    end
    mark_loaded <= mark_toggle;
  end

  // Flag the stream's first beat and the marked beat two cycles after the broadcast. The count then holds
  // the index of that beat, which equals its capture FIFO address. The toggle can pass its synchronizer
  // two cycles after the FIFO pointer that makes the same beat readable, and the address takes one more,
  // so the held address is ready two cycles before this compare.
  logic [6:0] beat_index;
  logic       broadcast_valid;
  logic       beat_counted;
  logic       stream_first;
  logic       mark_seen;
  logic       mark_found;

  assign mark_found = mark_loaded != mark_seen && beat_index == mark_held;
  assign first_flag = beat_counted & (stream_first | mark_found);

  always_ff @(posedge clk) begin
    if (rst || mon_restart) begin
      beat_index      <= '1;
      broadcast_valid <= 1'b0;
      beat_counted    <= 1'b0;
      stream_first    <= 1'b1;
      mark_seen       <= mark_loaded;
    end else begin
      broadcast_valid <= mon_valid;
      beat_counted    <= broadcast_valid;
      if (broadcast_valid) begin
        beat_index <= beat_index + 7'd1;
      end
      if (beat_counted) begin
        stream_first <= 1'b0;
        if (mark_found) begin
          mark_seen <= mark_loaded;
        end
      end
    end
  end

endmodule
