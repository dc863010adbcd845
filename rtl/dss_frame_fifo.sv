// Two-clock frame FIFO of one channel, from the fetch region to the channel transmit clock.
module dss_frame_fifo (
  // WRITE SIDE
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_sees_rd_rst_n,
  input  logic        wr_en,
  input  logic [63:0] wr_data,
  input  logic        wr_hold,
  input  logic [6:0]  wr_hold_ptr,
  output logic [6:0]  wr_ptr,
  output logic [6:0]  wr_read_ptr,
  output logic        wr_busy,

  // READ SIDE
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_sees_wr_rst_n,
  input  logic        fifo_rd_en,
  output logic [63:0] fifo_rd_data,
  output logic [6:0]  fifo_words
);

  localparam int RESET_DELAY = 8;

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] gray);
    logic [6:0] value;
    value[6] = gray[6];
    for (int i = 5; i >= 0; i--)
      value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  logic                   wr_reset;
  logic [RESET_DELAY-1:0] wr_reset_history;
  logic                   wr_flushing;
  logic [6:0]             wr_ptr_q;
  logic [6:0]             publish_q;
  logic [6:0]             publish_gray_q;
  logic [6:0]             read_gray_sync;
  logic [6:0]             read_ptr_q;
  logic                   publish_step;
  logic                   write_word;
  logic                   rd_reset;
  logic [2:0]             rd_reset_history;
  logic [6:0]             write_gray_sync;
  logic [6:0]             write_ptr_q;
  logic [6:0]             rd_ptr_q;
  logic [6:0]             rd_gray_q;
  logic                   rd_waiting_q;
  logic                   rd_word;
  logic [6:0]             words;

  // WRITE SIDE
  assign wr_reset    = ~(wr_rst_n & wr_sees_rd_rst_n);
  assign wr_flushing = wr_reset | (|wr_reset_history);
  assign write_word  = wr_en & ~wr_reset;

  // The published pointer is cleared only RESET_DELAY cycles into a write-side reset, so that after a core reset
  // the channel side is already in reset when the Gray bus jumps. It moves by one per cycle otherwise.
  always_ff @(posedge wr_clk) begin
    wr_reset_history <= {wr_reset_history[RESET_DELAY-2:0], wr_reset};
  end

  assign publish_step = ~wr_flushing
                      & (publish_q != wr_ptr_q)
                      & ~(wr_hold & (publish_q == wr_hold_ptr));

  always_ff @(posedge wr_clk) begin
    if (wr_reset)
      wr_ptr_q <= '0;
    else if (write_word)
      wr_ptr_q <= wr_ptr_q + 7'd1;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_reset_history[RESET_DELAY-1])
      publish_q <= '0;
    else if (publish_step)
      publish_q <= publish_q + 7'd1;
  end

  always_ff @(posedge wr_clk) begin
    publish_gray_q <= to_gray(publish_q);
  end

  dss_sync #(.WIDTH(7)) u_sync_read_ptr (
    .clk   (wr_clk),
    .rst_n (~wr_reset),
    .d     (rd_gray_q),
    .q     (read_gray_sync)
  );

  always_ff @(posedge wr_clk) begin
    if (wr_reset)
      read_ptr_q <= '0;
    else
      read_ptr_q <= from_gray(read_gray_sync);
  end

  assign wr_ptr      = wr_ptr_q;
  assign wr_read_ptr = read_ptr_q;
  assign wr_busy     = wr_flushing | (publish_q != wr_ptr_q);

  // MEMORY
  dss_rf_64x64_2clk u_memory (
    .wclk  (wr_clk),
    .wen   (write_word),
    .waddr (wr_ptr_q[5:0]),
    .wdata (wr_data),
    .wmask ({64{1'b1}}),
    .rclk  (rd_clk),
    .ren   (rd_word),
    .raddr (rd_ptr_q[5:0]),
    .rdata (fifo_rd_data)
  );

  // READ SIDE
  assign rd_reset = ~(rd_rst_n & rd_sees_wr_rst_n);

  dss_sync #(.WIDTH(7)) u_sync_write_ptr (
    .clk   (rd_clk),
    .rst_n (~rd_reset),
    .d     (publish_gray_q),
    .q     (write_gray_sync)
  );

  always_ff @(posedge rd_clk) begin
    if (rd_reset)
      write_ptr_q <= '0;
    else
      write_ptr_q <= from_gray(write_gray_sync);
  end

  always_ff @(posedge rd_clk) begin
    rd_reset_history <= {rd_reset_history[1:0], rd_reset};
  end

  // After a reset the channel side waits until it has seen the write side publish zero. The write side may clear
  // its pointer later than this side leaves reset, and the stale pointer would show old words.
  always_ff @(posedge rd_clk) begin
    if (rd_reset)
      rd_waiting_q <= 1'b1;
    else if ((rd_reset_history == 3'b000) && (write_ptr_q == 7'd0))
      rd_waiting_q <= 1'b0;
  end

  assign words      = rd_waiting_q ? 7'd0 : (write_ptr_q - rd_ptr_q);
  assign fifo_words = words;
  assign rd_word    = fifo_rd_en & (words != 7'd0) & ~rd_reset;

  always_ff @(posedge rd_clk) begin
    if (rd_reset)
      rd_ptr_q <= '0;
    else if (rd_word)
      rd_ptr_q <= rd_ptr_q + 7'd1;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_reset)
      rd_gray_q <= '0;
    else
      rd_gray_q <= to_gray(rd_ptr_q);
  end

endmodule
