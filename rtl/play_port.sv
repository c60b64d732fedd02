// Playback port

module play_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_pending,

  input  logic         play_sync,
  input  logic [5:0]   start_fill,
  output logic         play_valid,
  output logic [159:0] play_data,

  output logic         read_request,
  input  logic [160:0] read_data,
  input  logic         read_empty,
  input  logic         read_stopped,
  input  logic [6:0]   read_level,
  output logic         hunting,
  output logic         underrun_toggle
);

  logic       sync;
  logic       running;
  logic       head_valid;
  logic       start;
  logic       discard;
  logic       underrun;

  always_ff @(posedge clk) begin
    if (rst) begin
      sync <= 1'b0;
    end else begin
      sync <= play_sync;
    end
  end

  // The FIFO's output register holds the head beat, read ahead while the reader is idle, so that its
  // first-beat flag is known before the beat is played; a running reader always has one. Start on
  // play_sync at the start fill, the head beat included, and after dropping beats only at a first beat.
  assign start = !running && sync && head_valid && (read_data[160] || !hunting) && !read_stopped &&
                 read_level + 7'd1 >= {1'b0, start_fill};

  // Drop beats up to a first beat while idle and play_sync is low
  assign discard = !running && head_valid && !read_data[160] && !sync;

  assign read_request = running || !head_valid || discard;
  assign underrun     = running && read_empty && !read_stopped;

  // A reader that has dropped a beat since it last started is hunting for a first beat. It is always idle, and
  // the core keeps unflagged beats out of the FIFO while it sees this level.
  always_ff @(posedge clk) begin
    if (rst || read_stopped) begin
      running    <= 1'b0;
      head_valid <= 1'b0;
      hunting    <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
        hunting <= 1'b0;
      end else if (underrun) begin
        running <= 1'b0;
      end
      if (discard) begin
        hunting <= 1'b1;
      end
      if (read_request) begin
        head_valid <= !read_empty;
      end
    end
  end

  // Register the port, zero while not valid
  always_ff @(posedge clk) begin
    if (rst_pending) begin
      play_valid <= 1'b0;
      play_data  <= '0;
    end else begin
      play_valid <= running;
      play_data  <= running ? read_data[159:0] : '0;
    end
  end

  // Flip the underrun toggle for the clk_core counters
  always_ff @(posedge clk) begin
    if (rst) begin
      underrun_toggle <= 1'b0;
    end else if (underrun) begin
      underrun_toggle <= !underrun_toggle;
    end
  end

`ifdef INTERNAL_CHECKS
  // Check that a hunting reader is idle
  always_ff @(posedge clk) begin
    assert (!(hunting && running)) else $error("play_port: the reader is hunting while it runs");
  end
`endif

endmodule
