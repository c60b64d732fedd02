// Echo emulator top

module echo_emulator #(
  parameter int TARGETS = 4
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         host_in_valid,
  output logic         host_in_ready,
  input  logic [31:0]  host_in_data,
  output logic         host_out_valid,
  input  logic         host_out_ready,
  output logic [31:0]  host_out_data,

  input  logic         clk_cap,
  input  logic         rst_cap_n,
  input  logic         cap_valid,
  input  logic         cap_sync,
  input  logic [127:0] cap_data,

  input  logic         clk_play,
  input  logic         rst_play_n,
  input  logic         play_sync,
  output logic         play_valid,
  output logic [159:0] play_data,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Chains are stitched in the flow
  assign scan_out = '0;

  // Resets
  logic rst_pending;
  logic rst;
  logic cap_rst_pending;
  logic cap_rst;
  logic play_rst_pending;
  logic play_rst;

  reset_sync core_reset (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .rst_pending (rst_pending),
    .rst         (rst)
  );

  reset_sync cap_reset (
    .clk         (clk_cap),
    .rst_n       (rst_cap_n),
    .rst_pending (cap_rst_pending),
    .rst         (cap_rst)
  );

  reset_sync play_reset (
    .clk         (clk_play),
    .rst_n       (rst_play_n),
    .rst_pending (play_rst_pending),
    .rst         (play_rst)
  );

  // Capture port and FIFO
  logic         cap_write_request;
  logic [127:0] cap_write_data;
  logic         cap_write_full;
  logic         cap_write_stopped;
  logic         cap_drop_toggle;
  logic [6:0]   cap_write_count;
  logic         cap_mark_toggle;
  logic [6:0]   cap_mark_address;
  logic         cap_empty;
  logic         cap_rd_en;
  logic [127:0] cap_rd_data;
  logic         cap_restart;
  logic         cap_read_stopped;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]   cap_level;
  logic [6:0]   cap_write_base;
  logic         play_restart;
  /* verilator lint_on UNUSEDSIGNAL */

  cap_port capture_port (
    .clk           (clk_cap),
    .rst           (cap_rst),
    .cap_valid     (cap_valid),
    .cap_sync      (cap_sync),
    .cap_data      (cap_data),
    .write_request (cap_write_request),
    .write_data    (cap_write_data),
    .write_full    (cap_write_full),
    .write_stopped (cap_write_stopped),
    .write_count   (cap_write_count),
    .drop_toggle   (cap_drop_toggle),
    .mark_toggle   (cap_mark_toggle),
    .mark_address  (cap_mark_address)
  );

  cdc_fifo #(
    .WIDTH (128)
  ) capture_fifo (
    .write_clk     (clk_cap),
    .write_rst     (cap_rst_pending),
    .write_request (cap_write_request),
    .write_data    (cap_write_data),
    .write_full    (cap_write_full),
    .write_stopped (cap_write_stopped),
    .write_count   (cap_write_count),
    .write_base    (cap_write_base),
    .read_clk      (clk_core),
    .read_rst      (rst_pending),
    .read_request  (cap_rd_en),
    .read_data     (cap_rd_data),
    .read_empty    (cap_empty),
    .read_stopped  (cap_read_stopped),
    .read_restart  (cap_restart),
    .read_level    (cap_level)
  );

  // Empty the playback FIFO when a capture FIFO reset begins, so that every reader drops the old
  // stream's tail and goes idle. The flush is held for the minimum core reset, so that an acknowledge left
  // over from an earlier handshake cannot end it early.
  localparam int FLUSH_CYCLES = 24;

  logic       cap_stopped_last;
  logic [4:0] flush_count;
  logic       play_flush;

  always_ff @(posedge clk_core) begin
    cap_stopped_last <= cap_read_stopped;
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      flush_count <= '0;
    end else if (cap_read_stopped && !cap_stopped_last) begin
      flush_count <= 5'(FLUSH_CYCLES);
    end else if (flush_count != '0) begin
      flush_count <= flush_count - 5'd1;
    end
  end

  assign play_flush = flush_count != '0;

  // Bring the mark toggle into clk_core; the address it qualifies is held until the next mark
  logic         mark_toggle;

  sync_2ff #(
    .WIDTH (1)
  ) mark_to_core (
    .clk (clk_core),
    .rst (1'b0),
    .d   (cap_mark_toggle),
    .q   (mark_toggle)
  );

  // Front end
  logic         front_read_valid;
  logic         front_beat_valid;
  logic         stream_restart;
  logic [1:0]   active;
  logic [1:0]   chirp_start;
  logic         decision_apply;
  logic         decided;
  logic [1:0]   decided_tx;
  logic [1:0]   decided_code;
  logic         locked;
  logic [4:0]   prediction;
  logic         record_valid;
  logic [31:0]  record;
  logic [15:0]  chirp_count;
  logic [7:0]   codes;
  logic [3:0]   ref_valid;
  logic [3:0]   period_m1;
  logic [31:0]  last_record;
  logic [9:0]   record_count;
  logic [8:0]   record_next;
  logic         hist_req;
  logic [8:0]   hist_addr;
  logic         hist_ack;
  logic [31:0]  hist_rdata;
  logic [10:0]  det_threshold;
  logic [7:0]   det_gap;
  logic [8:0]   lock_count;

  logic         mon_restart;
  logic         mon_valid;
  logic [10:0]  mon_i0;
  logic [10:0]  mon_q0;
  logic [10:0]  mon_i1;
  logic [10:0]  mon_q1;
  logic [3:0]   mon_tag0;
  logic [3:0]   mon_tag1;
  logic         mon_start0;
  logic         mon_start1;
  logic         first_flag;
  logic         front_cap_empty;

  // Show the capture FIFO as empty while the flush runs. No beat of the new stream can then reach the
  // playback FIFO before it accepts writes again, however early the capture port was armed.
  assign front_cap_empty = cap_empty || play_flush;

  monitor_front front (
    .clk            (clk_core),
    .rst            (rst),
    .cap_empty      (front_cap_empty),
    .cap_rd_en      (cap_rd_en),
    .cap_rd_data    (cap_rd_data),
    .cap_restart    (cap_restart),
    .det_threshold  (det_threshold),
    .read_valid     (front_read_valid),
    .beat_valid     (front_beat_valid),
    .stream_restart (stream_restart),
    .active         (active),
    .chirp_start    (chirp_start),
    .decision_apply (decision_apply),
    .decided        (decided),
    .decided_tx     (decided_tx),
    .decided_code   (decided_code),
    .locked         (locked),
    .prediction     (prediction),
    .mark_toggle    (mark_toggle),
    .mark_address   (cap_mark_address),
    .mon_restart    (mon_restart),
    .mon_valid      (mon_valid),
    .mon_i0         (mon_i0),
    .mon_q0         (mon_q0),
    .mon_i1         (mon_i1),
    .mon_q1         (mon_q1),
    .mon_tag0       (mon_tag0),
    .mon_tag1       (mon_tag1),
    .mon_start0     (mon_start0),
    .mon_start1     (mon_start1),
    .first_flag     (first_flag)
  );

  slot_detector detector (
    .clk            (clk_core),
    .rst            (rst),
    .scan_en        (scan_en),
    .det_gap        (det_gap),
    .beat_valid     (front_beat_valid),
    .stream_restart (stream_restart),
    .read_valid     (front_read_valid),
    .read_data      (cap_rd_data),
    .active         (active),
    .chirp_start    (chirp_start),
    .decision_apply (decision_apply),
    .decided        (decided),
    .decided_tx     (decided_tx),
    .decided_code   (decided_code),
    .record_valid   (record_valid),
    .record         (record),
    .chirp_count    (chirp_count),
    .codes          (codes),
    .ref_valid      (ref_valid)
  );

  slot_tracker tracker (
    .clk            (clk_core),
    .rst            (rst),
    .scan_en        (scan_en),
    .stream_restart (stream_restart),
    .record_valid   (record_valid),
    .record_in      (record),
    .lock_count     (lock_count),
    .locked         (locked),
    .period_m1      (period_m1),
    .prediction     (prediction),
    .last_record    (last_record),
    .record_count   (record_count),
    .record_next    (record_next),
    .hist_req       (hist_req),
    .hist_addr      (hist_addr),
    .hist_ack       (hist_ack),
    .hist_rdata     (hist_rdata)
  );

  // Frame control
  logic [15:0]        frame_chirps;
  logic [5:0]         frame_last;
  logic [5:0]         frame_next;
  logic               frame_next_write;
  logic               frame_active;
  logic [5:0]         frame_current;
  logic               frame_pending;
  logic [TARGETS-1:0] fetched;
  logic [TARGETS-1:0] ready0;
  logic [TARGETS-1:0] ready1;
  logic               armed0;
  logic               armed1;
  logic               take_effect;
  logic               fetch_start;
  logic [5:0]         fetch_frame;

  frame_control #(
    .TARGETS (TARGETS)
  ) frames (
    .clk              (clk_core),
    .rst              (rst),
    .mon_restart      (mon_restart),
    .mon_valid        (mon_valid),
    .mon_start0       (mon_start0),
    .mon_start1       (mon_start1),
    .frame_chirps     (frame_chirps),
    .frame_last       (frame_last),
    .frame_next       (frame_next),
    .frame_next_write (frame_next_write),
    .frame_active     (frame_active),
    .frame_current    (frame_current),
    .frame_pending    (frame_pending),
    .fetched          (fetched),
    .ready0           (ready0),
    .ready1           (ready1),
    .armed0           (armed0),
    .armed1           (armed1),
    .take_effect      (take_effect),
    .fetch_start      (fetch_start),
    .fetch_frame      (fetch_frame)
  );

  // Target columns
  logic                      row_req;
  logic                      row_we;
  logic [2:0]                row_target;
  logic [5:0]                row_addr;
  logic [255:0]              row_wdata;
  logic                      row_ack;
  logic [255:0]              row_rdata;
  logic [TARGETS-1:0]        row_ack_target;
  logic [255:0]              row_rdata_target [TARGETS];
  // Every column's product valid has the same timing, so column 0's is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TARGETS-1:0]        product_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TARGETS-1:0][14:0]  product_i0;
  logic [TARGETS-1:0][14:0]  product_q0;
  logic [TARGETS-1:0][14:0]  product_i1;
  logic [TARGETS-1:0][14:0]  product_q1;

  for (genvar t = 0; t < TARGETS; t++) begin : gen_target
    logic         row_selected;
    logic [9:0]   pending_delay;
    logic [31:0]  pending_step;
    logic [15:0]  pending_amplitude;
    logic [17:0]  pending_amplitude_triple;
    logic [191:0] pending_phases;
    logic [31:0]  sample0;
    logic [31:0]  sample1;
    logic [31:0]  step_value;
    logic         phase_bank0;
    logic         phase_bank1;
    logic         phase_load;
    logic         phase_load_bank;

    assign row_selected = row_req && row_target == 3'(t);

    target_table table_ram (
      .clk               (clk_core),
      .rst               (rst),
      .scan_en           (scan_en),
      .row_req           (row_selected),
      .row_we            (row_we),
      .row_addr          (row_addr),
      .row_wdata         (row_wdata),
      .row_ack           (row_ack_target[t]),
      .row_rdata         (row_rdata_target[t]),
      .fetch_start       (fetch_start),
      .fetch_frame       (fetch_frame),
      .request_pending   (frame_pending),
      .take_effect       (take_effect),
      .fetched           (fetched[t]),
      .pending_delay     (pending_delay),
      .pending_step      (pending_step),
      .pending_amplitude (pending_amplitude),
      .pending_phases    (pending_phases),
      .pending_amplitude_triple (pending_amplitude_triple)
    );

    delay_line delay (
      .clk               (clk_core),
      .rst               (rst),
      .scan_en           (scan_en),
      .mon_restart       (mon_restart),
      .mon_valid         (mon_valid),
      .mon_i0            (mon_i0),
      .mon_q0            (mon_q0),
      .mon_i1            (mon_i1),
      .mon_q1            (mon_q1),
      .mon_tag0          (mon_tag0),
      .mon_tag1          (mon_tag1),
      .mon_start0        (mon_start0),
      .mon_start1        (mon_start1),
      .armed0            (armed0),
      .armed1            (armed1),
      .pending_delay     (pending_delay),
      .pending_step      (pending_step),
      .pending_amplitude (pending_amplitude),
      .pending_amplitude_triple (pending_amplitude_triple),
      .ready0            (ready0[t]),
      .ready1            (ready1[t]),
      .sample0           (sample0),
      .sample1           (sample1),
      .step_value        (step_value),
      .phase_bank0       (phase_bank0),
      .phase_bank1       (phase_bank1),
      .phase_load        (phase_load),
      .phase_load_bank   (phase_load_bank)
    );

    echo_synth synth (
      .clk             (clk_core),
      .rst             (rst),
      .scan_en         (scan_en),
      .mon_restart     (mon_restart),
      .mon_valid       (mon_valid),
      .sample0         (sample0),
      .sample1         (sample1),
      .step_value      (step_value),
      .phase_bank0     (phase_bank0),
      .phase_bank1     (phase_bank1),
      .phase_load      (phase_load),
      .phase_load_bank (phase_load_bank),
      .pending_phases  (pending_phases),
      .product_valid   (product_valid[t]),
      .product_i0      (product_i0[t]),
      .product_q0      (product_q0[t]),
      .product_i1      (product_i1[t]),
      .product_q1      (product_q1[t])
    );
  end

  // Return the addressed table's row
  always_comb begin
    row_rdata = '0;
    for (int t = 0; t < TARGETS; t++) begin
      if (row_target == 3'(t)) begin
        row_rdata = row_rdata_target[t];
      end
    end
  end

  assign row_ack = |row_ack_target;

  // Delay the first-beat flag from two cycles after the broadcast to the first product of its beat
  logic [3:0]   first_delay;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      first_delay <= '0;
    end else begin
      first_delay <= {first_delay[2:0], first_flag};
    end
  end

  // Channel sum
  logic         beat_valid;
  logic [159:0] beat_data;
  logic         beat_first;

  channel_sum #(
    .TARGETS (TARGETS)
  ) sum (
    .clk           (clk_core),
    .rst           (rst),
    .product_valid (product_valid[0]),
    .product_first (first_delay[3]),
    .product_i0    (product_i0),
    .product_q0    (product_q0),
    .product_i1    (product_i1),
    .product_q1    (product_q1),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_first    (beat_first)
  );

  // Playback FIFO and port
  logic         play_write_request;
  logic         play_write_full;
  logic         play_write_stopped;
  logic [6:0]   play_write_count;
  logic [6:0]   play_write_base;
  logic         play_read_request;
  logic [160:0] play_read_data;
  logic         play_read_empty;
  logic         play_read_stopped;
  logic [6:0]   play_level;
  logic         play_hunting;
  logic         play_underrun_toggle;
  logic [5:0]   play_start_fill;
  logic [5:0]   play_start_fill_copy;

  playback_gate play_gate (
    .clk           (clk_core),
    .hunting       (play_hunting),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .write_request (play_write_request),
    .write_full    (play_write_full),
    .write_stopped (play_write_stopped),
    .write_count   (play_write_count),
    .write_base    (play_write_base)
  );

  // Each beat carries its first-beat flag in a spare bit of the third regfile
  cdc_fifo #(
    .WIDTH (161)
  ) playback_fifo (
    .write_clk     (clk_core),
    .write_rst     (rst_pending || play_flush),
    .write_request (play_write_request),
    .write_data    ({beat_first, beat_data}),
    .write_full    (play_write_full),
    .write_stopped (play_write_stopped),
    .write_count   (play_write_count),
    .write_base    (play_write_base),
    .read_clk      (clk_play),
    .read_rst      (play_rst_pending),
    .read_request  (play_read_request),
    .read_data     (play_read_data),
    .read_empty    (play_read_empty),
    .read_stopped  (play_read_stopped),
    .read_restart  (play_restart),
    .read_level    (play_level)
  );

  // Carry the start fill into clk_play as one value
  value_sync #(
    .WIDTH (6)
  ) start_fill_to_play (
    .source_clk        (clk_core),
    .source_rst        (rst),
    .source_value      (play_start_fill),
    .destination_clk   (clk_play),
    .destination_value (play_start_fill_copy)
  );

  play_port playback_port (
    .clk             (clk_play),
    .rst             (play_rst),
    .rst_pending     (play_rst_pending),
    .play_sync       (play_sync),
    .start_fill      (play_start_fill_copy),
    .play_valid      (play_valid),
    .play_data       (play_data),
    .read_request    (play_read_request),
    .read_data       (play_read_data),
    .read_empty      (play_read_empty),
    .read_stopped    (play_read_stopped),
    .read_level      (play_level),
    .hunting         (play_hunting),
    .underrun_toggle (play_underrun_toggle)
  );

  // Slip events into clk_core
  logic cap_drop_event;
  logic play_underrun_event;

  event_sync cap_drops (
    .clk         (clk_core),
    .mask        (cap_read_stopped),
    .toggle      (cap_drop_toggle),
    .event_pulse (cap_drop_event)
  );

  event_sync play_underruns (
    .clk         (clk_core),
    .mask        (play_write_stopped),
    .toggle      (play_underrun_toggle),
    .event_pulse (play_underrun_event)
  );

  // Host interface
  logic play_drop_event;
  logic beat_write;
  logic cap_read;

  assign play_drop_event = play_write_request && play_write_full && !play_write_stopped;
  assign beat_write      = play_write_request && !play_write_full && !play_write_stopped;
  assign cap_read        = cap_rd_en && !cap_empty;

  host_if #(
    .TARGETS (TARGETS)
  ) host (
    .clk                 (clk_core),
    .rst                 (rst),
    .rst_pending         (rst_pending),
    .host_in_valid       (host_in_valid),
    .host_in_ready       (host_in_ready),
    .host_in_data        (host_in_data),
    .host_out_valid      (host_out_valid),
    .host_out_ready      (host_out_ready),
    .host_out_data       (host_out_data),
    .det_threshold       (det_threshold),
    .det_gap             (det_gap),
    .lock_count          (lock_count),
    .locked              (locked),
    .period_m1           (period_m1),
    .chirp_count         (chirp_count),
    .last_record         (last_record),
    .codes               (codes),
    .ref_valid           (ref_valid),
    .record_count        (record_count),
    .record_next         (record_next),
    .hist_req            (hist_req),
    .hist_addr           (hist_addr),
    .hist_ack            (hist_ack),
    .hist_rdata          (hist_rdata),
    .frame_chirps        (frame_chirps),
    .frame_last          (frame_last),
    .frame_next          (frame_next),
    .frame_next_write    (frame_next_write),
    .frame_active        (frame_active),
    .frame_current       (frame_current),
    .frame_pending       (frame_pending),
    .row_req             (row_req),
    .row_we              (row_we),
    .row_target          (row_target),
    .row_addr            (row_addr),
    .row_wdata           (row_wdata),
    .row_ack             (row_ack),
    .row_rdata           (row_rdata),
    .play_start_fill     (play_start_fill),
    .cap_drop_event      (cap_drop_event),
    .play_drop_event     (play_drop_event),
    .play_underrun_event (play_underrun_event),
    .beat_write          (beat_write),
    .first_read          (cap_read),
    .first_write         (beat_write),
    .stream_restart      (cap_restart)
  );

`ifdef INTERNAL_CHECKS
  // Check every beat that the gate keeps out of the playback FIFO. Unless the read side is being reset, the
  // reader must be hunting, with no flagged beat from its head beat up to the write pointer, so that it
  // would have dropped the beat.
  logic       play_flags [64];
  logic [6:0] play_head_address;
  logic       play_flag_ahead;

  always_ff @(posedge clk_core) begin
    if (beat_write) begin
      play_flags[play_write_count[5:0]] <= beat_first;
    end
  end

  always_comb begin
    play_head_address = playback_fifo.read_pointer - 7'(playback_port.head_valid);
    play_flag_ahead = 1'b0;
    for (int i = 0; i < 66; i++) begin
      if (7'(i) < 7'(play_write_count - play_head_address)) begin
        play_flag_ahead |= play_flags[6'(play_head_address + 7'(i))];
      end
    end
  end

  always @(negedge clk_core) begin
    if (beat_valid && !play_write_request && !play_write_stopped && !play_read_stopped) begin
      assert (play_hunting && !playback_port.running && !play_flag_ahead)
        else $error("echo_emulator: a beat was kept out of the playback FIFO that the reader would not drop");
    end
  end
`endif

endmodule
