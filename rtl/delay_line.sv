// Delay line

module delay_line (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        mon_restart,
  input  logic        mon_valid,
  input  logic [10:0] mon_i0,
  input  logic [10:0] mon_q0,
  input  logic [10:0] mon_i1,
  input  logic [10:0] mon_q1,
  input  logic [3:0]  mon_tag0,
  input  logic [3:0]  mon_tag1,
  input  logic        mon_start0,
  input  logic        mon_start1,

  input  logic        armed0,
  input  logic        armed1,
  input  logic [9:0]  pending_delay,
  input  logic [31:0] pending_step,
  input  logic [15:0] pending_amplitude,
  input  logic [17:0] pending_amplitude_triple,
  output logic        ready0,
  output logic        ready1,

  output logic [31:0] sample0,
  output logic [31:0] sample1,
  output logic [31:0] step_value,
  output logic        phase_bank0,
  output logic        phase_bank1,
  output logic        phase_load,
  output logic        phase_load_bank
);

  // Slot timing: cycle 0 is the mon_valid cycle, slot[k] marks cycle k
  logic       beat;
  logic [3:1] slot;

  assign beat = mon_valid && !mon_restart;

  always_ff @(posedge clk) begin
    if (rst || mon_restart) begin
      slot <= '0;
    end else begin
      slot <= {slot[2:1], beat};
    end
  end

  // Stream state, advanced in cycle 1
  logic [10:0] fill;
  logic [8:0]  write_word;
  logic        current_bank;
  logic        outstanding;
  logic [10:0] since_start;

  // Read-side rows: delay and Doppler step in two banks, current and next
  logic [9:0]  delay_a;
  logic [9:0]  delay_b;
  logic [31:0] step_a;
  logic [31:0] step_b;
  logic [15:0] amplitude;
  logic [17:0] amplitude_triple;

  // Plan for the next beat, from the stream state (stage P1 in cycle 2, P2 in cycle 3)
  logic [1:0]  plan_bank;
  logic        plan_use_next1;
  logic [1:0]  plan_zero;
  logic [1:0]  plan_bypass;
  logic [1:0]  plan_delay_zero;
  logic        plan_delay_one1;
  logic [9:0]  plan_delay0;
  logic [9:0]  plan_delay1;
  logic [1:0]  plan_read;
  logic [1:0]  plan_read_bank;
  logic [1:0]  plan_read_half;
  logic [7:0]  plan_read_addr0;
  logic [7:0]  plan_read_addr1;

  // Decisions of the beat in flight, taken in cycle 0
  logic        beat_take_effect;
  logic        beat_late_start;
  logic        beat_use_pending1;
  logic [1:0]  beat_zero;
  logic [1:0]  beat_bypass;
  logic        beat_pick1;
  logic [1:0]  beat_bank;
  logic        beat_free_bank;

  // Frame change at a chirp start in this beat
  logic       start_first;
  logic       start_second;
  logic       take_effect;
  logic       pending_zero;
  logic       pending_one;
  logic       at_start0;
  logic       use_pending0;
  logic       use_pending1;
  logic       cut0;
  logic       cut1;
  logic       free_bank;

  assign start_first = mon_start0 && armed0;
  assign start_second = mon_start1 && armed1 && !start_first;
  assign take_effect = beat && (start_first || start_second);
  assign pending_zero = (pending_delay == 10'd0);
  assign pending_one = (pending_delay == 10'd1);
  assign at_start0 = take_effect && start_first;
  assign use_pending0 = at_start0 && pending_zero;
  assign use_pending1 = take_effect && (pending_zero || (pending_one && start_first));
  assign free_bank = !plan_bank[1];

  // The old row returns zero for a source at or past the chirp start
  assign cut0 = at_start0 && !use_pending0 && plan_delay_zero[0];
  assign cut1 = take_effect && !use_pending1
                && (plan_delay_zero[1] || (plan_delay_one1 && start_first));

  always_ff @(posedge clk) begin
    if (beat) begin
      beat_take_effect <= take_effect;
      beat_late_start <= start_second;
      beat_use_pending1 <= use_pending1;
      beat_zero[0] <= !use_pending0 && (plan_zero[0] || cut0);
      beat_zero[1] <= !use_pending1 && (plan_zero[1] || cut1);
      beat_bypass[0] <= use_pending0 || plan_bypass[0];
      beat_bypass[1] <= use_pending1 || plan_bypass[1];
      beat_pick1 <= use_pending1 ? pending_zero : plan_delay_zero[1];
      beat_bank[0] <= use_pending0 ? free_bank : plan_bank[0];
      beat_bank[1] <= use_pending1 ? free_bank : plan_bank[1];
      beat_free_bank <= free_bank;
    end
  end

  // Scale both samples; the new amplitude starts with the chirp start sample
  logic [15:0] amplitude0;
  logic [15:0] amplitude1;
  logic [17:0] amplitude_triple0;
  logic [17:0] amplitude_triple1;
  logic        new_amplitude0;
  logic        new_amplitude1;
  logic [13:0] scaled_i0;
  logic [13:0] scaled_q0;
  logic [13:0] scaled_i1;
  logic [13:0] scaled_q1;
  logic [3:0]  tag0_1;
  logic [3:0]  tag1_1;
  logic [3:0]  tag0_2;
  logic [3:0]  tag1_2;

  // Select without mon_valid, which only matters for the beat's own registers
  assign new_amplitude0 = start_first;
  assign new_amplitude1 = start_first || (mon_start1 && armed1);
  assign amplitude0 = new_amplitude0 ? pending_amplitude : amplitude;
  assign amplitude1 = new_amplitude1 ? pending_amplitude : amplitude;
  assign amplitude_triple0 = new_amplitude0 ? pending_amplitude_triple : amplitude_triple;
  assign amplitude_triple1 = new_amplitude1 ? pending_amplitude_triple : amplitude_triple;

  amplitude_scale scale_i0 (
    .clk              (clk),
    .sample           (mon_i0),
    .amplitude        (amplitude0),
    .amplitude_triple (amplitude_triple0),
    .scaled           (scaled_i0)
  );

  amplitude_scale scale_q0 (
    .clk              (clk),
    .sample           (mon_q0),
    .amplitude        (amplitude0),
    .amplitude_triple (amplitude_triple0),
    .scaled           (scaled_q0)
  );

  amplitude_scale scale_i1 (
    .clk              (clk),
    .sample           (mon_i1),
    .amplitude        (amplitude1),
    .amplitude_triple (amplitude_triple1),
    .scaled           (scaled_i1)
  );

  amplitude_scale scale_q1 (
    .clk              (clk),
    .sample           (mon_q1),
    .amplitude        (amplitude1),
    .amplitude_triple (amplitude_triple1),
    .scaled           (scaled_q1)
  );

  always_ff @(posedge clk) begin
    tag0_1 <= mon_tag0;
    tag1_1 <= mon_tag1;
    tag0_2 <= tag0_1;
    tag1_2 <= tag1_1;
  end

  // Write word and its address, held through the write in cycle 2
  logic [63:0] write_data;
  logic [7:0]  write_addr;
  logic        write_bank;

  assign write_data = {scaled_i1, scaled_q1, tag1_2, scaled_i0, scaled_q0, tag0_2};

  always_ff @(posedge clk) begin
    if (slot[1]) begin
      write_addr <= write_word[8:1];
      write_bank <= write_word[0];
    end
  end

  // Banks: sample 0 read in cycle 0, sample 1 in cycle 1, the write in cycle 2
  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [7:0]  bank_addr;
  logic [63:0] bank_data [2];

  always_comb begin
    if (slot[2]) begin
      bank_addr = write_addr;
    end else if (slot[1]) begin
      bank_addr = plan_read_addr1;
    end else begin
      bank_addr = plan_read_addr0;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_write[bank] = slot[2] && (write_bank == bank[0]);
    assign bank_enable[bank] = (beat && plan_read[0] && (plan_read_bank[0] == bank[0]))
                             || (slot[1] && plan_read[1] && (plan_read_bank[1] == bank[0]))
                             || bank_write[bank];

    ram_256x64 bank_ram (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write_en   (bank_write[bank]),
      .addr       (bank_addr),
      .write_data (write_data),
      .read_data  (bank_data[bank])
    );

    // Access rules of the beat slot
    // Cycle 0 reads only the bank that holds sample 0, cycle 1 only the bank that holds sample 1, cycle 2
    // writes only the word's bank, and no other cycle touches a bank. With slots at least four cycles apart
    // a bank sees at most two reads and one write per slot, and a read never meets the write.
    sample0_read: assert property (@(posedge clk) disable iff (rst)
      beat && !slot[1] && !slot[2]
      |-> bank_enable[bank] == (plan_read[0] && plan_read_bank[0] == bank[0]) && !bank_write[bank]);

    sample1_read: assert property (@(posedge clk) disable iff (rst)
      slot[1] && !beat && !slot[2]
      |-> bank_enable[bank] == (plan_read[1] && plan_read_bank[1] == bank[0]) && !bank_write[bank]);

    word_write: assert property (@(posedge clk) disable iff (rst)
      slot[2] && !beat && !slot[1]
      |-> bank_enable[bank] == (write_bank == bank[0]) && bank_write[bank] == bank_enable[bank]);

    no_access: assert property (@(posedge clk) disable iff (rst)
      !beat && !slot[1] && !slot[2] |-> !bank_enable[bank]);
  end

  // Beat slots and restarts at least four cycles apart
  beat_spacing: assert property (@(posedge clk) disable iff (rst)
    beat |-> slot == 3'b000 && !$past(mon_restart, 1) && !$past(mon_restart, 2) && !$past(mon_restart, 3));

  restart_spacing: assert property (@(posedge clk) disable iff (rst)
    mon_restart |-> slot == 3'b000 && !$past(mon_restart, 1) && !$past(mon_restart, 2) && !$past(mon_restart, 3));

  // Register each sample's word, or the bypass, or zero
  logic [63:0] read_word0;
  logic [63:0] read_word1;
  logic [31:0] read_sample0;
  logic [31:0] read_sample1;
  logic [31:0] held_sample0;

  assign read_word0 = bank_data[plan_read_bank[0]];
  assign read_word1 = bank_data[plan_read_bank[1]];
  assign read_sample0 = plan_read_half[0] ? read_word0[63:32] : read_word0[31:0];
  assign read_sample1 = plan_read_half[1] ? read_word1[63:32] : read_word1[31:0];

  always_ff @(posedge clk) begin
    if (slot[1]) begin
      held_sample0 <= read_sample0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot[2]) begin
      if (beat_zero[0]) begin
        sample0 <= '0;
      end else if (beat_bypass[0]) begin
        sample0 <= write_data[31:0];
      end else begin
        sample0 <= held_sample0;
      end
      if (beat_zero[1]) begin
        sample1 <= '0;
      end else if (beat_bypass[1]) begin
        sample1 <= beat_pick1 ? write_data[63:32] : write_data[31:0];
      end else begin
        sample1 <= read_sample1;
      end
    end
  end

  // Doppler step of each sample, for the accumulator in cycles 1 and 2
  always_ff @(posedge clk) begin
    if (rst) begin
      step_value <= '0;
    end else if (beat) begin
      if (use_pending0) begin
        step_value <= pending_step;
      end else begin
        step_value <= plan_bank[0] ? step_b : step_a;
      end
    end else if (slot[1]) begin
      if (beat_use_pending1) begin
        step_value <= pending_step;
      end else begin
        step_value <= plan_bank[1] ? step_b : step_a;
      end
    end
  end

  // Phase bank of each sample, held in cycles 2 to 5
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_bank0 <= 1'b0;
      phase_bank1 <= 1'b0;
    end else if (slot[1]) begin
      phase_bank0 <= beat_bank[0];
      phase_bank1 <= beat_bank[1];
    end
  end

  assign phase_load = slot[1] && beat_take_effect;
  assign phase_load_bank = beat_free_bank;

  // Load the new row into the free bank in cycle 1 of the chirp start beat
  logic load_row;
  logic gated_clk_a;
  logic gated_clk_b;
  logic gated_clk_amplitude;

  assign load_row = slot[1] && beat_take_effect;

  clock_gate gate_a (
    .clk       (clk),
    .enable    (rst || (load_row && !beat_free_bank)),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_a)
  );

  clock_gate gate_b (
    .clk       (clk),
    .enable    (rst || (load_row && beat_free_bank)),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_b)
  );

  clock_gate gate_amplitude (
    .clk       (clk),
    .enable    (rst || load_row),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_amplitude)
  );

  always_ff @(posedge gated_clk_a) begin
    if (rst) begin
      delay_a <= '0;
      step_a <= '0;
    end else begin
      delay_a <= pending_delay;
      step_a <= pending_step;
    end
  end

  always_ff @(posedge gated_clk_b) begin
    if (rst) begin
      delay_b <= '0;
      step_b <= '0;
    end else begin
      delay_b <= pending_delay;
      step_b <= pending_step;
    end
  end

  always_ff @(posedge gated_clk_amplitude) begin
    if (rst) begin
      amplitude <= '0;
      amplitude_triple <= '0;
    end else begin
      amplitude <= pending_amplitude;
      amplitude_triple <= pending_amplitude_triple;
    end
  end

  // Advance the stream state in cycle 1; a restart completes an outstanding switch
  logic restart_bank;

  assign restart_bank = load_row ? beat_free_bank : (current_bank ^ outstanding);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      write_word <= '0;
      current_bank <= 1'b0;
      outstanding <= 1'b0;
      since_start <= '0;
    end else if (mon_restart) begin
      fill <= '0;
      write_word <= '0;
      current_bank <= restart_bank;
      outstanding <= 1'b0;
    end else if (slot[1]) begin
      fill <= fill[10] ? fill : fill + 11'd2;
      write_word <= write_word + 9'd1;
      if (beat_take_effect && beat_use_pending1) begin
        current_bank <= beat_free_bank;
        outstanding <= 1'b0;
      end else if (beat_take_effect) begin
        current_bank <= plan_bank[1];
        outstanding <= 1'b1;
        since_start <= beat_late_start ? 11'd1 : 11'd2;
      end else begin
        current_bank <= plan_bank[1];
        outstanding <= outstanding && !plan_use_next1;
        since_start <= since_start[10] ? since_start : since_start + 11'd2;
      end
    end
  end

  // Plan stage P1: row, zero rule and bypass of each sample of the next beat
  logic [9:0]  current_delay;
  logic [9:0]  next_delay;
  logic [1:0]  reach_next;
  logic [1:0]  reach_current;
  logic [1:0]  use_next;
  logic [9:0]  delay_used [2];
  logic [1:0]  too_early;
  logic [9:0]  restart_delay;

  assign current_delay = current_bank ? delay_b : delay_a;
  assign next_delay = current_bank ? delay_a : delay_b;

  for (genvar sample = 0; sample < 2; sample++) begin : g_plan
    assign reach_next[sample] = ({1'b0, since_start} + 12'(sample)) >= {2'b00, next_delay};
    assign reach_current[sample] = ({1'b0, since_start} + 12'(sample)) >= {2'b00, current_delay};
    assign use_next[sample] = outstanding && reach_next[sample];
    assign delay_used[sample] = use_next[sample] ? next_delay : current_delay;
    assign too_early[sample] = ({1'b0, fill} + 12'(sample)) < {2'b00, delay_used[sample]};
  end

  assign restart_delay = load_row ? pending_delay : (restart_bank ? delay_b : delay_a);

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_bank <= '0;
      plan_use_next1 <= 1'b0;
      plan_zero <= 2'b00;
      plan_bypass <= 2'b11;
      plan_delay_zero <= 2'b11;
      plan_delay_one1 <= 1'b0;
      plan_delay0 <= '0;
      plan_delay1 <= '0;
      ready0 <= 1'b1;
      ready1 <= 1'b1;
    end else if (mon_restart) begin
      plan_bank <= {2{restart_bank}};
      plan_use_next1 <= 1'b0;
      plan_zero[0] <= restart_delay != 10'd0;
      plan_zero[1] <= restart_delay > 10'd1;
      plan_bypass[0] <= restart_delay == 10'd0;
      plan_bypass[1] <= restart_delay <= 10'd1;
      plan_delay_zero <= {2{restart_delay == 10'd0}};
      plan_delay_one1 <= restart_delay == 10'd1;
      plan_delay0 <= restart_delay;
      plan_delay1 <= restart_delay;
      ready0 <= 1'b1;
      ready1 <= 1'b1;
    end else if (slot[2]) begin
      plan_bank <= {current_bank ^ use_next[1], current_bank ^ use_next[0]};
      plan_use_next1 <= use_next[1];
      plan_zero[0] <= (outstanding && !use_next[0] && reach_current[0]) || too_early[0];
      plan_zero[1] <= (outstanding && !use_next[1] && reach_current[1]) || too_early[1];
      plan_bypass[0] <= delay_used[0] == 10'd0;
      plan_bypass[1] <= delay_used[1] <= 10'd1;
      plan_delay_zero[0] <= delay_used[0] == 10'd0;
      plan_delay_zero[1] <= delay_used[1] == 10'd0;
      plan_delay_one1 <= delay_used[1] == 10'd1;
      plan_delay0 <= delay_used[0];
      plan_delay1 <= delay_used[1];
      ready0 <= !outstanding;
      ready1 <= !outstanding || use_next[0];
    end
  end

  // Plan stage P2: bank, address and half of each sample's source word
  logic [9:0] source0;
  logic [9:0] source1;

  assign source0 = {write_word, 1'b0} - plan_delay0;
  assign source1 = {write_word, 1'b1} - plan_delay1;

  always_ff @(posedge clk) begin
    if (rst || mon_restart) begin
      plan_read <= '0;
    end else if (slot[3]) begin
      plan_read[0] <= !plan_zero[0] && !plan_bypass[0];
      plan_read[1] <= !plan_zero[1] && !plan_bypass[1];
    end
  end

  always_ff @(posedge clk) begin
    if (slot[3]) begin
      plan_read_bank <= {source1[1], source0[1]};
      plan_read_half <= {source1[0], source0[0]};
      plan_read_addr0 <= source0[9:2];
      plan_read_addr1 <= source1[9:2];
    end
  end

endmodule
