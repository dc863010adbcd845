// Queue of pending grants, one ring per channel in a shared register file.
module dss_gate_queue (
  input  logic        clk,
  input  logic        rst_n,

  // GRANT PORT
  input  logic        gate_req_valid,
  output logic        gate_req_ready,
  input  logic [63:0] gate_req_data,
  output logic        event_grant_accepted,

  // HAND-OVER
  output logic [1:0]  grant_load,
  output logic [63:0] grant_load_data,
  input  logic [1:0]  grant_load_ready
);

  localparam int CHANNEL_BIT = 56;

  logic [1:0][5:0] write_index_q;       // ring pointers, bit 5 is the wrap bit
  logic [1:0][5:0] read_index_q;
  logic [1:0][5:0] count;
  logic [1:0]      count_full_next;
  logic            ready_q;
  logic            take;
  logic            take_channel;
  logic [1:0]      eligible;
  logic            fetch;
  logic            fetch_channel;
  logic            last_channel_q;
  logic            pending_q;         // macro read in flight
  logic            pending_channel_q;
  logic            event_q;
  logic [63:0]     read_data;

  // GRANT PORT
  assign take         = gate_req_valid & ready_q;
  assign take_channel = gate_req_data[CHANNEL_BIT];

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_index_q <= '0;
    else if (take)
      write_index_q[take_channel] <= write_index_q[take_channel] + 6'd1;
  end

  // Ready is registered, so it must leave room in both rings for a grant of either channel.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      count[c]           = write_index_q[c] - read_index_q[c];
      // Both compares use the registered indices, so the late take only selects between them.
      count_full_next[c] = (take && take_channel == 1'(c)) ? (count[c] >= 6'd31) : (count[c] >= 6'd32);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= ~(|count_full_next);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      event_q <= 1'b0;
    else
      event_q <= take;
  end

  assign gate_req_ready       = ready_q;
  assign event_grant_accepted = event_q;

  // READ OUT
  // A channel is read only while its hand-over is free and no read for it is in flight. The ring is known
  // non-empty from registered pointers, so a read never meets the write of the same entry.
  always_comb begin
    for (int c = 0; c < 2; c++)
      eligible[c] = (count[c] != 6'd0) & grant_load_ready[c] & ~(pending_q & (pending_channel_q == 1'(c)));
  end

  assign fetch         = |eligible;
  assign fetch_channel = (&eligible) ? ~last_channel_q : eligible[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index_q   <= '0;
      last_channel_q <= 1'b0;
    end else if (fetch) begin
      read_index_q[fetch_channel] <= read_index_q[fetch_channel] + 6'd1;
      last_channel_q              <= fetch_channel;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending_q <= 1'b0;
    else
      pending_q <= fetch;
  end

  always_ff @(posedge clk) begin
    pending_channel_q <= fetch_channel;
  end

  dss_rf_64x64 u_memory (
    .clk   (clk),
    .ren   (fetch),
    .raddr ({fetch_channel, read_index_q[fetch_channel][4:0]}),
    .rdata (read_data),
    .wen   (take),
    .waddr ({take_channel, write_index_q[take_channel][4:0]}),
    .wdata (gate_req_data),
    .wmask ({64{1'b1}})
  );

  // HAND-OVER
  // A channel reset that starts while its read is in flight drops that grant, as a grant in hand-over.
  assign grant_load[0]   = pending_q & ~pending_channel_q;
  assign grant_load[1]   = pending_q & pending_channel_q;
  assign grant_load_data = read_data;

endmodule
