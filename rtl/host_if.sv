// Host interface

module host_if #(
  parameter int TARGETS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_pending,

  input  logic         host_in_valid,
  output logic         host_in_ready,
  input  logic [31:0]  host_in_data,
  output logic         host_out_valid,
  input  logic         host_out_ready,
  output logic [31:0]  host_out_data,

  output logic [10:0]  det_threshold,
  output logic [7:0]   det_gap,
  output logic [8:0]   lock_count,
  input  logic         locked,
  input  logic [3:0]   period_m1,
  input  logic [15:0]  chirp_count,
  input  logic [31:0]  last_record,
  input  logic [7:0]   codes,
  input  logic [3:0]   ref_valid,
  input  logic [9:0]   record_count,
  input  logic [8:0]   record_next,
  output logic         hist_req,
  output logic [8:0]   hist_addr,
  input  logic         hist_ack,
  input  logic [31:0]  hist_rdata,

  output logic [15:0]  frame_chirps,
  output logic [5:0]   frame_last,
  output logic [5:0]   frame_next,
  output logic         frame_next_write,
  input  logic         frame_active,
  input  logic [5:0]   frame_current,
  input  logic         frame_pending,

  output logic         row_req,
  output logic         row_we,
  output logic [2:0]   row_target,
  output logic [5:0]   row_addr,
  output logic [255:0] row_wdata,
  input  logic         row_ack,
  input  logic [255:0] row_rdata,

  output logic [5:0]   play_start_fill,

  input  logic         cap_drop_event,
  input  logic         play_drop_event,
  input  logic         play_underrun_event,
  input  logic         beat_write,
  input  logic         first_read,
  input  logic         first_write,
  input  logic         stream_restart
);

  localparam logic [7:0] OP_REG_WRITE    = 8'h01;
  localparam logic [7:0] OP_REG_READ     = 8'h02;
  localparam logic [7:0] OP_ROW_WRITE    = 8'h03;
  localparam logic [7:0] OP_ROW_READ     = 8'h04;
  localparam logic [7:0] OP_HISTORY_READ = 8'h05;

  localparam logic [7:0] STATUS_OK         = 8'h00;
  localparam logic [7:0] STATUS_BAD_OPCODE = 8'h01;
  localparam logic [7:0] STATUS_BAD_TARGET = 8'h02;
  localparam logic [7:0] STATUS_BAD_ADDR   = 8'h03;
  localparam logic [7:0] STATUS_READ_ONLY  = 8'h04;

  localparam logic [4:0] REG_ID              = 5'h00;
  localparam logic [4:0] REG_DET_THRESHOLD   = 5'h01;
  localparam logic [4:0] REG_DET_GAP         = 5'h02;
  localparam logic [4:0] REG_LOCK_COUNT      = 5'h03;
  localparam logic [4:0] REG_FRAME_CHIRPS    = 5'h04;
  localparam logic [4:0] REG_FRAME_LAST      = 5'h05;
  localparam logic [4:0] REG_FRAME_NEXT      = 5'h06;
  localparam logic [4:0] REG_PLAY_START_FILL = 5'h07;
  localparam logic [4:0] REG_STATUS          = 5'h10;
  localparam logic [4:0] REG_CAP_DROPS       = 5'h11;
  localparam logic [4:0] REG_PLAY_DROPS      = 5'h12;
  localparam logic [4:0] REG_PLAY_UNDERRUNS  = 5'h13;
  localparam logic [4:0] REG_CHIRPS          = 5'h14;
  localparam logic [4:0] REG_LAST_RECORD     = 5'h15;
  localparam logic [4:0] REG_CODES           = 5'h16;
  localparam logic [4:0] REG_RECORDS         = 5'h17;
  localparam logic [4:0] REG_LATENCY         = 5'h18;
  localparam logic [4:0] REG_BEATS           = 5'h19;
  localparam logic [4:0] REG_STATUS_CLEAR    = 5'h1F;

  localparam logic [31:0] ID_VALUE = {16'hEC01, 8'(TARGETS), 8'h00};

  // Largest start fill that an idle reader with play_sync held high reaches before its FIFO fills, at one
  // beat per beat slot
  localparam logic [5:0] PLAY_START_FILL_MAX = 6'd58;

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    ACT,
    WAIT_ROW,
    WAIT_HISTORY,
    RESPOND
  } state_t;

  state_t state;

  // Take request words
  // Ready is gated by rst_pending, which comes straight from a synchronizer
  // flop, so it is already low at the edge where rst rises.
  logic        ready_reg;
  logic        in_accept;
  logic        in_data_phase;
  logic [2:0]  in_data_left;
  logic        in_has_data;
  logic        in_packet_end;
  logic        in_header_taken;
  logic        in_data_taken;
  logic        in_last_taken;
  logic [31:0] in_word;
  logic        response_done;
  logic        go_idle;

  assign host_in_ready = ready_reg && !rst_pending;
  assign in_accept = host_in_valid && host_in_ready;
  assign in_has_data = (host_in_data[31:24] == OP_REG_WRITE) || (host_in_data[31:24] == OP_ROW_WRITE);
  assign in_packet_end = in_data_phase ? (in_data_left == 3'd0) : !in_has_data;
  assign go_idle = ((state == IDLE) && !in_last_taken) || response_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_reg <= 1'b0;
      in_data_phase <= 1'b0;
      in_data_left <= '0;
      in_header_taken <= 1'b0;
      in_data_taken <= 1'b0;
      in_last_taken <= 1'b0;
    end else begin
      ready_reg <= go_idle && !(in_accept && in_packet_end);
      in_header_taken <= in_accept && !in_data_phase;
      in_data_taken <= in_accept && in_data_phase;
      in_last_taken <= in_accept && in_packet_end;
      if (in_accept) begin
        if (!in_data_phase) begin
          in_data_phase <= in_has_data;
          in_data_left <= (host_in_data[31:24] == OP_ROW_WRITE) ? 3'd7 : 3'd0;
        end else if (in_data_left == 3'd0) begin
          in_data_phase <= 1'b0;
        end else begin
          in_data_left <= in_data_left - 3'd1;
        end
      end
    end
  end

  // Register the port word without an enable, to keep the input lightly loaded
  always_ff @(posedge clk) begin
    in_word <= host_in_data;
  end

  // Decode the header
  logic [31:0] header;
  logic [7:0]  opcode;
  logic [7:0]  target;
  logic [15:0] address;
  logic        is_reg_write;
  logic        is_reg_read;
  logic        is_row_write;
  logic        is_row_read;
  logic        is_history_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      header <= '0;
    end else if (in_header_taken) begin
      header <= in_word;
    end
  end

  assign opcode = header[31:24];
  assign target = header[23:16];
  assign address = header[15:0];
  assign is_reg_write = (opcode == OP_REG_WRITE);
  assign is_reg_read = (opcode == OP_REG_READ);
  assign is_row_write = (opcode == OP_ROW_WRITE);
  assign is_row_read = (opcode == OP_ROW_READ);
  assign is_history_read = (opcode == OP_HISTORY_READ);

  // Classify the register address
  logic reg_known;
  logic reg_read_only;

  always_comb begin
    reg_known = 1'b0;
    reg_read_only = 1'b0;
    if (address[15:5] == 11'd0) begin
      case (address[4:0])
        REG_ID: begin
          reg_known = 1'b1;
          reg_read_only = 1'b1;
        end
        REG_DET_THRESHOLD, REG_DET_GAP, REG_LOCK_COUNT, REG_FRAME_CHIRPS, REG_FRAME_LAST, REG_FRAME_NEXT,
        REG_PLAY_START_FILL, REG_STATUS_CLEAR: begin
          reg_known = 1'b1;
        end
        REG_STATUS, REG_CAP_DROPS, REG_PLAY_DROPS, REG_PLAY_UNDERRUNS, REG_CHIRPS, REG_LAST_RECORD, REG_CODES,
        REG_RECORDS, REG_LATENCY, REG_BEATS: begin
          reg_known = 1'b1;
          reg_read_only = 1'b1;
        end
        default: begin
          reg_known = 1'b0;
        end
      endcase
    end
  end

  // Check the request
  logic [7:0] status_next;
  logic [7:0] status;

  always_comb begin
    status_next = STATUS_OK;
    if (is_row_write || is_row_read) begin
      if (target >= 8'(TARGETS)) begin
        status_next = STATUS_BAD_TARGET;
      end else if (address >= 16'd64) begin
        status_next = STATUS_BAD_ADDR;
      end
    end else if (is_history_read) begin
      if (address >= 16'd512) begin
        status_next = STATUS_BAD_ADDR;
      end
    end else if (is_reg_write || is_reg_read) begin
      if (!reg_known) begin
        status_next = STATUS_BAD_ADDR;
      end else if (is_reg_write && reg_read_only) begin
        status_next = STATUS_READ_ONLY;
      end
    end else begin
      status_next = STATUS_BAD_OPCODE;
    end
  end

  // Register the checked action, so that the next cycle only selects
  logic do_reg_write;
  logic do_reg_read;
  logic do_row;
  logic do_history;

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= STATUS_OK;
      do_reg_write <= 1'b0;
      do_reg_read <= 1'b0;
      do_row <= 1'b0;
      do_history <= 1'b0;
    end else if (state == CHECK) begin
      status <= status_next;
      do_reg_write <= (status_next == STATUS_OK) && is_reg_write;
      do_reg_read <= (status_next == STATUS_OK) && is_reg_read;
      do_row <= (status_next == STATUS_OK) && (is_row_write || is_row_read);
      do_history <= (status_next == STATUS_OK) && is_history_read;
    end
  end

  // Write registers
  logic        write_enable;
  logic [15:0] write_value;
  logic        status_clear;
  logic [15:0] cap_drops;
  logic [15:0] play_drops;
  logic [15:0] play_underruns;
  logic        cap_overflow;
  logic        play_overflow;
  logic        play_underrun;
  logic [7:0]  latency;
  logic [31:0] beats;

  assign write_enable = (state == ACT) && do_reg_write;
  assign write_value = row_wdata[239:224];

  always_ff @(posedge clk) begin
    if (rst) begin
      det_threshold <= 11'd64;
      det_gap <= 8'd16;
      lock_count <= 9'd32;
      frame_chirps <= 16'd0;
      frame_last <= 6'd63;
      frame_next <= 6'd0;
      frame_next_write <= 1'b0;
      play_start_fill <= 6'd8;
      status_clear <= 1'b0;
    end else begin
      frame_next_write <= write_enable && (address[4:0] == REG_FRAME_NEXT);
      status_clear <= write_enable && (address[4:0] == REG_STATUS_CLEAR) && write_value[0];
      if (write_enable) begin
        case (address[4:0])
          REG_DET_THRESHOLD: begin
            det_threshold <= write_value[10:0];
          end
          REG_DET_GAP: begin
            det_gap <= (write_value[7:0] < 8'd16) ? 8'd16 : write_value[7:0];
          end
          REG_LOCK_COUNT: begin
            lock_count <= (write_value[8:0] == 9'd0) ? 9'd1 : write_value[8:0];
          end
          REG_FRAME_CHIRPS: begin
            frame_chirps <= write_value[15:0];
          end
          REG_FRAME_LAST: begin
            frame_last <= write_value[5:0];
          end
          REG_FRAME_NEXT: begin
            frame_next <= write_value[5:0];
          end
          REG_PLAY_START_FILL: begin
            if (write_value[5:0] == 6'd0) begin
              play_start_fill <= 6'd1;
            end else if (write_value[5:0] > PLAY_START_FILL_MAX) begin
              play_start_fill <= PLAY_START_FILL_MAX;
            end else begin
              play_start_fill <= write_value[5:0];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Select the read value
  logic [31:0] read_value;

  always_comb begin
    case (address[4:0])
      REG_ID: read_value = ID_VALUE;
      REG_DET_THRESHOLD: read_value = {21'd0, det_threshold};
      REG_DET_GAP: read_value = {24'd0, det_gap};
      REG_LOCK_COUNT: read_value = {23'd0, lock_count};
      REG_FRAME_CHIRPS: read_value = {16'd0, frame_chirps};
      REG_FRAME_LAST: read_value = {26'd0, frame_last};
      REG_FRAME_NEXT: read_value = {23'd0, frame_pending, 2'd0, frame_next};
      REG_PLAY_START_FILL: read_value = {26'd0, play_start_fill};
      REG_STATUS: read_value = {13'd0, play_underrun, play_overflow, cap_overflow, 3'd0, frame_pending,
                                frame_current, frame_active, period_m1 & {4{locked}}, locked};
      REG_CAP_DROPS: read_value = {16'd0, cap_drops};
      REG_PLAY_DROPS: read_value = {16'd0, play_drops};
      REG_PLAY_UNDERRUNS: read_value = {16'd0, play_underruns};
      REG_CHIRPS: read_value = {16'd0, chirp_count};
      REG_LAST_RECORD: read_value = last_record;
      REG_CODES: read_value = {20'd0, ref_valid, codes};
      REG_RECORDS: read_value = {7'd0, record_next, 6'd0, record_count};
      REG_LATENCY: read_value = {24'd0, latency};
      REG_BEATS: read_value = beats;
      default: read_value = 32'd0;
    endcase
  end

  // Sequence the packet
  logic [3:0] words_left;
  logic [2:0] out_index;
  logic       out_accept;

  assign out_accept = host_out_valid && host_out_ready;
  assign response_done = (state == RESPOND) && out_accept && (words_left == 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      row_req <= 1'b0;
      row_we <= 1'b0;
      hist_req <= 1'b0;
      host_out_valid <= 1'b0;
      host_out_data <= '0;
      words_left <= '0;
      out_index <= '0;
    end else begin
      row_req <= 1'b0;
      hist_req <= 1'b0;
      case (state)
        IDLE: begin
          if (in_last_taken) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          state <= ACT;
        end
        ACT: begin
          if (do_row) begin
            row_req <= 1'b1;
            row_we <= is_row_write;
            state <= WAIT_ROW;
          end else if (do_history) begin
            hist_req <= 1'b1;
            state <= WAIT_HISTORY;
          end else begin
            host_out_valid <= 1'b1;
            host_out_data <= {opcode, status, address};
            words_left <= do_reg_read ? 4'd1 : 4'd0;
            out_index <= '0;
            state <= RESPOND;
          end
        end
        WAIT_ROW: begin
          if (row_ack) begin
            host_out_valid <= 1'b1;
            host_out_data <= {opcode, status, address};
            words_left <= row_we ? 4'd0 : 4'd8;
            out_index <= '0;
            state <= RESPOND;
          end
        end
        WAIT_HISTORY: begin
          if (hist_ack) begin
            host_out_valid <= 1'b1;
            host_out_data <= {opcode, status, address};
            words_left <= 4'd1;
            out_index <= '0;
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (out_accept) begin
            if (words_left == 4'd0) begin
              host_out_valid <= 1'b0;
              state <= IDLE;
            end else begin
              host_out_data <= row_wdata[32*out_index +: 32];
              words_left <= words_left - 4'd1;
              out_index <= out_index + 3'd1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Stage row and response words
  // Request words shift in toward bit 0. Response words are sent in place,
  // selected by out_index, so host_out_ready loads only the 32-bit output
  // word and the sequencer, not the 256-bit staging register (the ready
  // input arrives 400 ps into the cycle).
  always_ff @(posedge clk) begin
    if (in_data_taken) begin
      row_wdata <= {in_word, row_wdata[255:32]};
    end else if ((state == WAIT_ROW) && row_ack && !row_we) begin
      row_wdata <= row_rdata;
    end else if ((state == WAIT_HISTORY) && hist_ack) begin
      row_wdata[31:0] <= hist_rdata;
    end else if ((state == ACT) && do_reg_read) begin
      row_wdata[31:0] <= read_value;
    end
  end

  assign row_target = header[18:16];
  assign row_addr = header[5:0];
  assign hist_addr = header[8:0];

  // Count slips
  // A clear in the cycle of a slip keeps the slip, counted after the clear.
  always_ff @(posedge clk) begin
    if (rst) begin
      cap_drops <= '0;
      play_drops <= '0;
      play_underruns <= '0;
      cap_overflow <= 1'b0;
      play_overflow <= 1'b0;
      play_underrun <= 1'b0;
    end else if (status_clear) begin
      cap_drops <= {15'd0, cap_drop_event};
      play_drops <= {15'd0, play_drop_event};
      play_underruns <= {15'd0, play_underrun_event};
      cap_overflow <= cap_drop_event;
      play_overflow <= play_drop_event;
      play_underrun <= play_underrun_event;
    end else begin
      if (cap_drop_event && (cap_drops != 16'hFFFF)) begin
        cap_drops <= cap_drops + 16'd1;
      end
      if (play_drop_event && (play_drops != 16'hFFFF)) begin
        play_drops <= play_drops + 16'd1;
      end
      if (play_underrun_event && (play_underruns != 16'hFFFF)) begin
        play_underruns <= play_underruns + 16'd1;
      end
      cap_overflow <= cap_overflow || cap_drop_event;
      play_overflow <= play_overflow || play_drop_event;
      play_underrun <= play_underrun || play_underrun_event;
    end
  end

  // Count playback beats
  always_ff @(posedge clk) begin
    if (rst) begin
      beats <= '0;
    end else if (beat_write) begin
      beats <= beats + 32'd1;
    end
  end

  // Measure the latency of a stream's first beat
  // A capture restart re-arms the measurement and keeps the last figure until
  // the new stream's first beat replaces it.
  logic       latency_armed;
  logic       latency_counting;
  logic [7:0] latency_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      latency_armed <= 1'b1;
      latency_counting <= 1'b0;
      latency_count <= '0;
      latency <= '0;
    end else if (stream_restart) begin
      latency_armed <= 1'b1;
      latency_counting <= 1'b0;
    end else if (latency_armed && first_read) begin
      latency_armed <= 1'b0;
      latency_counting <= 1'b1;
      latency_count <= 8'd1;
    end else if (latency_counting) begin
      if (first_write) begin
        latency_counting <= 1'b0;
        latency <= latency_count;
      end else if (latency_count != 8'hFF) begin
        latency_count <= latency_count + 8'd1;
      end
    end
  end

endmodule
