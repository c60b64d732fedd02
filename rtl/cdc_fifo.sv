// Two-clock FIFO, 64 words

module cdc_fifo #(
  parameter int WIDTH = 128
) (
  // write side
  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             write_request,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  output logic             write_stopped,
  output logic [6:0]       write_count,
  output logic [6:0]       write_base,

  // read side
  input  logic             read_clk,
  input  logic             read_rst,
  input  logic             read_request,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty,
  output logic             read_stopped,
  output logic             read_restart,
  output logic [6:0]       read_level
);

  localparam int BANKS = (WIDTH + 63) / 64;

  function automatic logic [6:0] gray_to_binary(logic [6:0] gray);
    for (int i = 0; i < 7; i++) begin
      gray_to_binary[i] = ^(gray >> i);
    end
  endfunction

  logic       write_en;
  logic [6:0] write_pointer;
  logic [6:0] write_pointer_next;
  logic [6:0] write_gray;
  logic [6:0] write_gray_sync;
  logic       write_clear;
  logic       write_request_out;
  logic       write_acknowledge;
  logic [6:0] read_pointer_sync;

  logic       read_en;
  logic [6:0] read_pointer;
  logic [6:0] read_pointer_next;
  logic [6:0] read_gray;
  logic [6:0] read_gray_sync;
  logic       read_clear;
  logic       read_request_out;
  logic       read_acknowledge;
  logic [6:0] write_pointer_sync;

  // Reset handshake, one side in each clock
  fifo_reset_handshake write_handshake (
    .clk                (write_clk),
    .local_rst          (write_rst),
    .remote_request     (read_request_out),
    .remote_acknowledge (read_acknowledge),
    .request            (write_request_out),
    .acknowledge        (write_acknowledge),
    .stopped            (write_stopped),
    .clear              (write_clear)
  );

  fifo_reset_handshake read_handshake (
    .clk                (read_clk),
    .local_rst          (read_rst),
    .remote_request     (write_request_out),
    .remote_acknowledge (write_acknowledge),
    .request            (read_request_out),
    .acknowledge        (read_acknowledge),
    .stopped            (read_stopped),
    .clear              (read_clear)
  );

  // Synchronize the Gray pointers
  sync_2ff #(
    .WIDTH (7)
  ) read_gray_to_write (
    .clk (write_clk),
    .rst (1'b0),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  sync_2ff #(
    .WIDTH (7)
  ) write_gray_to_read (
    .clk (read_clk),
    .rst (1'b0),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  // Write pointer
  assign write_full         = write_gray == {~read_gray_sync[6:5], read_gray_sync[4:0]};
  assign write_en           = write_request && !write_full && !write_stopped;
  assign write_pointer_next = write_pointer + 7'd1;

  // Keep the pointer and Gray registers apart. Their top bits are equal, and
  // a merged register would feed the synchronizer under the pointer's name.
  (* keep *)
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_en) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  assign write_count = write_pointer;

  // Base of the write side's window: the synchronized read pointer minus one, registered once more so that
  // the Gray decode ends at a register. The base is one write clock older than the synchronizer's output and
  // never ahead of the read pointer.
  assign read_pointer_sync = gray_to_binary(read_gray_sync);

  always_ff @(posedge write_clk) begin
    write_base <= read_pointer_sync - 7'd1;
  end

  // Read pointer
  assign read_empty        = read_stopped || read_gray == write_gray_sync;
  assign read_en           = read_request && !read_empty;
  assign read_pointer_next = read_pointer + 7'd1;

  (* keep *)
  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_en) begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Mark the read side leaving the handshake
  logic read_stopped_last;

  always_ff @(posedge read_clk) begin
    read_stopped_last <= read_stopped;
  end

  assign read_restart = read_stopped_last && !read_stopped;

  // Fill level seen from the read side
  assign write_pointer_sync = gray_to_binary(write_gray_sync);
  assign read_level         = write_pointer_sync - read_pointer;

  // Storage, one word across the banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    localparam int LOW  = 64 * bank;
    localparam int BITS = (WIDTH - LOW) < 64 ? (WIDTH - LOW) : 64;

    regfile_64x64 #(
      .WIDTH (BITS)
    ) storage (
      .write_clk  (write_clk),
      .write_en   (write_en),
      .write_addr (write_pointer[5:0]),
      .write_data (write_data[LOW +: BITS]),
      .read_clk   (read_clk),
      .read_en    (read_en),
      .read_addr  (read_pointer[5:0]),
      .read_data  (read_data[LOW +: BITS])
    );
  end

endmodule
