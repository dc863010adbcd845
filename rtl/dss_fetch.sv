// Frame fetch from the packet buffer into the two channel FIFOs.
module dss_fetch (
  input  logic              clk,
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic [1:0]        channel_rst_n,

  // JOBS
  input  logic              job_valid,
  input  logic              job_channel,
  input  logic [7:0]        job_llid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       job_pointer,      // bits 3:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [10:0]       job_length,
  output logic [1:0]        job_room,
  output logic [1:0]        channel_in_reset,

  // PACKET BUFFER
  output logic              fetch_req_valid,
  input  logic              fetch_req_ready,
  output logic [31:0]       fetch_req_address,
  output logic [7:0]        fetch_req_length,
  output logic              fetch_req_channel,
  input  logic              fetch_rsp_valid,
  output logic              fetch_rsp_ready,
  input  logic [127:0]      fetch_rsp_data,
  input  logic              fetch_rsp_channel,

  // FRAME FIFOS
  output logic [1:0]        fifo_wr_en,
  output logic [1:0][63:0]  fifo_wr_data,
  output logic [1:0]        fifo_wr_hold,
  output logic [1:0][6:0]   fifo_wr_hold_ptr,
  input  logic [1:0][6:0]   fifo_wr_ptr,
  input  logic [1:0][6:0]   fifo_wr_read_ptr,
  input  logic [1:0]        fifo_wr_busy,

  output logic              fetch_busy
);

  localparam int FIFO_WORDS    = 64;
  localparam int RELEASE_DELAY = 64;
  localparam int FLUSH_CYCLES  = 128;
  localparam int POOL_DEPTH    = 14;

  // JOB INPUT STAGE
  // This stage runs on the ungated clock. A job arrives with no warning, and fetch_busy opens the fetch clock
  // only from the next cycle, when the job is taken from here.
  logic        job_valid_q;
  logic        job_channel_q;
  logic [7:0]  job_llid_q;
  logic [27:0] job_address_q;
  logic [10:0] job_length_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      job_valid_q <= 1'b0;
    else
      job_valid_q <= job_valid;
  end

  always_ff @(posedge core_clk) begin
    if (job_valid) begin
      job_channel_q <= job_channel;
      job_llid_q    <= job_llid;
      job_address_q <= job_pointer[31:4];
      job_length_q  <= job_length;
    end
  end

  // SHARED STATE
  logic [6:0]  now_q;                 // time base of the header release
  logic        req_valid_q;
  logic        req_channel_q;
  logic [27:0] req_address_q;
  logic [7:0]  req_bytes_q;
  logic [4:0]  req_words_q;
  logic [3:0]  req_beats_q;
  logic        req_first_q;
  logic [7:0]  req_llid_q;
  logic [10:0] req_length_q;
  logic        last_channel_q;
  logic        rsp_ready_q;

  logic [1:0]  channel_ok;
  logic [1:0]  channel_live;
  logic [1:0]  flushing;
  logic [1:0]  eligible;
  logic [1:0]  channel_busy;
  logic [1:0]  skid_pop;
  logic [1:0]  beat_keep_channel;
  logic [1:0][3:0] head_index;
  logic [1:0]  req_here;
  logic        req_free;
  logic        req_load;
  logic        req_load_channel;
  logic        req_take;
  logic        req_withdraw;
  logic        beat;

  logic [1:0][27:0] next_address;
  logic [1:0][7:0]  next_bytes;
  logic [1:0][4:0]  next_words;
  logic [1:0][3:0]  next_beats;
  logic [1:0]       next_first;
  logic [1:0][7:0]  next_llid;
  logic [1:0][10:0] next_length;

  assign req_take = req_valid_q & fetch_req_ready;
  assign beat     = fetch_rsp_valid & rsp_ready_q;

  // RETURN DATA ISOLATION
  // The return bus fans out to both skid buffers. It is held at zero between beats, so that data left on the idle
  // bus does not toggle that fan-out. The AND gates are library cells, because synthesis may drop plain logic whose
  // output is only read while valid is high.
  logic [127:0] rsp_data;

  for (genvar bit_index = 0; bit_index < 128; bit_index++) begin : g_rsp_isolate
    AND2x2_ASAP7_75t_R u_and (
      .A (fetch_rsp_data[bit_index]),
      .B (fetch_rsp_valid),
      .Y (rsp_data[bit_index])
    );
  end

  // Cycles with fetch_rsp_ready low are not counted, as for the read latency.
  always_ff @(posedge clk) begin
    if (!rst_n)
      now_q <= '0;
    else if (rsp_ready_q)
      now_q <= now_q + 7'd1;
  end

  // SKID POOL
  // Fourteen 128-bit entries hold the returned beats of both channels until their width converters take them. Each
  // channel keeps the indices of its entries in arrival order. Every beat is written into the lowest free entry,
  // so the request handshake stays off the enables of the data registers; a discarded beat is not allocated and
  // the entry stays free. An entry is freed when its converter has written both halves, or when its channel is
  // reset.
  logic [127:0]            pool_data_q [POOL_DEPTH];
  logic [POOL_DEPTH-1:0]   pool_busy_q;
  logic [POOL_DEPTH-1:0]   pool_owner_q;
  logic [POOL_DEPTH-1:0]   pool_busy_after_pop;
  logic [POOL_DEPTH-1:0]   pool_pop_hit;
  logic [3:0]              pool_write_index;
  logic [3:0]              pool_used_after_pop;
  logic                    pool_keep;

  always_comb begin
    pool_write_index = '0;
    for (int e = POOL_DEPTH - 1; e >= 0; e--)
      if (!pool_busy_q[e])
        pool_write_index = 4'(e);
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < POOL_DEPTH; e++)
      if (beat && (pool_write_index == 4'(e)))
        pool_data_q[e] <= rsp_data;
  end

  assign pool_keep = |beat_keep_channel;

  always_comb begin
    for (int e = 0; e < POOL_DEPTH; e++)
      pool_pop_hit[e] = (skid_pop[0] & (head_index[0] == 4'(e))) | (skid_pop[1] & (head_index[1] == 4'(e)));
  end

  assign pool_busy_after_pop = pool_busy_q & ~pool_pop_hit;

  always_ff @(posedge clk) begin
    for (int e = 0; e < POOL_DEPTH; e++) begin
      if (!rst_n)
        pool_busy_q[e] <= 1'b0;
      else if (pool_keep && (pool_write_index == 4'(e)))
        pool_busy_q[e] <= 1'b1;
      else if (pool_pop_hit[e] || !channel_live[pool_owner_q[e]])
        pool_busy_q[e] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < POOL_DEPTH; e++)
      if (pool_keep && (pool_write_index == 4'(e)))
        pool_owner_q[e] <= beat_keep_channel[1];
  end

  always_comb begin
    pool_used_after_pop = '0;
    for (int e = 0; e < POOL_DEPTH; e++)
      pool_used_after_pop = pool_used_after_pop + 4'(pool_busy_after_pop[e]);
  end

  // PER CHANNEL
  for (genvar c = 0; c < 2; c++) begin : g_channel

    logic reset_n;

    assign reset_n         = rst_n & channel_rst_n[c];
    assign channel_live[c] = reset_n;
    assign req_here[c]     = req_valid_q & (req_channel_q == 1'(c));

    // FLUSH WINDOW
    // Reads issued before a reset may still return up to 64 cycles of latency plus the beats queued ahead of them,
    // so returns are discarded and no read is issued for 128 cycles after release.
    logic [7:0] flush_count_q;

    always_ff @(posedge clk) begin
      if (!reset_n)
        flush_count_q <= 8'(FLUSH_CYCLES);
      else if (flush_count_q != 8'd0)
        flush_count_q <= flush_count_q - 8'd1;
    end

    assign flushing[c]   = flush_count_q != 8'd0;
    assign channel_ok[c] = reset_n & ~flushing[c];

    // JOB QUEUE
    logic [7:0]  queue_llid_q    [8];
    logic [27:0] queue_address_q [8];
    logic [10:0] queue_length_q  [8];
    logic [3:0]  queue_write_q;
    logic [3:0]  queue_read_q;
    logic [3:0]  queue_count;
    logic [3:0]  queue_count_next;
    logic        queue_push;
    logic        queue_pop;
    logic        room_q;

    assign queue_count = queue_write_q - queue_read_q;
    assign queue_push  = job_valid_q & (job_channel_q == 1'(c)) & channel_ok[c];

    always_ff @(posedge clk) begin
      if (!reset_n)
        queue_write_q <= '0;
      else if (queue_push)
        queue_write_q <= queue_write_q + 4'd1;
    end

    always_ff @(posedge clk) begin
      if (queue_push) begin
        queue_llid_q[queue_write_q[2:0]]    <= job_llid_q;
        queue_address_q[queue_write_q[2:0]] <= job_address_q;
        queue_length_q[queue_write_q[2:0]]  <= job_length_q;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n)
        queue_read_q <= '0;
      else if (queue_pop)
        queue_read_q <= queue_read_q + 4'd1;
    end

    // The job now in the input stage is counted, so 4 more fit behind it.
    assign queue_count_next = queue_count + 4'(queue_push) - 4'(queue_pop);

    always_ff @(posedge clk) begin
      if (!reset_n)
        room_q <= 1'b0;
      else
        room_q <= (queue_count_next + 4'(job_valid & (job_channel == 1'(c)))) <= 4'd4;
    end

    assign job_room[c] = room_q;

    // CURRENT FRAME
    logic        frame_active_q;
    logic        frame_first_q;
    logic [27:0] frame_address_q;
    logic [10:0] frame_remaining_q;
    logic [7:0]  frame_llid_q;
    logic [10:0] frame_length_q;
    logic        frame_last;
    logic        load_here;

    assign queue_pop  = ~frame_active_q & (queue_count != 4'd0) & channel_ok[c];
    assign load_here  = req_load & (req_load_channel == 1'(c));
    assign frame_last = frame_remaining_q <= 11'd128;

    always_ff @(posedge clk) begin
      if (!reset_n)
        frame_active_q <= 1'b0;
      else if (queue_pop)
        frame_active_q <= 1'b1;
      else if (load_here & frame_last)
        frame_active_q <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (queue_pop) begin
        frame_first_q     <= 1'b1;
        frame_address_q   <= queue_address_q[queue_read_q[2:0]];
        frame_remaining_q <= queue_length_q[queue_read_q[2:0]];
        frame_llid_q      <= queue_llid_q[queue_read_q[2:0]];
        frame_length_q    <= queue_length_q[queue_read_q[2:0]];
      end else if (load_here) begin
        frame_first_q     <= 1'b0;
        frame_address_q   <= frame_address_q + 28'd8;
        frame_remaining_q <= frame_remaining_q - 11'(next_bytes[c]);
      end
    end

    // NEXT REQUEST
    logic [4:0] need;
    logic [6:0] allocated_q;
    logic [6:0] used;
    logic       room_ok;
    logic       track_ok;
    logic       frames_ok;

    assign next_bytes[c]   = frame_last ? frame_remaining_q[7:0] : 8'd128;
    assign next_words[c]   = 5'((9'(next_bytes[c]) + 9'd7) >> 3);
    assign next_beats[c]   = 4'((9'(next_bytes[c]) + 9'd15) >> 4);
    assign next_first[c]   = frame_first_q;
    assign next_address[c] = frame_address_q;
    assign next_llid[c]    = frame_llid_q;
    assign next_length[c]  = frame_length_q;

    assign need    = next_words[c] + 5'(frame_first_q);
    assign used    = allocated_q - fifo_wr_read_ptr[c];
    assign room_ok = (8'(used) + 8'(need)) <= 8'(FIFO_WORDS);

    always_ff @(posedge clk) begin
      if (!reset_n)
        allocated_q <= '0;
      else if (load_here)
        allocated_q <= allocated_q + 7'(need);
    end

    // REQUEST TRACKING
    logic [4:0] track_words_q [8];
    logic       track_first_q [8];
    logic [3:0] track_write_q;
    logic [3:0] track_read_q;
    logic [3:0] track_count;
    logic       take_here;
    logic       track_pop;

    assign take_here   = req_take & req_here[c] & reset_n;
    assign track_count = track_write_q - track_read_q;
    assign track_ok    = (track_count + 4'(req_here[c])) < 4'd8;

    always_ff @(posedge clk) begin
      if (!reset_n)
        track_write_q <= '0;
      else if (take_here)
        track_write_q <= track_write_q + 4'd1;
    end

    always_ff @(posedge clk) begin
      if (take_here) begin
        track_words_q[track_write_q[2:0]] <= req_words_q;
        track_first_q[track_write_q[2:0]] <= req_first_q;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n)
        track_read_q <= '0;
      else if (track_pop)
        track_read_q <= track_read_q + 4'd1;
    end

    // OUTSTANDING BEATS
    // A beat for a channel with nothing outstanding is discarded, so a stray return cannot shift the frame data. A
    // request taken at the same edge counts as outstanding, because its first beat may come with zero latency.
    logic [5:0] outstanding_q;
    logic       beat_here;
    logic       beat_keep;

    assign beat_here = beat & (fetch_rsp_channel == 1'(c));
    assign beat_keep = beat_here & channel_ok[c] & ((outstanding_q != 6'd0) | take_here);

    always_ff @(posedge clk) begin
      if (!reset_n)
        outstanding_q <= '0;
      else
        outstanding_q <= outstanding_q + (take_here ? 6'(req_beats_q) : 6'd0) - 6'(beat_keep);
    end

    // ENTRY ORDER
    // The pool indices of the channel's kept beats, oldest first.
    logic [3:0] order_q [POOL_DEPTH];
    logic [3:0] order_write_q;
    logic [3:0] order_read_q;
    logic [3:0] skid_count_q;

    assign beat_keep_channel[c] = beat_keep;
    assign head_index[c]        = order_q[order_read_q];

    always_ff @(posedge clk) begin
      if (beat_keep)
        order_q[order_write_q] <= pool_write_index;
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        order_write_q <= '0;
        order_read_q  <= '0;
        skid_count_q  <= '0;
      end else begin
        if (beat_keep)
          order_write_q <= (order_write_q == 4'(POOL_DEPTH - 1)) ? 4'd0 : order_write_q + 4'd1;
        if (skid_pop[c])
          order_read_q <= (order_read_q == 4'(POOL_DEPTH - 1)) ? 4'd0 : order_read_q + 4'd1;
        skid_count_q <= skid_count_q + 4'(beat_keep) - 4'(skid_pop[c]);
      end
    end

    // FRAME RECORDS
    // One record per frame from its first read to its release: the time of that read and the FIFO position of
    // its header word.
    logic [6:0]  record_stamp_q  [8];
    logic [7:0]  record_llid_q   [8];
    logic [10:0] record_length_q [8];
    logic [6:0]  record_pos_q    [8];
    logic [3:0]  record_push_q;
    logic [3:0]  record_header_q;
    logic [3:0]  record_mature_q;
    logic [3:0]  unmatured;
    logic [3:0]  unwritten;
    logic [3:0]  record_count;
    logic [6:0]  elapsed;
    logic        record_push;
    logic        header_write;

    assign record_push  = take_here & req_first_q;
    assign unmatured    = record_push_q - record_mature_q;
    assign unwritten    = record_push_q - record_header_q;
    assign record_count = (unmatured > unwritten) ? unmatured : unwritten;
    assign frames_ok    = ~frame_first_q | ((record_count + 4'(req_here[c] & req_first_q)) < 4'd8);
    assign elapsed      = now_q - record_stamp_q[record_mature_q[2:0]];

    always_ff @(posedge clk) begin
      if (record_push) begin
        record_stamp_q[record_push_q[2:0]]  <= now_q;
        record_llid_q[record_push_q[2:0]]   <= req_llid_q;
        record_length_q[record_push_q[2:0]] <= req_length_q;
      end
    end

    always_ff @(posedge clk) begin
      if (header_write)
        record_pos_q[record_header_q[2:0]] <= fifo_wr_ptr[c];
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        record_push_q   <= '0;
        record_header_q <= '0;
        record_mature_q <= '0;
      end else begin
        if (record_push)
          record_push_q <= record_push_q + 4'd1;
        if (header_write)
          record_header_q <= record_header_q + 4'd1;
        if ((unmatured != 4'd0) && (elapsed >= 7'(RELEASE_DELAY)))
          record_mature_q <= record_mature_q + 4'd1;
      end
    end

    // The oldest frame still inside its 64 cycles holds the published pointer at its header, once that is written.
    assign fifo_wr_hold[c]     = unmatured > unwritten;
    assign fifo_wr_hold_ptr[c] = record_pos_q[record_mature_q[2:0]];

    // FIFO WRITER
    // Header word first, then the data words of each request in order, two per beat. A request with an odd word
    // count ends on the lower half of its last beat.
    logic [4:0]   word_index_q;
    logic         header_done_q;
    logic         head_first;
    logic [4:0]   head_words;
    logic         data_write;
    logic         last_word;
    logic [127:0] skid_head;
    logic [63:0]  header_word;

    assign head_first   = track_first_q[track_read_q[2:0]];
    assign head_words   = track_words_q[track_read_q[2:0]];

    always_comb begin
      skid_head = pool_data_q[0];
      for (int i = 1; i < POOL_DEPTH; i++)
        if (head_index[c] == 4'(i))
          skid_head = pool_data_q[i];
    end

    assign header_write = reset_n & (track_count != 4'd0) & head_first & ~header_done_q;
    assign data_write   = reset_n & (track_count != 4'd0) & ~(head_first & ~header_done_q) & (skid_count_q != 4'd0);
    assign last_word    = word_index_q == (head_words - 5'd1);
    assign skid_pop[c]  = data_write & (word_index_q[0] | last_word);
    assign track_pop    = data_write & last_word;

    assign header_word = {40'd0,
                          record_llid_q[record_header_q[2:0]],
                          5'd0,
                          record_length_q[record_header_q[2:0]]};

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        word_index_q  <= '0;
        header_done_q <= 1'b0;
      end else if (track_pop) begin
        word_index_q  <= '0;
        header_done_q <= 1'b0;
      end else begin
        if (data_write)
          word_index_q <= word_index_q + 5'd1;
        if (header_write)
          header_done_q <= 1'b1;
      end
    end

    assign fifo_wr_en[c]   = header_write | data_write;
    assign fifo_wr_data[c] = header_write ? header_word
                           : word_index_q[0] ? skid_head[127:64] : skid_head[63:0];

    // REQUEST ELIGIBILITY
    assign eligible[c] = frame_active_q & channel_ok[c] & room_ok & track_ok & frames_ok;

    assign channel_in_reset[c] = ~reset_n | flushing[c];

    assign channel_busy[c] = flushing[c]
                           | frame_active_q
                           | (queue_count != 4'd0)
                           | (track_count != 4'd0)
                           | (record_count != 4'd0)
                           | (outstanding_q != 6'd0)
                           | (skid_count_q != 4'd0)
                           | fifo_wr_busy[c];

  end

  // REQUEST PORT
  // One request register for both channels. Channels alternate when both are eligible. A request whose channel
  // enters reset before it is taken is withdrawn.
  assign req_free         = ~req_valid_q | fetch_req_ready;
  assign req_load         = req_free & (|eligible);
  assign req_load_channel = (&eligible) ? ~last_channel_q : eligible[1];
  assign req_withdraw     = req_valid_q & ~channel_live[req_channel_q];

  always_ff @(posedge clk) begin
    if (!rst_n)
      req_valid_q <= 1'b0;
    else if (req_load)
      req_valid_q <= 1'b1;
    else if (req_take | req_withdraw)
      req_valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_channel_q <= 1'b0;
    else if (req_load)
      last_channel_q <= req_load_channel;
  end

  always_ff @(posedge clk) begin
    if (req_load) begin
      req_channel_q <= req_load_channel;
      req_address_q <= next_address[req_load_channel];
      req_bytes_q   <= next_bytes[req_load_channel];
      req_words_q   <= next_words[req_load_channel];
      req_beats_q   <= next_beats[req_load_channel];
      req_first_q   <= next_first[req_load_channel];
      req_llid_q    <= next_llid[req_load_channel];
      req_length_q  <= next_length[req_load_channel];
    end
  end

  assign fetch_req_valid   = req_valid_q;
  assign fetch_req_address = {req_address_q, 4'd0};
  assign fetch_req_length  = req_bytes_q;
  assign fetch_req_channel = req_channel_q;

  // RETURN PORT
  // Ready is registered, so it is high when the pool will have a free entry after this edge, judged as if every
  // beat were kept. The beat selects between two comparisons made without it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      rsp_ready_q <= 1'b0;
    else
      rsp_ready_q <= beat ? (pool_used_after_pop <= 4'(POOL_DEPTH - 2))
                          : (pool_used_after_pop <= 4'(POOL_DEPTH - 1));
  end

  assign fetch_rsp_ready = rsp_ready_q;

  // CLOCK ENABLE
  // The clock and reset unit keeps the region clocked while either channel is in reset. Busy covers the flush
  // after release and every job, read and word still in the unit.
  assign fetch_busy = job_valid | req_valid_q | (|channel_busy);

endmodule
