module harwich_dss_tb;
  import tb_pkg::*;

  // CLOCKS AND RESETS
  logic test_mode = 1'b0;
  logic core_clk;
  logic tx0_clk;
  logic tx1_clk;
  logic ref_clk;
  logic core_rst_n;
  logic axi_rst_n;
  logic tx0_rst_n;
  logic tx1_rst_n;
  logic ref_rst_n;

  // DESIGN PORTS
  logic [11:0]  scan_out;
  logic         desc_valid;
  logic         desc_ready;
  logic [63:0]  desc_data;
  logic         fetch_req_valid;
  logic         fetch_req_ready;
  logic [31:0]  fetch_req_address;
  logic [7:0]   fetch_req_length;
  logic         fetch_req_channel;
  logic         fetch_rsp_valid;
  logic         fetch_rsp_ready;
  logic [127:0] fetch_rsp_data;
  logic         fetch_rsp_channel;
  logic         gate_req_valid;
  logic         gate_req_ready;
  logic [63:0]  gate_req_data;
  logic [63:0]  ch0_txd;
  logic [7:0]   ch0_txc;
  logic [63:0]  ch1_txd;
  logic [7:0]   ch1_txc;
  logic         axi_clk_out;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  tb_clock_reset u_clocks (
    .core_clk   (core_clk),
    .tx0_clk    (tx0_clk),
    .tx1_clk    (tx1_clk),
    .ref_clk    (ref_clk),
    .core_rst_n (core_rst_n),
    .axi_rst_n  (axi_rst_n),
    .tx0_rst_n  (tx0_rst_n),
    .tx1_rst_n  (tx1_rst_n),
    .ref_rst_n  (ref_rst_n)
  );

  harwich_dss dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ref_clk           (ref_clk),
    .ref_rst_n         (ref_rst_n),
    .test_mode         (test_mode),
    .scan_en           (1'b0),
    .scan_in           (12'd0),
    .scan_out          (scan_out),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_data         (desc_data),
    .fetch_req_valid   (fetch_req_valid),
    .fetch_req_ready   (fetch_req_ready),
    .fetch_req_address (fetch_req_address),
    .fetch_req_length  (fetch_req_length),
    .fetch_req_channel (fetch_req_channel),
    .fetch_rsp_valid   (fetch_rsp_valid),
    .fetch_rsp_ready   (fetch_rsp_ready),
    .fetch_rsp_data    (fetch_rsp_data),
    .fetch_rsp_channel (fetch_rsp_channel),
    .gate_req_valid    (gate_req_valid),
    .gate_req_ready    (gate_req_ready),
    .gate_req_data     (gate_req_data),
    .tx0_clk           (tx0_clk),
    .tx0_rst_n         (tx0_rst_n),
    .ch0_txd           (ch0_txd),
    .ch0_txc           (ch0_txc),
    .tx1_clk           (tx1_clk),
    .tx1_rst_n         (tx1_rst_n),
    .ch1_txd           (ch1_txd),
    .ch1_txc           (ch1_txc),
    .axi_clk_out       (axi_clk_out),
    .axi_rst_n         (axi_rst_n),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp)
  );

  // BENCH COMPONENTS
  tb_desc_source u_desc (
    .core_clk   (core_clk),
    .desc_ready (desc_ready),
    .desc_valid (desc_valid),
    .desc_data  (desc_data)
  );

  tb_packet_buffer u_buffer (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .fetch_req_valid   (fetch_req_valid),
    .fetch_req_ready   (fetch_req_ready),
    .fetch_req_address (fetch_req_address),
    .fetch_req_length  (fetch_req_length),
    .fetch_req_channel (fetch_req_channel),
    .fetch_rsp_valid   (fetch_rsp_valid),
    .fetch_rsp_ready   (fetch_rsp_ready),
    .fetch_rsp_data    (fetch_rsp_data),
    .fetch_rsp_channel (fetch_rsp_channel)
  );

  tb_grant_source u_grants (
    .core_clk       (core_clk),
    .gate_req_ready (gate_req_ready),
    .gate_req_valid (gate_req_valid),
    .gate_req_data  (gate_req_data)
  );

  tb_axi_master u_axi (
    .axi_clk     (axi_clk_out),
    .axi_rst_n   (axi_rst_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  tb_channel_monitor #(.CHANNEL(0)) u_monitor0 (
    .tx_clk   (tx0_clk),
    .tx_rst_n (tx0_rst_n),
    .txd      (ch0_txd),
    .txc      (ch0_txc)
  );

  tb_channel_monitor #(.CHANNEL(1)) u_monitor1 (
    .tx_clk   (tx1_clk),
    .tx_rst_n (tx1_rst_n),
    .txd      (ch1_txd),
    .txc      (ch1_txc)
  );

  tb_mpcp_time u_time (
    .ref_clk   (ref_clk),
    .ref_rst_n (ref_rst_n)
  );

  tb_gate_checker u_gates ();

  tb_scoreboard u_scoreboard (
    .core_clk          (core_clk),
    .axi_clk           (axi_clk_out),
    .core_rst_n        (core_rst_n),
    .axi_rst_n         (axi_rst_n),
    .tx0_rst_n         (tx0_rst_n),
    .tx1_rst_n         (tx1_rst_n),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_data         (desc_data),
    .gate_req_valid    (gate_req_valid),
    .gate_req_ready    (gate_req_ready),
    .gate_req_data     (gate_req_data),
    .fetch_req_valid   (fetch_req_valid),
    .fetch_req_ready   (fetch_req_ready),
    .fetch_req_address (fetch_req_address),
    .fetch_req_length  (fetch_req_length),
    .fetch_req_channel (fetch_req_channel),
    .fetch_rsp_ready   (fetch_rsp_ready),
    .axi_awready       (axi_awready),
    .axi_wready        (axi_wready),
    .axi_arready       (axi_arready)
  );


  tb_reset_timing u_timing (
    .core_clk          (core_clk),
    .axi_clk           (axi_clk_out),
    .tx0_clk           (tx0_clk),
    .tx1_clk           (tx1_clk),
    .ref_clk           (ref_clk),
    .core_rst_n        (core_rst_n),
    .axi_rst_n         (axi_rst_n),
    .tx0_rst_n         (tx0_rst_n),
    .tx1_rst_n         (tx1_rst_n),
    .ref_rst_n         (ref_rst_n),
    .ch0_txd           (ch0_txd),
    .ch0_txc           (ch0_txc),
    .ch1_txd           (ch1_txd),
    .ch1_txc           (ch1_txc),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .gate_req_valid    (gate_req_valid),
    .gate_req_ready    (gate_req_ready),
    .fetch_req_valid   (fetch_req_valid),
    .fetch_req_ready   (fetch_req_ready),
    .fetch_req_channel (fetch_req_channel),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_bvalid        (axi_bvalid),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp)
  );

  // RUN SETTINGS
  string   test_name = "workload";
  real     core_period = 1.25;
  real     sweep_ns = 400.0;
  realtime watchdog_ns = 0.0;
  int      pointer_index = 0;

  // REGISTER ACCESS
  // Table accesses go through one process, so the polling sequence exists once.
  typedef struct {
    int          table_number;
    int          index;
    bit          write;
    bit          data_loaded;      // TABLE_DATA already holds the word
    logic [63:0] word;
  } table_request_t;

  table_request_t table_queue[$];
  int             table_tickets = 0;
  int             tables_done = 0;
  logic [63:0]    table_results[int];

  task automatic table_access(input int table_number, input int index, input bit write, inout logic [63:0] word,
                              input bit data_loaded = 0);
    table_request_t request;
    int ticket;
    request.table_number = table_number;
    request.index = index;
    request.write = write;
    request.data_loaded = data_loaded;
    request.word = word;
    ticket = table_tickets;
    table_tickets++;
    table_queue.push_back(request);
    while (tables_done <= ticket)
      @(posedge core_clk);
    word = table_results[ticket];
    table_results.delete(ticket);
  endtask

  initial begin
    table_request_t request;
    logic [31:0]    command;
    logic [31:0]    status;
    realtime        issued;
    int             polls;
    forever begin
      while (table_queue.size() == 0)
        @(posedge core_clk);
      request = table_queue.pop_front();
      if (request.write && !request.data_loaded) begin
        u_axi.write_ok(ADDR_TABLE_LO, request.word[31:0]);
        u_axi.write_ok(ADDR_TABLE_HI, request.word[63:32]);
      end
      command = {15'd0, request.write, 6'd0, request.table_number[1:0], request.index[7:0]};
      u_axi.write_ok(ADDR_TABLE_CMD, command);
      issued = $realtime;
      polls = 0;
      do begin
        u_axi.read_ok(ADDR_TABLE_CMD, status);
        polls++;
        if (status[31] && u_axi.last_read_address_taken > issued + 64.0 * core_period) begin
          bench::fail($sformatf("table %0d access to %0d still busy 64 core cycles after it started",
                                request.table_number, request.index));
          break;
        end
      end while (status[31] && polls < 100);
      if ((status & 32'h0001_03FF) !== command)
        bench::fail($sformatf("TABLE_CMD reads %h after writing %h", status, command));
      if (!request.write) begin
        u_axi.read_ok(ADDR_TABLE_LO, request.word[31:0]);
        u_axi.read_ok(ADDR_TABLE_HI, request.word[63:32]);
      end
      table_results[tables_done] = request.word;
      tables_done++;
    end
  end

  function automatic logic [63:0] llid_word(int committed_rate, int peak_rate, int committed_burst, int peak_burst,
                                            int group, logic [1:0] mask);
    return {mask, 6'(group), 12'(peak_burst), 12'(committed_burst), 16'(peak_rate), 16'(committed_rate)};
  endfunction

  task automatic configure_llid(input int llid, input logic [63:0] word, input bit drains = 1, input bit data_loaded = 0);
    logic [63:0] value;
    value = word;
    table_access(0, llid, 1, value, data_loaded);
    bench::set_llid(llid, word, drains);
  endtask

  task automatic open_llid(input int llid, input logic [1:0] mask, input int group = 0);
    configure_llid(llid, llid_word(16'hFFFF, 16'hFFFF, 12'hFFF, 12'hFFF, group, mask));
  endtask

  task automatic configure_group(input int group, input int rate, input int burst);
    logic [63:0] value;
    value = {36'd0, 12'(burst), 16'(rate)};
    table_access(1, group, 1, value);
  endtask

  function automatic int rate_field(real gigabits);
    return int'(gigabits / 8.0 * sweep_ns * 16.0);
  endfunction

  // The channels take OLT_MAC, PHY_OFFSET and SYNC_TIME while disabled, so these are written with CTRL at 0.
  task automatic configure_common();
    u_axi.write_ok(ADDR_CTRL, 32'd0);
    olt_mac = {$urandom, $urandom};
    phy_offset = 16'($urandom);
    sync_time = 16'($urandom);
    u_axi.write_ok(ADDR_OLT_MAC_LO, olt_mac[31:0]);
    u_axi.write_ok(ADDR_OLT_MAC_HI, {16'd0, olt_mac[47:32]});
    u_axi.write_ok(ADDR_PHY_OFFSET, {16'd0, phy_offset});
    u_axi.write_ok(ADDR_SYNC_TIME, {16'd0, sync_time});
    configure_group(0, 16'hFFFF, 12'hFFF);
  endtask

  task automatic set_control(input bit scheduler, input bit channel0 = 1, input bit channel1 = 1);
    u_axi.write_ok(ADDR_CTRL, {29'd0, channel1, channel0, scheduler});
  endtask

  task automatic wait_sweeps(input int count);
    #(count * sweep_ns);
  endtask

  // TRAFFIC
  task automatic queue_frame(input int llid, input int length, input int priority_class = 0);
    logic [31:0] pointer;
    forever begin
      pointer = 32'h8A00_0000 + 32'(pointer_index) * 32'd2048 + 32'(16 * $urandom_range(2));
      pointer_index++;
      if ({bench::buffer_byte(pointer), bench::buffer_byte(pointer + 1), bench::buffer_byte(pointer + 2)} != 24'h0180C2)
        break;
    end
    pointer[3:0] = 4'($urandom);
    llid_in_source[llid]++;
    u_desc.send(bench::descriptor(llid, length, priority_class, pointer, 14'($urandom)));
  endtask

  task automatic queue_grant(input int channel, input int llid);
    logic [63:0] word;
    word = {$urandom, $urandom};
    word[56] = channel[0];
    word[55:48] = llid[7:0];
    u_grants.send(word);
  endtask

  function automatic int random_length(int minimum, int maximum);
    int pick;
    pick = $urandom_range(9);
    if (pick == 0)
      return minimum + $urandom_range(7);
    if (pick == 1)
      return maximum - $urandom_range(7);
    return $urandom_range(maximum, minimum);
  endfunction

  // Keeps every listed LLID with at least depth frames queued until the given time.
  task automatic keep_backlog(input int llids[$], input int minimum, input int maximum, input int depth,
                              input realtime stop_time);
    while ($realtime < stop_time) begin
      foreach (llids[i]) begin
        if (llid_waiting[llids[i]].size() + llid_in_source[llids[i]] < depth && u_desc.backlog() < 8)
          queue_frame(llids[i], random_length(minimum, maximum), $urandom_range(3));
      end
      #10.0;
    end
  endtask

  task automatic keep_grants(input int per_microsecond, input realtime stop_time);
    while ($realtime < stop_time) begin
      if (u_grants.backlog() < 4 && $urandom_range(999) < per_microsecond * 10)
        queue_grant($urandom_range(1), $urandom_range(255));
      #10.0;
    end
  endtask

  // DRAIN
  bit      drained = 1;
  realtime longest_stall = 0.0;

  function automatic real slowest_tx_period();
    return (u_clocks.tx0_period > u_clocks.tx1_period) ? u_clocks.tx0_period : u_clocks.tx1_period;
  endfunction

  // Longest time between two frame ends while work is open: the longest frame with its idle words, the header
  // release 64 cycles behind the first read plus 64 cycles for the request, and one sweep period for a pick
  // that a channel bucket denied. A GATE ends well within this, so waiting grants add nothing.
  function automatic realtime progress_limit();
    return real'(bench::line_words(2000)) * slowest_tx_period() + 128.0 * core_period + sweep_ns;
  endfunction

  function automatic realtime backlog_time();
    longint words[2];
    logic [63:0] word;
    for (int channel = 0; channel < 2; channel++) begin
      words[channel] = bench::open_words(channel);
      for (int i = 0; i <= u_desc.waiting.size(); i++) begin
        if (i == u_desc.waiting.size() && !desc_valid)
          break;
        word = (i == u_desc.waiting.size()) ? desc_data : u_desc.waiting[i];
        if (llid_mask[word[63:56]][channel])
          words[channel] += bench::line_words(int'(word[42:32]));
      end
      for (int i = 0; i < u_grants.backlog(); i++)
        words[channel] += bench::line_words(64);
    end
    return real'(words[0] > words[1] ? words[0] : words[1]) * slowest_tx_period();
  endfunction

  function automatic bit all_done();
    return u_desc.backlog() == 0 && u_grants.backlog() == 0 && bench::frames_outstanding() == 0
           && bench::grants_outstanding() == 0 && u_monitor0.between_frames() && u_monitor1.between_frames();
  endfunction

  // The drain lasts as long as the work left takes on the line. It fails when no frame or GATE ends on either
  // channel for progress_limit(), when a channel holds frames already read and ends none for that long, or when
  // it outlasts the line time of the backlog it started with. No idle word beyond the FEC rule may precede a
  // frame read long before.
  task automatic wait_drain();
    realtime started;
    realtime limit;
    realtime bound;
    realtime last_end;
    realtime since;
    bit      gap_check[2];
    string   reason;
    started = $realtime;
    bound = progress_limit();
    limit = backlog_time() + bound;
    gap_check[0] = u_monitor0.gap_check;
    gap_check[1] = u_monitor1.gap_check;
    u_monitor0.gap_check = 1;
    u_monitor1.gap_check = 1;
    reason = "";
    while (!all_done() && reason == "") begin
      #20.0;
      last_end = started;
      if (u_monitor0.last_completion > last_end)
        last_end = u_monitor0.last_completion;
      if (u_monitor1.last_completion > last_end)
        last_end = u_monitor1.last_completion;
      if ($realtime - last_end > longest_stall)
        longest_stall = $realtime - last_end;
      if ($realtime - last_end > bound)
        reason = $sformatf("no frame or GATE ended on either channel for %0.0f ns", bound);
      for (int channel = 0; channel < 2; channel++) begin
        if (channel_jobs[channel].size() == 0)
          continue;
        since = frames[channel_jobs[channel][0]].first_request_at;
        if ((channel == 0 ? u_monitor0.last_completion : u_monitor1.last_completion) > since)
          since = (channel == 0) ? u_monitor0.last_completion : u_monitor1.last_completion;
        if (started > since)
          since = started;
        if ($realtime - since > bound)
          reason = $sformatf("channel %0d holds %0d frames already read and ended none for %0.0f ns", channel,
                             channel_jobs[channel].size(), bound);
      end
      if ($realtime - started > limit)
        reason = $sformatf("drain still going after %0.0f ns, the line time of its backlog plus %0.0f ns", limit,
                           bound);
    end
    u_monitor0.gap_check = gap_check[0];
    u_monitor1.gap_check = gap_check[1];
    drained = reason == "";
    if (!drained) begin
      bench::fail($sformatf("%0d frames and %0d grants still open: %s", bench::frames_outstanding(),
                            bench::grants_outstanding(), reason));
      bench::describe_open_frames();
      describe_open_llids();
    end
  endtask

  task automatic wait_source_empty();
    for (int i = 0; i < 100000 && u_desc.backlog() > 0; i++)
      @(posedge core_clk);
  endtask

  task automatic wait_data_frame(input int channel);
    for (int i = 0; i < 4000; i++) begin
      if (channel == 0 ? u_monitor0.in_data_frame() : u_monitor1.in_data_frame())
        break;
      @(posedge core_clk);
    end
  endtask

  // QSTAT_DEPTH counts only frames not yet decided. Open frames beyond it have been decided and wait in a job
  // queue for their first read, and only more of those than the queues hold (8 per channel) shows a loss.
  task automatic describe_open_llids();
    int          unread[int];
    int          decided[2];
    int          shared;
    int          shown;
    logic [31:0] depth;
    logic [63:0] buckets;
    foreach (frames[i]) begin
      if (bench::frame_open(i) && !frames[i].started)
        unread[frames[i].llid] = unread.exists(frames[i].llid) ? unread[frames[i].llid] + 1 : 1;
    end
    decided = '{0, 0};
    shared = 0;
    shown = 0;
    foreach (unread[llid]) begin
      u_axi.write_ok(ADDR_QSTAT_SEL, llid);
      wait_cycles(4);
      u_axi.read_ok(ADDR_QSTAT_DEPTH, depth);
      if (llid_mask[llid] == 2'b11)
        shared += unread[llid] - int'(depth[10:0]);
      else
        decided[llid_mask[llid][1]] += unread[llid] - int'(depth[10:0]);
      if (shown < 4) begin
        table_access(2, llid, 0, buckets);
        bench::note($sformatf("LLID %0d: %0d open frames not read, %0d of them undecided (QSTAT_DEPTH), buckets %0d and %0d (1/16 byte)",
                              llid, unread[llid], depth[10:0], $signed(buckets[31:0]), $signed(buckets[63:32])));
        shown++;
      end
    end
    bench::note($sformatf("decided and not yet read: %0d for channel 0, %0d for channel 1, %0d of bonded LLIDs",
                          decided[0], decided[1], shared));
    if (decided[0] > 8 || decided[1] > 8 || decided[0] + decided[1] + shared > 16)
      bench::fail("more decided frames wait for a first read than the job queues hold, so some were lost after their decision");
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  // START AND END
  task automatic wait_initialised();
    logic [31:0] status;
    int cycles;
    cycles = 0;
    while (desc_ready !== 1'b1 && cycles < 4000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (desc_ready !== 1'b1)
      bench::fail("desc_ready never rose after the core reset");
    else if (cycles > 261)
      bench::fail($sformatf("desc_ready rose %0d core cycles after the core reset", cycles));
    u_axi.read_ok(ADDR_STATUS, status);
    if (!status[0])
      bench::fail($sformatf("STATUS %h shows initialisation not done while desc_ready is high", status));
  endtask

  task automatic start_up();
    logic [31:0] params;
    bench::clear();
    #12.0;
    $asserton;
    u_scoreboard.enabled = 1;
    u_monitor0.enabled = 1;
    u_monitor1.enabled = 1;
    fork
      u_clocks.drive_reset("ref", 1'b1);
      u_clocks.drive_reset("tx0", 1'b1);
      u_clocks.drive_reset("tx1", 1'b1);
      u_clocks.drive_reset("axi", 1'b1);
    join
    u_clocks.drive_reset("core", 1'b1);
    wait_initialised();
    u_axi.read_ok(ADDR_PARAMS, params);
    num_llid = int'(params[8:0]);
    if (num_llid < 128 || num_llid > 256) begin
      bench::fail($sformatf("PARAMS %h gives NUM_LLID %0d", params, num_llid));
      num_llid = 256;
    end
    if (params[23:16] != 8'((num_llid + 2) / 3))
      bench::fail($sformatf("PARAMS %h gives a sweep period of %0d, expected %0d", params, params[23:16], (num_llid + 2) / 3));
    sweep_ns = 4.0 * ((num_llid + 2) / 3) * core_period;
  endtask

  task automatic pulse_reset(input string name, input realtime width);
    realtime asserted;
    u_clocks.drive_reset(name, 1'b0);
    asserted = $realtime;
    #(width);
    u_clocks.drive_reset(name, 1'b1);
    bench::note($sformatf("%s reset from %0.3f ns to %0.3f ns", name, asserted, $realtime));
  endtask

  realtime core_reset_at = -1.0e9;

  function automatic bit core_reset_near(realtime started);
    return core_reset_at >= started - 5.0 && core_reset_at <= $realtime;
  endfunction

  task automatic core_reset_pulse(input realtime width);
    u_clocks.drive_reset("core", 1'b0);
    core_reset_at = $realtime;
    #(width);
    u_clocks.drive_reset("core", 1'b1);
    bench::note($sformatf("core reset from %0.3f ns to %0.3f ns", core_reset_at, $realtime));
  endtask

  // CNT_ALLOW also counts decided frames not yet read, so it is compared only after a complete drain.
  task automatic check_counters();
    u_axi.read_expect(ADDR_CNT_DESC, descriptors_taken, '1);
    if (drained)
      u_axi.read_expect(ADDR_CNT_ALLOW, frames_started, '1);
    u_axi.read_expect(ADDR_CNT_GRANT, grants_taken, '1);
    u_axi.read_expect(ADDR_CNT_DROP, descriptors_dropped, '1);
    check_underrun_counters();
  endtask

  // Only the underrun cases of latency make late reads, so every other run expects both counters at 0.
  task automatic check_underrun_counters();
    u_axi.read_expect(ADDR_CNT_UNDERRUN0, underruns_counted[0], '1);
    u_axi.read_expect(ADDR_CNT_UNDERRUN1, underruns_counted[1], '1);
  endtask

  task automatic finish_run();
    if (u_buffer.late_beats > 0)
      bench::note($sformatf("%0d read beats came later than %0d cycles (maximum %0d)", u_buffer.late_beats, LATENCY_LIMIT,
                     u_buffer.max_latency));
    bench::note($sformatf("frames %0d on channel 0, %0d on channel 1, GATEs %0d and %0d, longest read %0d cycles",
                   u_monitor0.data_frames, u_monitor1.data_frames, u_monitor0.gate_frames, u_monitor1.gate_frames,
                   u_buffer.max_latency));
    bench::note($sformatf("longest time without a frame end in a drain %0.0f ns, limit %0.0f ns", longest_stall,
                          progress_limit()));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d checks failed)", errors);
    $finish;
  endtask

  // WORKLOAD
  task automatic run_workload();
    int      llids[$];
    int      first;
    realtime start_time;
    real     decision_cycles;
    real     words_per_cycle;
    watchdog_ns = 60000.0;
    start_up();
    configure_common();
    for (int llid = 0; llid < 32; llid++) begin
      open_llid(llid, (llid < 14) ? 2'b01 : (llid < 28) ? 2'b10 : 2'b11);
      llids.push_back(llid);
    end
    set_control(0);
    wait_sweeps(3);

    // decision rate from a backlog of short frames
    u_buffer.latency = LATENCY_LIMIT;
    for (int i = 0; i < 48; i++)
      queue_frame(llids[i % 32], 64, i % 4);
    wait_source_empty();
    wait_cycles(8);
    first = u_scoreboard.first_frame_requests.size();
    set_control(1);
    start_time = $realtime;
    while (u_scoreboard.first_frame_requests.size() < first + 12 && $realtime < start_time + 2000.0)
      #10.0;
    if (u_scoreboard.first_frame_requests.size() < first + 12) begin
      bench::fail("fewer than 12 frames read in the first 2 us after the scheduler was enabled");
      decision_cycles = 0.0;
    end else begin
      decision_cycles = (u_scoreboard.first_frame_requests[first + 11] - u_scoreboard.first_frame_requests[first])
                        / 11.0 / core_period;
    end
    $display("FIGURE decision_cycles %0.3f", decision_cycles);
    wait_drain();

    // sustained 1518-byte frames at the latency limit
    first = u_monitor0.start_cycles.size();
    fork
      keep_backlog(llids, 1518, 1518, 2, $realtime + 9000.0);
      keep_grants(2, $realtime + 9000.0);
    join
    if (u_monitor0.start_cycles.size() < first + 14) begin
      bench::fail($sformatf("only %0d frames on channel 0 in the sustained window", u_monitor0.start_cycles.size() - first));
      words_per_cycle = 0.0;
    end else begin
      words_per_cycle = u_monitor0.words_per_cycle(first + 3, u_monitor0.start_cycles.size() - 2);
    end
    $display("FIGURE tx_words_per_cycle %0.4f", words_per_cycle);

    // mixed lengths and latencies
    u_buffer.latency_mode = u_buffer.RANDOM;
    fork
      keep_backlog(llids, 64, 2000, 2, $realtime + 4000.0);
      keep_grants(5, $realtime + 4000.0);
    join
    wait_drain();
    check_counters();
  endtask

  // IDLE
  task automatic run_idle();
    logic [63:0] word;
    realtime     configured;
    int          sweeps;
    watchdog_ns = 20000.0;
    start_up();
    configure_common();
    for (int llid = 0; llid < 8; llid++)
      open_llid(llid, llid[1:0] == 2'b11 ? 2'b11 : (llid[0] ? 2'b10 : 2'b01));
    set_control(1);
    gates_closed_in_idle(6000.0);
    check_counters();
    if (u_monitor0.data_frames + u_monitor1.data_frames + u_monitor0.gate_frames + u_monitor1.gate_frames != 0)
      bench::fail("frames sent in the idle run");

    // a little traffic with test_mode at 1, every reset taken from its port
    u_scoreboard.axi_divided = 0;
    test_mode = 1'b1;
    fork
      u_clocks.drive_reset("ref", 1'b0);
      u_clocks.drive_reset("tx0", 1'b0);
      u_clocks.drive_reset("tx1", 1'b0);
      u_clocks.drive_reset("axi", 1'b0);
      u_clocks.drive_reset("core", 1'b0);
    join
    #20.0;
    start_up();
    configure_common();
    open_llid(1, 2'b01);
    open_llid(2, 2'b10);
    set_control(1);
    wait_sweeps(2);
    for (int i = 0; i < 4; i++) begin
      queue_frame(1 + i % 2, random_length(64, 600));
      queue_grant(i % 2, i);
    end
    wait_drain();
    check_counters();

    // With every clock gate open, the sweep's register for an even LLID waiting on its odd partner also clocks
    // when a table read returns. LLIDs 8, 14, 20 and so on wait across the table slot, so table reads must not
    // change their refill.
    configured = $realtime;
    for (int llid = 8; llid < 68; llid += 6)
      configure_llid(llid, llid_word(16, 16, 12'hFFF, 12'hFFF, 0, 2'b00));
    configure_llid(61, llid_word(16'hFFFF, 16'hFFFF, 12'hFFF, 12'hFFF, 0, 2'b00));
    for (int i = 0; i < 30; i++)
      table_access(0, 61, 0, word);
    for (int llid = 8; llid < 68; llid += 6) begin
      table_access(2, llid, 0, word);
      sweeps = int'(($realtime - configured) / sweep_ns);
      if ($signed(word[31:0]) > 16 * (sweeps + 2))
        bench::fail($sformatf("LLID %0d committed bucket %0d after %0d sweeps at rate 16 with table reads running",
                              llid, word[31:0], sweeps));
    end
    gates_open_in_test_mode();
    gates_in_operation();
  endtask

  // ORDER
  task automatic load_then_enable(input int llids[$], input int counts[$], input int longest = 300);
    set_control(0);
    foreach (llids[i]) begin
      for (int n = 0; n < counts[i]; n++)
        queue_frame(llids[i], random_length(64, longest), 0);
    end
    wait_source_empty();
    wait_cycles(4);
    set_control(1);
    wait_drain();
  endtask

  task automatic run_order();
    logic [63:0] buckets;
    int position_first;
    int position_second;
    int order[$];
    int first;
    logic [31:0] denied_before;
    logic [31:0] denied_after;
    watchdog_ns = 80000.0;
    start_up();
    configure_common();
    open_llid(5, 2'b01);
    open_llid(9, 2'b10);
    open_llid(12, 2'b11);
    for (int llid = 20; llid < 24; llid++)
      open_llid(llid, 2'b01);
    wait_sweeps(3);

    // one, two and three frames on one LLID, alone and bonded
    for (int count = 1; count <= 3; count++)
      load_then_enable({5}, {count});
    for (int count = 1; count <= 3; count++)
      load_then_enable({12}, {count});

    // two backlogged LLIDs on alternate channels
    for (int first = 1; first <= 3; first++) begin
      for (int second = 1; second <= 3; second++)
        load_then_enable({5, 9}, {first, second});
    end
    load_then_enable({5, 9, 12}, {3, 3, 3});

    // bonded LLID with a long queue while both channels are busy
    load_then_enable({12, 5, 9}, {12, 4, 4});

    // a class 3 frame behind a class 0 frame of the same LLID
    set_control(0);
    queue_frame(20, 64, 0);
    queue_frame(20, 64, 3);
    queue_frame(21, 64, 1);
    wait_source_empty();
    wait_cycles(4);
    order = sent_order[0];
    set_control(1);
    wait_drain();
    if (sent_order[0].size() != order.size() + 3
        || frames[sent_order[0][$ - 2]].llid != 20 || frames[sent_order[0][$ - 1]].llid != 21)
      bench::fail("after a class 0 frame, its LLID's class 3 frame went ahead of another LLID's class 1 frame");

    // a class 0 frame behind a class 3 frame of the same LLID
    set_control(0);
    queue_frame(20, 64, 3);
    queue_frame(20, 64, 0);
    for (int llid = 21; llid < 24; llid++) begin
      for (int n = 0; n < 3; n++)
        queue_frame(llid, 64, 3);
    end
    wait_source_empty();
    wait_cycles(4);
    order = sent_order[0];
    set_control(1);
    wait_drain();
    position_first = -1;
    position_second = -1;
    for (int i = order.size(); i < sent_order[0].size(); i++) begin
      if (frames[sent_order[0][i]].llid == 20 && position_first < 0)
        position_first = i;
      else if (frames[sent_order[0][i]].llid == 20)
        position_second = i;
    end
    if (position_second - position_first > 2)
      bench::fail($sformatf("class 0 frame sent %0d frames after the class 3 frame ahead of it; other LLIDs held class 3",
                     position_second - position_first - 1));

    // a bonded LLID alternates between two idle channels
    first = frames.size();
    load_then_enable({12}, {4});
    for (int i = first + 1; i < first + 3; i++) begin
      if (frames[i].channel == frames[i - 1].channel)
        bench::fail($sformatf("frames %0d and %0d of bonded LLID 12 both went to channel %0d with both channels idle",
                              i - 1, i, frames[i].channel));
    end

    // frame-start reads alternate while both channels have work
    // Reads alternate only between channels whose FIFO has room for the next request. Frames of at most 100 bytes
    // take one read each, and four of them fit a 64-word FIFO with their headers, so room never holds a channel
    // back here and every read starts a frame. Longer frames let a full FIFO pass its turn, as the note allows.
    for (int round = 0; round < 4; round++) begin
      first = read_channels.size();
      load_then_enable({5, 9}, {4, 4}, 100);
      for (int i = first + 2; i < first + 8; i++) begin
        if (read_channels[i] == read_channels[i - 1] && read_channels[i] == read_channels[i - 2])
          bench::fail($sformatf("three frames in a row read for channel %0d while both channels had work",
                                read_channels[i]));
      end
    end

    // reads alternate while both channels are inside a frame with room for the next read
    // The packet buffer takes a request in 40% of the cycles, so both channels wait inside a frame at once.
    u_buffer.request_ready_percent = 40;
    for (int round = 0; round < 4; round++) begin
      bench::start_turns();
      load_then_enable({5, 9}, {4, 4});
      check_turns = 0;
    end
    u_buffer.request_ready_percent = 100;

    // round robin over LLIDs in the upper half of a pick group
    for (int llid = 25; llid < 30; llid++)
      open_llid(llid, 2'b01);
    wait_sweeps(2);
    order = sent_order[0];
    load_then_enable({25, 26, 27, 28, 29}, {3, 3, 3, 3, 3});
    for (int i = order.size() + 1; i < sent_order[0].size() && i < order.size() + 10; i++) begin
      for (int back = 1; back < 5 && i - back >= order.size(); back++) begin
        if (frames[sent_order[0][i]].llid == frames[sent_order[0][i - back]].llid)
          bench::fail($sformatf("LLID %0d served again after %0d frames while five LLIDs of its class waited",
                                frames[sent_order[0][i]].llid, back - 1));
      end
    end

    // green frames of one LLID ahead of a yellow LLID queued first
    begin
      configure_llid(40, llid_word(0, 16'hFFFF, 0, 12'hFFF, 0, 2'b01));
      open_llid(41, 2'b01);
      wait_sweeps(2);
      load_then_enable({40}, {1});
      set_control(0);
      table_access(2, 40, 0, buckets);
      if (!buckets[31] || buckets[63])
        bench::fail($sformatf("LLID 40 buckets read %h after a green frame at committed rate 0, expected a negative committed and a positive peak bucket",
                              buckets));
      for (int n = 0; n < 3; n++)
        queue_frame(40, 64);
      for (int n = 0; n < 3; n++)
        queue_frame(41, 64);
      wait_source_empty();
      wait_cycles(4);
      order = sent_order[0];
      set_control(1);
      wait_drain();
      position_first = -1;
      position_second = -1;
      for (int i = order.size(); i < sent_order[0].size(); i++) begin
        if (frames[sent_order[0][i]].llid == 40 && position_first < 0)
          position_first = i;
        if (frames[sent_order[0][i]].llid == 41)
          position_second = i;
      end
      if (position_first < position_second) begin
        string picked;
        picked = "";
        for (int i = order.size(); i < sent_order[0].size(); i++)
          picked = $sformatf("%s %0d", picked, frames[sent_order[0][i]].llid);
        bench::fail($sformatf("a frame of yellow LLID 40 left ahead of a green frame of LLID 41 (LLIDs in order:%s)",
                              picked));
      end
    end

    // an LLID whose bucket stays negative is not tried again
    configure_llid(30, llid_word(0, 0, 0, 0, 0, 2'b01), 0);
    wait_sweeps(2);
    for (int n = 0; n < 3; n++)
      queue_frame(30, 64);
    wait_source_empty();
    wait_sweeps(3);
    u_axi.read_ok(ADDR_CNT_DENY, denied_before);
    keep_backlog({5, 9}, 64, 256, 2, $realtime + 3000.0);
    u_axi.read_ok(ADDR_CNT_DENY, denied_after);
    bench::note($sformatf("CNT_DENY %0d before and %0d after 3 us with LLID 30 at rate 0", denied_before, denied_after));
    if (denied_after != denied_before)
      bench::fail($sformatf("CNT_DENY rose from %0d to %0d while only an LLID with rate 0 and a negative bucket waited",
                            denied_before, denied_after));
    if (llid_waiting[30].size() != 2)
      bench::fail($sformatf("LLID 30 with rate 0 sent %0d frames, expected one", 3 - llid_waiting[30].size()));
    wait_drain();
    check_counters();
  endtask

  // PICK ORDER
  function automatic string llid_list(int channel, int first, int count);
    string text;
    text = "";
    for (int i = first; i < sent_order[channel].size() && i < first + count; i++)
      text = $sformatf("%s %0d", text, frames[sent_order[channel][i]].llid);
    return text;
  endfunction

  task automatic wait_sent(input int channel, input int count, input realtime limit);
    realtime deadline;
    deadline = $realtime + limit;
    while (sent_order[channel].size() < count && $realtime < deadline)
      #20.0;
  endtask

  // Every frame of the leading LLID must leave the channel before the first frame of the other one.
  task automatic check_backlog_first(input int channel, input int first, input int leader, input int follower,
                                     input int count, input string what);
    int position;
    int leaders;
    position = -1;
    leaders = 0;
    for (int i = first; i < sent_order[channel].size(); i++) begin
      if (frames[sent_order[channel][i]].llid == leader)
        leaders++;
      else if (frames[sent_order[channel][i]].llid == follower && position < 0)
        position = i - first;
    end
    if (leaders != count)
      bench::fail($sformatf("%s: LLID %0d sent %0d of its %0d frames on channel %0d", what, leader, leaders, count,
                            channel));
    else if (position >= 0 && position < count)
      bench::fail($sformatf("%s: LLID %0d read as frame %0d on channel %0d while LLID %0d still had %0d frames queued (LLIDs in order:%s)",
                            what, follower, position + 1, channel, leader, count - position,
                            llid_list(channel, first, 16)));
  endtask

  // A run that follows another one in the same simulation first takes every reset from its port, so that it
  // starts from reset values and MPCP time 0 as a run of its own does.
  task automatic restart_block();
    if (core_rst_n === 1'b1) begin
      fork
        u_clocks.drive_reset("ref", 1'b0);
        u_clocks.drive_reset("tx0", 1'b0);
        u_clocks.drive_reset("tx1", 1'b0);
        u_clocks.drive_reset("axi", 1'b0);
        u_clocks.drive_reset("core", 1'b0);
      join
      #20.0;
    end
    start_up();
  endtask

  // Channel 0 is disabled with LLID 4 backlogged, so its job queue fills and every slot goes to channel 1. Frames
  // of LLID 4 still undecided show that channel 0 has no room left.
  task automatic run_class_order();
    int          first;
    logic [31:0] depth;
    logic [63:0] buckets;
    watchdog_ns = $realtime + 40000.0;
    restart_block();
    configure_common();
    open_llid(4, 2'b01);
    open_llid(20, 2'b10);
    open_llid(21, 2'b10);
    configure_llid(22, llid_word(0, 16'hFFFF, 0, 12'hFFF, 0, 2'b10));
    configure_llid(23, llid_word(0, 16'hFFFF, 0, 12'hFFF, 0, 2'b10));
    wait_sweeps(2);

    // channel 0 disabled with a full job queue
    set_control(1, 0, 1);
    for (int n = 0; n < 24; n++)
      queue_frame(4, 64);
    wait_source_empty();
    #1000.0;
    u_axi.write_ok(ADDR_QSTAT_SEL, 4);
    wait_cycles(4);
    u_axi.read_ok(ADDR_QSTAT_DEPTH, depth);
    if (depth[10:0] == 11'd0)
      bench::fail("class order: channel 0 took every frame of LLID 4 while disabled, so its job queue never filled");

    // green class 0 and class 2 backlogs on channel 1
    set_control(0, 0, 1);
    for (int n = 0; n < 30; n++) begin
      queue_frame(20, 64, 0);
      queue_frame(21, 64, 2);
    end
    wait_source_empty();
    wait_cycles(4);
    first = sent_order[1].size();
    set_control(1, 0, 1);
    wait_sent(1, first + 60, 8000.0);
    check_backlog_first(1, first, 20, 21, 30, "class order, green");
    set_control(1);
    wait_drain();

    // LLIDs 22 and 23 turn yellow after one green frame each at committed rate 0
    queue_frame(22, 64);
    queue_frame(23, 64);
    wait_drain();
    for (int llid = 22; llid < 24; llid++) begin
      table_access(2, llid, 0, buckets);
      if (!buckets[31] || buckets[63])
        bench::fail($sformatf("class order: LLID %0d buckets read %h, expected a negative committed and a positive peak bucket",
                              llid, buckets));
    end

    // yellow class 0 and class 1 backlogs on channel 1, both channels enabled
    set_control(0);
    for (int n = 0; n < 30; n++) begin
      queue_frame(22, 64, 0);
      queue_frame(23, 64, 1);
    end
    wait_source_empty();
    wait_cycles(4);
    first = sent_order[1].size();
    set_control(1);
    wait_drain();
    check_backlog_first(1, first, 22, 23, 30, "class order, yellow");
    check_counters();
  endtask

  task automatic run_round_robin();
    int llids[$];
    int first;
    int position;
    watchdog_ns = $realtime + 30000.0;
    restart_block();
    configure_common();
    llids = {2, 9, 15, 138, 178};
    foreach (llids[i])
      open_llid(llids[i], 2'b01);
    wait_sweeps(2);

    // 24 class 1 frames each, queued with the scheduler off
    set_control(0);
    for (int n = 0; n < 24; n++) begin
      foreach (llids[i])
        queue_frame(llids[i], 64, 1);
    end
    wait_source_empty();
    wait_cycles(4);
    first = sent_order[0].size();
    set_control(1);
    wait_drain();

    // one frame of each LLID in turn from the first frame on
    position = -1;
    for (int i = 0; i < 120 && position < 0; i++) begin
      if (first + i >= sent_order[0].size() || frames[sent_order[0][first + i]].llid != llids[i % 5])
        position = i;
    end
    if (position >= 0)
      bench::fail($sformatf("round robin: frame %0d on channel 0 is %s, expected LLID %0d (LLIDs in order:%s)",
                            position + 1, first + position < sent_order[0].size()
                                          ? $sformatf("LLID %0d", frames[sent_order[0][first + position]].llid)
                                          : "missing",
                            llids[position % 5], llid_list(0, first, 20)));
    check_counters();
  endtask

  // CHANNEL SETTINGS ACROSS A CHANNEL RESET
  // The mirrors hold the settings a channel must use. Writes made while it is enabled leave them alone until both
  // channels have been disabled and enabled again.
  logic [47:0] written_mac;
  logic [15:0] written_offset;
  logic [15:0] written_sync;

  task automatic draw_settings();
    written_mac = {$urandom, $urandom};
    written_offset = 16'($urandom);
    written_sync = 16'($urandom);
  endtask

  task automatic take_written_settings();
    set_control(1, 0, 0);
    #200.0;
    olt_mac = written_mac;
    phy_offset = written_offset;
    sync_time = written_sync;
    set_control(1);
    #200.0;
  endtask

  task automatic expect_gates(input int count[2], input string what);
    int sent_before[2];
    sent_before = gates_sent;
    for (int i = 0; i < count[0]; i++)
      queue_grant(0, 40 + i);
    for (int i = 0; i < count[1]; i++)
      queue_grant(1, 50 + i);
    wait_drain();
    for (int channel = 0; channel < 2; channel++) begin
      if (gates_sent[channel] - sent_before[channel] != count[channel])
        bench::fail($sformatf("%s: %0d of %0d GATEs on channel %0d carried source %h, offset %h and sync time %h",
                              what, gates_sent[channel] - sent_before[channel], count[channel], channel, olt_mac,
                              phy_offset, sync_time));
    end
  endtask

  task automatic run_config_hold();
    realtime width;
    watchdog_ns = $realtime + 30000.0;
    restart_block();
    configure_common();
    set_control(1);
    wait_sweeps(1);
    expect_gates('{1, 1}, "settings A");

    // B written while enabled, then a channel 0 reset
    draw_settings();
    u_axi.write_ok(ADDR_OLT_MAC_LO, written_mac[31:0]);
    u_axi.write_ok(ADDR_OLT_MAC_HI, {16'd0, written_mac[47:32]});
    u_axi.write_ok(ADDR_PHY_OFFSET, {16'd0, written_offset});
    u_axi.write_ok(ADDR_SYNC_TIME, {16'd0, written_sync});
    width = 10.0 + $urandom_range(27);
    pulse_reset("tx0", width);
    #200.0;
    expect_gates('{1, 1}, "settings A after a tx0 reset with B written");
    #1000.0;
    expect_gates('{1, 0}, "settings A 1 us after a tx0 reset with B written");
    u_axi.read_expect(ADDR_OLT_MAC_LO, written_mac[31:0], '1);
    take_written_settings();
    expect_gates('{1, 1}, "settings B after a disable");

    // C written with the reset between the two halves of the MAC
    draw_settings();
    u_axi.write_ok(ADDR_OLT_MAC_LO, written_mac[31:0]);
    width = 10.0 + $urandom_range(27);
    pulse_reset("tx0", width);
    #100.0;
    u_axi.write_ok(ADDR_OLT_MAC_HI, {16'd0, written_mac[47:32]});
    u_axi.write_ok(ADDR_PHY_OFFSET, {16'd0, written_offset});
    u_axi.write_ok(ADDR_SYNC_TIME, {16'd0, written_sync});
    #200.0;
    expect_gates('{1, 1}, "settings B after a tx0 reset between the MAC writes");
    take_written_settings();
    expect_gates('{1, 1}, "settings C after a disable");
    check_counters();
  endtask

  // SHAPING
  // The scenarios, expected byte counts and tolerances come from the reference model, as its note on the test
  // cases describes.
  logic [63:0] shaping_words[0:4095];
  int          shaping_at;

  function automatic logic [63:0] next_shaping_word();
    shaping_at++;
    return shaping_words[shaping_at - 1];
  endfunction

  task automatic keep_outstanding(input int llids[$], input int lengths[$], input int classes[$],
                                  input int outstanding[$], input realtime stop_time);
    while ($realtime < stop_time) begin
      foreach (llids[i]) begin
        if (llid_in_source[llids[i]] + llid_taken[llids[i]] - llid_on_port[llids[i]] < outstanding[i])
          queue_frame(llids[i], lengths[i], classes[i]);
      end
      @(posedge core_clk);
    end
  endtask

  task automatic rewrite_llids(input int llids[$], input logic [63:0] llid_words[$], input realtime interval,
                               input realtime stop_time);
    logic [63:0] value;
    realtime     next_write;
    int          turn;
    turn = 0;
    next_write = $realtime;
    while ($realtime < stop_time) begin
      if ($realtime >= next_write) begin
        value = llid_words[turn % llids.size()];
        table_access(0, llids[turn % llids.size()], 1, value);
        turn++;
        next_write += interval;
      end else begin
        @(posedge core_clk);
      end
    end
  endtask

  task automatic run_scenario();
    int          number;
    longint      warmup;
    longint      window;
    longint      rewrite;
    int          count;
    int          group;
    int          llids[$];
    logic [63:0] llid_words[$];
    int          lengths[$];
    int          classes[$];
    int          outstanding[$];
    logic [63:0] group_words[$];
    int          group_numbers[$];
    realtime     time_zero;
    realtime     stop_time;
    longint      kind;
    longint      index;
    longint      expected;
    longint      tolerance;
    longint      measured;
    logic [63:0] buckets;
    logic [63:0] value;

    number = int'(next_shaping_word());
    warmup = next_shaping_word();
    window = next_shaping_word();
    rewrite = next_shaping_word();
    core_reset_pulse(20.0);
    wait_initialised();

    // settings
    u_axi.write_ok(ADDR_CH0_RATE, next_shaping_word());
    u_axi.write_ok(ADDR_CH0_BURST, next_shaping_word());
    u_axi.write_ok(ADDR_CH1_RATE, next_shaping_word());
    u_axi.write_ok(ADDR_CH1_BURST, next_shaping_word());
    count = int'(next_shaping_word());
    repeat (count) begin
      group = int'(next_shaping_word());
      value = next_shaping_word();
      table_access(1, group, 1, value);
    end
    count = int'(next_shaping_word());
    repeat (count) begin
      llids.push_back(int'(next_shaping_word()));
      llid_words.push_back(next_shaping_word());
      lengths.push_back(int'(next_shaping_word()));
      classes.push_back(int'(next_shaping_word()));
      outstanding.push_back(int'(next_shaping_word()));
      configure_llid(llids[$], llid_words[$], 0);
    end

    // descriptors, then the scheduler
    foreach (llids[i]) begin
      for (int n = 0; n < outstanding[i]; n++)
        queue_frame(llids[i], lengths[i], classes[i]);
    end
    wait_source_empty();
    set_control(1);
    time_zero = u_axi.last_write_response;
    window_from = time_zero + real'(warmup) * core_period;
    window_to = window_from + real'(window) * core_period;
    foreach (llids[i])
      window_bytes[llids[i]] = 0;
    stop_time = window_to + 10.0;
    fork
      keep_outstanding(llids, lengths, classes, outstanding, stop_time);
      if (rewrite != 0)
        rewrite_llids(llids, llid_words, real'(rewrite) * core_period, window_to);
    join
    #($realtime < window_to ? window_to - $realtime : 0.0);

    // checks
    count = int'(next_shaping_word());
    repeat (count) begin
      kind = next_shaping_word();
      index = next_shaping_word();
      expected = next_shaping_word();
      tolerance = next_shaping_word();
      case (kind)
        0: measured = window_bytes[index];
        1: begin
          measured = 0;
          foreach (llids[i]) begin
            if (llid_words[i][61:56] == index[5:0])
              measured += window_bytes[llids[i]];
          end
        end
        default: begin
          table_access(2, int'(index), 0, buckets);
          measured = (kind == 2) ? longint'($signed(buckets[31:0])) : longint'($signed(buckets[63:32]));
        end
      endcase
      bench::note($sformatf("shaping scenario %0d check %0d of %0d: measured %0d, expected %0d +/- %0d", number,
                            kind, index, measured, expected, tolerance));
      if (measured > expected + tolerance || measured < expected - tolerance)
        bench::fail($sformatf("shaping scenario %0d check %0d of %0d: measured %0d, expected %0d +/- %0d", number, kind,
                       index, measured, expected, tolerance));
    end
    bench::note($sformatf("shaping scenario %0d done", number));
  endtask

  task automatic run_shaping();
    int scenarios;
    int generated_for;
    watchdog_ns = 320000.0;
    for (int i = 0; i < 4096; i++)
      shaping_words[i] = 'x;
    $readmemh("tests/cases/shaping.hex", shaping_words);
    if ($isunknown(shaping_words[0])) begin
      bench::fail("tests/cases/shaping.hex could not be read");
      return;
    end
    start_up();
    configure_common();
    shaping_at = 0;
    generated_for = int'(next_shaping_word());
    scenarios = int'(next_shaping_word());
    if (generated_for != num_llid) begin
      bench::fail($sformatf("tests/cases/shaping.hex was generated for NUM_LLID = %0d, the design has %0d",
                            generated_for, num_llid));
      return;
    end
    repeat (scenarios)
      run_scenario();
  endtask

  // CAPACITY
  task automatic run_capacity();
    int capacity;
    int held;
    logic [31:0] denied_before;
    logic [31:0] denied_after;
    logic [31:0] depth;
    logic [31:0] allowed;
    int          green[$];
    bit          is_green[256];
    int          queued[256];
    int          started;
    watchdog_ns = 60000.0;
    start_up();
    configure_common();
    capacity = STORE_SLOTS - num_llid;
    set_control(0);
    u_scoreboard.store_count_exact = 1;

    // fill the store across every LLID, disabled LLIDs included
    for (int i = 0; i < capacity + 4; i++) begin
      queue_frame(i % num_llid, 64);
      if (num_llid < 256 && i % 16 == 0)
        queue_frame(num_llid + i % (256 - num_llid), 64);
    end
    for (int i = 0; i < 8000 && descriptors_stored < capacity; i++)
      @(posedge core_clk);
    wait_cycles(400);
    if (descriptors_stored != capacity)
      bench::fail($sformatf("store took %0d descriptors, expected %0d", descriptors_stored, capacity));
    held = u_desc.backlog();
    repeat (200) begin
      @(posedge core_clk);
      if (desc_ready !== 1'b0)
        bench::fail($sformatf("desc_ready high with %0d descriptors stored", descriptors_stored));
    end
    if (num_llid == 256)
      bench::note("every LLID value is below NUM_LLID = 256, so no descriptor can be dropped");
    u_axi.read_expect(ADDR_CNT_DESC, descriptors_taken, '1);
    u_axi.read_expect(ADDR_CNT_DROP, descriptors_dropped, '1);
    for (int llid = 0; llid < 256; llid += 37) begin
      u_axi.write_ok(ADDR_QSTAT_SEL, llid);
      wait_cycles(4);
      u_axi.read_ok(ADDR_QSTAT_DEPTH, depth);
      if (depth[10:0] != 11'(llid_waiting[llid].size()))
        bench::fail($sformatf("QSTAT_DEPTH of LLID %0d reads %0d, expected %0d", llid, depth[10:0],
                       llid_waiting[llid].size()));
    end

    // one decision frees a slot
    u_scoreboard.store_count_exact = 0;
    for (int llid = 0; llid < 16; llid++)
      open_llid(llid, llid[0] ? 2'b10 : 2'b01);
    for (int llid = 16; llid < 256; llid++)
      llid_drains[llid] = 0;
    wait_sweeps(2);
    set_control(1);
    for (int i = 0; i < 2000 && u_desc.backlog() >= held; i++)
      @(posedge core_clk);
    if (u_desc.backlog() >= held)
      bench::fail("desc_ready did not rise after decisions freed slots");
    wait_drain();

    // every LLID at rate 0 sends one frame and is not tried again
    set_control(0);
    for (int llid = 0; llid < 16; llid++) begin
      queue_frame(llid, 64);
      queue_frame(llid, 64);
    end
    wait_source_empty();
    for (int odd = 0; odd < 2; odd++) begin
      for (int llid = odd; llid < num_llid; llid += 2)
        configure_llid(llid, llid_word(0, 0, 0, 0, 0, odd ? 2'b10 : 2'b01), 0, llid > 1);
    end
    set_control(1);
    wait_sweeps(2);
    u_axi.read_ok(ADDR_CNT_DENY, denied_before);
    wait_sweeps(5);
    u_axi.read_ok(ADDR_CNT_DENY, denied_after);
    bench::note($sformatf("CNT_DENY %0d before and %0d after 5 sweeps with every LLID at rate 0", denied_before,
                          denied_after));
    if (denied_after != denied_before)
      bench::fail($sformatf("CNT_DENY rose from %0d to %0d while every LLID had rate 0 and a negative bucket",
                            denied_before, denied_after));

    // the channels take about nine sweeps to send one frame of every LLID
    for (int i = 0; i < 20; i++) begin
      u_axi.read_ok(ADDR_CNT_ALLOW, allowed);
      if (allowed == frames_started)
        break;
      wait_sweeps(1);
    end
    check_counters();

    // green traffic on two even and two odd LLIDs while every other LLID stays blocked
    green = {44, 45, 202, 203};
    foreach (green[i])
      is_green[green[i]] = 1;
    for (int llid = 0; llid < num_llid; llid++)
      queued[llid] = llid_waiting[llid].size();
    started = frames_started;
    u_axi.read_ok(ADDR_CNT_DENY, denied_before);
    foreach (green[i])
      open_llid(green[i], green[i][0] ? 2'b10 : 2'b01);
    keep_backlog(green, 64, 256, 2, $realtime + 3000.0);
    wait_drain();

    // The quiet sweeps matter as much as the traffic. Without charges the sweep leaves resting buckets alone and
    // mostly revisits the green LLIDs, whose buckets still fill.
    wait_sweeps(5);
    u_axi.read_ok(ADDR_CNT_DENY, denied_after);
    bench::note($sformatf("CNT_DENY %0d before and %0d after 3 us of green traffic on LLIDs 44, 45, 202 and 203 (%0d frames) and 5 quiet sweeps",
                          denied_before, denied_after, frames_started - started));
    if (denied_after != denied_before)
      bench::fail($sformatf("CNT_DENY rose from %0d to %0d while LLIDs 44, 45, 202 and 203 were green and every other LLID had rate 0 and a negative bucket",
                            denied_before, denied_after));
    if (frames_started == started)
      bench::fail("LLIDs 44, 45, 202 and 203 sent nothing after their rates were opened");
    for (int llid = 0; llid < num_llid; llid++) begin
      if (!is_green[llid] && llid_waiting[llid].size() != queued[llid])
        bench::fail($sformatf("LLID %0d with rate 0 and a negative bucket sent %0d frames while four other LLIDs were green",
                              llid, queued[llid] - llid_waiting[llid].size()));
    end
    check_counters();
  endtask

  // GATE
  task automatic load_time(input logic [31:0] value);
    u_axi.write_ok(ADDR_TIME_LOAD, value);
    bench::time_loaded(value);
    for (int channel = 0; channel < 2; channel++)
      grant_blocked_until[channel] = $realtime + 11.0 * u_clocks.ref_period + 300.0;
  endtask

  task automatic wait_time_past(input logic [31:0] value, input realtime limit);
    realtime deadline;
    deadline = $realtime + limit;
    while (int'(time_base + delta_now[0] - value) < 0 && $realtime < deadline)
      #50.0;
  endtask

  task automatic run_gate();
    int llids[$];
    watchdog_ns = 40000.0;
    u_clocks.tx0_period = 2.56 * 1.004;
    u_clocks.tx1_period = 2.56 * 0.997;
    start_up();
    configure_common();
    for (int llid = 0; llid < 8; llid++) begin
      open_llid(llid, 2'b01);
      llids.push_back(llid);
    end
    set_control(1);
    wait_sweeps(2);

    // format and timestamps over the drifting tx and ref phases
    for (int i = 0; i < 120; i++)
      queue_grant(i % 2, $urandom_range(255));
    wait_drain();

    // GATEs and data frames meeting at frame boundaries
    fork
      keep_backlog(llids, 64, 600, 3, $realtime + 3000.0);
      keep_grants(20, $realtime + 3000.0);
    join
    wait_drain();

    // time loads during GATE traffic, the second across many Gray bits
    fork
      keep_grants(30, $realtime + 4000.0);
      begin
        load_time(32'h0000_0FC0);
        wait_time_past(32'h0000_1002, 3000.0);
        load_time(32'h1234_0000);
      end
    join
    wait_drain();
    check_counters();
  endtask

  // LATENCY
  task automatic run_latency();
    int llids[$];
    int first;
    watchdog_ns = 60000.0;
    start_up();
    configure_common();
    for (int llid = 0; llid < 12; llid++) begin
      open_llid(llid, (llid < 5) ? 2'b01 : (llid < 10) ? 2'b10 : 2'b11);
      llids.push_back(llid);
    end
    set_control(1);
    wait_sweeps(3);

    // latency drawn per request, every length remainder, backlog kept
    u_buffer.latency_mode = u_buffer.RANDOM;
    u_monitor0.gap_check = 1;
    u_monitor1.gap_check = 1;
    keep_backlog(llids, 64, 2000, 2, $realtime + 5000.0);
    wait_drain();

    // single long frames on idle channels, short first read and long second read
    u_buffer.latency_mode = u_buffer.ALTERNATING;
    for (int i = 0; i < 6; i++) begin
      queue_frame(i % 10, 1500 + $urandom_range(500));
      wait_drain();
    end

    // back to back short frames at the minimum gap
    u_buffer.latency_mode = u_buffer.FIXED;
    u_buffer.latency = LATENCY_LIMIT;
    first = u_monitor0.start_cycles.size();
    keep_backlog({0, 1, 2, 3, 4}, 64, 64, 4, $realtime + 3000.0);
    wait_drain();
    bench::note($sformatf("channel 0 words per cycle with 64-byte frames: %0.4f",
                   u_monitor0.words_per_cycle(first + 4, u_monitor0.start_cycles.size() - 2)));

    // read requests held off, one request per frame
    u_monitor0.gap_check = 0;
    u_monitor1.gap_check = 0;
    u_buffer.latency_mode = u_buffer.RANDOM;
    u_buffer.request_ready_percent = 40;
    keep_backlog(llids, 64, 128, 2, $realtime + 3000.0);
    u_buffer.request_ready_percent = 100;
    wait_drain();
    underrun_cases();
    check_counters();
  endtask

  // RESETS
  bit background_axi = 0;

  // Reads ID and writes SYNC_TIME until stopped. SLVERR is accepted only around a core reset.
  task automatic axi_background();
    logic [31:0] data;
    logic [1:0]  resp;
    realtime     started;
    while (background_axi) begin
      started = $realtime;
      u_axi.read(ADDR_ID, data, resp);
      if (!(resp === RESP_OKAY && data === BLOCK_ID) && !(resp === RESP_SLVERR && data === 32'd0 && core_reset_near(started)))
        bench::fail($sformatf("ID read answered %0d with %h", resp, data));
      started = $realtime;
      u_axi.write(ADDR_SYNC_TIME, {16'd0, sync_time}, 4'hF, resp);
      if (!(resp === RESP_OKAY || (resp === RESP_SLVERR && core_reset_near(started))))
        bench::fail($sformatf("SYNC_TIME write answered %0d", resp));
    end
  endtask

  // Reads issued in the first AXI cycle after a core reset must see reset values. The sources offer nothing new
  // meanwhile, so the counters can hold only what was taken since the reset.
  task automatic check_reset_values();
    u_desc.flush();
    u_grants.flush();
    u_axi.read_expect(ADDR_CTRL, 32'd0, 32'h7);
    u_axi.read_expect(ADDR_CH0_RATE, 32'h400, 32'hFFFF);
    u_axi.read_expect(ADDR_PHY_OFFSET, 32'd0, 32'hFFFF);
    u_axi.read_expect(ADDR_TABLE_LO, 32'd0, '1);
    u_axi.read_expect(ADDR_CNT_DESC, descriptors_taken, '1);
    u_axi.read_expect(ADDR_CNT_GRANT, grants_taken, '1);
  endtask

  task automatic traffic_setup(ref int llids[$]);
    configure_common();
    for (int llid = 0; llid < 12; llid++) begin
      open_llid(llid, (llid < 5) ? 2'b01 : (llid < 10) ? 2'b10 : 2'b11);
      llids.push_back(llid);
    end
    set_control(1);
    wait_sweeps(2);
  endtask

  task automatic run_reset_core();
    int llids[$];
    watchdog_ns = 60000.0;
    start_up();
    traffic_setup(llids);
    u_buffer.latency_mode = u_buffer.RANDOM;

    // core reset alone in mid-traffic with AXI traffic
    background_axi = 1;
    fork
      axi_background();
      keep_backlog(llids, 64, 2000, 3, $realtime + 3000.0);
      keep_grants(10, $realtime + 3000.0);
      begin
        #2500.0;
        wait_data_frame(0);
        core_reset_pulse(30.0);
        background_axi = 0;
      end
    join
    fork
      check_reset_values();
      #60.0;
    join
    if (!u_monitor0.between_frames() || !u_monitor1.between_frames())
      bench::fail("a frame is still running 60 ns after the core reset");
    wait_initialised();

    // traffic again after the reset
    llids.delete();
    traffic_setup(llids);
    fork
      keep_backlog(llids, 64, 2000, 3, $realtime + 3000.0);
      keep_grants(10, $realtime + 3000.0);
    join
    wait_drain();
    check_counters();
    tables_after_reset();
  endtask

  // Buckets left negative before a core reset must read zero after it, like every other table word. The LLIDs have
  // no rate and no burst, so the sweep leaves their buckets alone until the reset. We charge the highest LLIDs,
  // because a quiet sweep ends its refills with them and the bucket pipeline still holds that last write at the reset.
  task automatic tables_after_reset();
    logic [63:0] word;
    int          first;
    int          length;
    int          wrong;

    // quiet block with the top eight LLIDs charged
    core_reset_pulse(30.0);
    wait_initialised();
    configure_common();
    first = num_llid - 8;
    length = 64;
    for (int llid = first; llid < num_llid; llid++)
      configure_llid(llid, llid_word(0, 0, 0, 0, 0, llid[0] ? 2'b10 : 2'b01));
    set_control(1);
    for (int llid = first; llid < num_llid; llid++)
      queue_frame(llid, length);
    wait_drain();
    for (int llid = first; llid < num_llid; llid++) begin
      table_access(2, llid, 0, word);
      if ($signed(word[31:0]) != -16 * length || $signed(word[63:32]) != -16 * length)
        bench::fail($sformatf("LLID %0d buckets read %h after one %0d-byte frame at rate 0", llid, word, length));
    end
    wait_sweeps(4);

    // every word read back as zero
    core_reset_pulse(30.0);
    wait_initialised();
    for (int llid = first; llid < num_llid; llid++) begin
      table_access(0, llid, 0, word);
      if (word !== 64'd0)
        bench::fail($sformatf("LLID %0d table word reads %h after a core reset", llid, word));
    end
    table_access(1, 0, 0, word);
    if (word !== 64'd0)
      bench::fail($sformatf("group 0 reads %h after a core reset", word));
    wrong = 0;
    for (int llid = 0; llid < num_llid; llid++) begin
      table_access(2, llid, 0, word);
      if (word !== 64'd0) begin
        if (wrong < 4)
          bench::fail($sformatf("LLID %0d buckets read %h after a core reset", llid, word));
        wrong++;
      end
    end
    if (wrong > 4)
      bench::fail($sformatf("%0d LLIDs in all have buckets other than zero after a core reset", wrong));
  endtask

  task automatic run_reset_tx();
    int llids[$];
    int frames_before;
    watchdog_ns = 60000.0;
    start_up();
    traffic_setup(llids);
    u_buffer.latency_mode = u_buffer.RANDOM;
    fork
      keep_backlog(llids, 64, 2000, 3, $realtime + 8000.0);
      keep_grants(5, $realtime + 8000.0);
      begin
        #2000.0;
        wait_data_frame(0);
        pulse_reset("tx0", 20.0);
        frames_before = u_monitor0.data_frames;
        #2500.0;
        if (u_monitor0.data_frames == frames_before)
          bench::fail("no frame on channel 0 after its reset");
        wait_data_frame(1);
        pulse_reset("tx1", 100.0);
        frames_before = u_monitor1.data_frames;
        #2500.0;
        if (u_monitor1.data_frames == frames_before)
          bench::fail("no frame on channel 1 after its reset");
      end
    join
    wait_drain();

    // Minimum-width channel resets with decisions in flight. A job that lands just after the release must be
    // dropped, and no read may follow it inside the flush window.
    fork
      keep_backlog(llids, 64, 256, 3, $realtime + 4000.0);
      for (int i = 0; i < 16; i++) begin
        #(150.0 + $urandom_range(100));
        pulse_reset(i[0] ? "tx1" : "tx0", 5.2);
      end
    join
    wait_drain();
    reset_pick_sweep();
  endtask

  task automatic run_reset_ref_axi();
    int llids[$];
    logic [31:0] data;
    logic [1:0]  resp;
    logic [63:0] entry;
    watchdog_ns = 60000.0;
    start_up();
    traffic_setup(llids);

    // ref reset alone during GATE traffic
    fork
      keep_backlog(llids, 64, 1500, 2, $realtime + 5000.0);
      keep_grants(30, $realtime + 5000.0);
      begin
        #1500.0;
        // No GATE starts from the assertion on, so the allowance must hold during the pulse too.
        for (int channel = 0; channel < 2; channel++)
          grant_blocked_until[channel] = $realtime + 100.0;
        pulse_reset("ref", 30.0);
        for (int channel = 0; channel < 2; channel++)
          grant_blocked_until[channel] = $realtime + 3.0 * u_clocks.ref_period + 300.0;
      end
    join
    wait_drain();
    if (gates_sent[0] + gates_sent[1] < 50)
      bench::fail($sformatf("only %0d GATEs sent around the ref reset", gates_sent[0] + gates_sent[1]));

    // AXI reset alone with an access in flight
    fork
      keep_backlog(llids, 64, 1500, 2, $realtime + 3000.0);
      begin
        fork
          u_axi.read(ADDR_PHY_OFFSET, data, resp);
          begin
            wait_handshake(0);
            u_clocks.drive_reset("axi", 1'b0);
          end
        join
        if (resp !== 2'd3 && !(resp === RESP_OKAY && data[15:0] === phy_offset))
          bench::fail($sformatf("PHY_OFFSET read cut by an AXI reset answered %0d with %h", resp, data));
        #40.0;
        u_clocks.drive_reset("axi", 1'b1);
        u_axi.read_expect(ADDR_PHY_OFFSET, {16'd0, phy_offset}, 32'hFFFF);
        u_axi.read_expect(ADDR_OLT_MAC_LO, olt_mac[31:0], '1);
        table_access(0, 3, 0, entry);
        if (entry[63:62] != llid_mask[3])
          bench::fail($sformatf("LLID 3 table word %h lost its channel mask across an AXI reset", entry));
      end
    join
    wait_drain();
    check_counters();
    reset_timing_cases();
  endtask

  // READY IN RESET
  task automatic axi_dropped_read();
    logic [31:0] data;
    logic [1:0]  resp;
    u_axi.read(ADDR_ID, data, resp);
    if (resp !== 2'd3 && !(resp === RESP_OKAY && data === BLOCK_ID))
      bench::fail($sformatf("ID read around an AXI reset answered %0d with %h", resp, data));
  endtask

  task automatic wait_handshake(input bit write);
    do
      @(posedge axi_clk_out);
    while (!(write ? (axi_awvalid && axi_awready) : (axi_arvalid && axi_arready)));
  endtask

  task automatic interrupted_access(input bit write, input int delay_cycles, ref int errors_seen);
    logic [31:0] data;
    logic [1:0]  resp;
    fork
      if (write)
        u_axi.write(ADDR_SYNC_TIME, 32'h0000_5A5A, 4'hF, resp);
      else
        u_axi.read(ADDR_ID, data, resp);
      begin
        wait_handshake(write);
        repeat (delay_cycles)
          @(posedge core_clk);
        core_reset_pulse(20.0);
      end
    join
    if (resp === RESP_SLVERR)
      errors_seen++;
    if (!write && !((resp === RESP_OKAY && data === BLOCK_ID) || (resp === RESP_SLVERR && data === 32'd0)))
      bench::fail($sformatf("ID read interrupted by a core reset answered %0d with %h", resp, data));
    if (write && resp !== RESP_OKAY && resp !== RESP_SLVERR)
      bench::fail($sformatf("write interrupted by a core reset answered %0d", resp));
    wait_initialised();
  endtask

  task automatic run_ready_reset();
    int llids[$];
    int slverr_count;
    int aborted_before;
    watchdog_ns = 60000.0;
    start_up();
    traffic_setup(llids);

    // every reset with valid held high
    set_control(0);
    for (int i = 0; i < 6; i++) begin
      queue_frame(llids[i], 64);
      queue_grant(i % 2, i);
    end
    wait_cycles(2);
    core_reset_pulse(25.0);
    wait_initialised();
    llids.delete();
    traffic_setup(llids);
    wait_drain();
    fork
      keep_backlog(llids, 64, 600, 3, $realtime + 1500.0);
      keep_grants(10, $realtime + 1500.0);
      begin
        #500.0;
        pulse_reset("tx0", 15.0);
        #300.0;
        pulse_reset("tx1", 15.0);
        #300.0;
        fork
          axi_dropped_read();
          pulse_reset("axi", 15.0);
        join
      end
    join
    wait_drain();

    // a GATE cut by a core reset, on each channel
    for (int channel = 0; channel < 2; channel++) begin
      aborted_before = channel == 0 ? u_monitor0.aborted_frames : u_monitor1.aborted_frames;
      for (int i = 0; i < 4; i++)
        queue_grant(channel, 40 + i);
      for (int i = 0; i < 4000 && !(channel == 0 ? u_monitor0.in_gate_frame() : u_monitor1.in_gate_frame()); i++)
        @(posedge core_clk);
      u_grants.flush();
      wait_cycles(3);
      core_reset_pulse(20.0);
      wait_initialised();
      if ((channel == 0 ? u_monitor0.aborted_frames : u_monitor1.aborted_frames) == aborted_before)
        bench::fail($sformatf("the core reset cut no GATE on channel %0d", channel));
      llids.delete();
      traffic_setup(llids);
    end

    // AXI accesses interrupted by a core reset
    slverr_count = 0;
    for (int delay = 0; delay < 4; delay++) begin
      interrupted_access(0, delay, slverr_count);
      interrupted_access(1, delay, slverr_count);
    end
    if (slverr_count == 0)
      bench::note("no AXI access was still open when the core reset came");
    llids.delete();
    traffic_setup(llids);

    // channel reset with the block idle
    #3000.0;
    pulse_reset("tx0", 20.0);
    #1000.0;
    pulse_reset("tx1", 20.0);
    #1000.0;
    load_then_enable(llids, {1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1});

    // reads outstanding at a core reset
    u_buffer.latency = LATENCY_LIMIT;
    for (int i = 0; i < 6; i++)
      queue_frame(llids[i], 1024);
    for (int i = 0; i < 2000 && u_buffer.beats.size() < 12; i++)
      @(posedge core_clk);
    core_reset_pulse(10.0);
    wait_initialised();
    llids.delete();
    traffic_setup(llids);
    load_then_enable(llids, {2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2});

    // reads outstanding at a short channel reset
    for (int i = 0; i < 4; i++)
      queue_frame(llids[i], 1024);
    for (int i = 0; i < 2000 && u_buffer.beats_waiting(0) < 8; i++)
      @(posedge core_clk);
    pulse_reset("tx0", 20.0);
    #600.0;
    load_then_enable(llids, {2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2});
  endtask

  // REGISTERS
  task automatic check_read_write(input logic [11:0] address, input logic [31:0] mask);
    logic [31:0] value;
    value = $urandom;
    u_axi.write_ok(address, value);
    u_axi.read_expect(address, value, mask);
    u_axi.write_ok(address, ~value);
    u_axi.read_expect(address, ~value, mask);
  endtask

  task automatic check_hole(input logic [11:0] address);
    logic [31:0] data;
    logic [1:0]  resp;
    u_axi.read(address, data, resp);
    if (resp !== RESP_SLVERR || data !== 32'd0)
      bench::fail($sformatf("read of empty address %h answered %0d with %h", address, resp, data));
    u_axi.write(address, $urandom, 4'hF, resp);
    if (resp !== RESP_SLVERR)
      bench::fail($sformatf("write to empty address %h answered %0d", address, resp));
  endtask

  task automatic check_table_word(input int table_number, input int index, input logic [63:0] expected,
                                  input logic [63:0] mask);
    logic [63:0] word;
    table_access(table_number, index, 0, word);
    if ((word & mask) !== (expected & mask))
      bench::fail($sformatf("table %0d entry %0d reads %h, expected %h (mask %h)", table_number, index, word, expected,
                     mask));
  endtask

  task automatic run_regs();
    logic [31:0] data;
    logic [63:0] word;
    logic [63:0] words[5];
    int          indices[5];
    logic [11:0] holes[8] = '{12'h028, 12'h02C, 12'h04C, 12'h074, 12'h078, 12'h0FC, 12'h400, 12'hFFC};
    realtime     configured;
    int          sweeps_low;
    int          sweeps_high;
    int unsigned base_before;
    watchdog_ns = 40000.0;
    start_up();

    // reset values
    u_axi.read_expect(ADDR_ID, BLOCK_ID, '1);
    u_axi.read_expect(ADDR_CTRL, 32'd0, 32'h7);
    u_axi.read_expect(ADDR_STATUS, 32'd1, 32'h3);
    u_axi.read_expect(ADDR_TIME_LOAD, 32'd0, '1);
    u_axi.read_expect(ADDR_PHY_OFFSET, 32'd0, 32'hFFFF);
    u_axi.read_expect(ADDR_SYNC_TIME, 32'd0, 32'hFFFF);
    u_axi.read_expect(ADDR_OLT_MAC_LO, 32'd0, '1);
    u_axi.read_expect(ADDR_OLT_MAC_HI, 32'd0, 32'hFFFF);
    u_axi.read_expect(ADDR_CH0_RATE, 32'h400, 32'hFFFF);
    u_axi.read_expect(ADDR_CH0_BURST, 32'h2000, 32'hFFFF);
    u_axi.read_expect(ADDR_CH1_RATE, 32'h400, 32'hFFFF);
    u_axi.read_expect(ADDR_CH1_BURST, 32'h2000, 32'hFFFF);
    u_axi.read_expect(ADDR_TABLE_LO, 32'd0, '1);
    u_axi.read_expect(ADDR_TABLE_HI, 32'd0, '1);
    u_axi.read_expect(ADDR_TABLE_CMD, 32'd0, 32'h8001_03FF);
    for (logic [11:0] address = ADDR_CNT_DESC; address <= ADDR_CNT_DROP; address += 4)
      u_axi.read_expect(address, 32'd0, '1);
    u_axi.read_expect(ADDR_QSTAT_SEL, 32'd0, 32'hFF);
    u_axi.read_expect(ADDR_QSTAT_DEPTH, 32'd0, 32'h7FF);
    u_axi.read_expect(ADDR_CNT_UNDERRUN0, 32'd0, '1);
    u_axi.read_expect(ADDR_CNT_UNDERRUN1, 32'd0, '1);

    // read-write fields
    check_read_write(ADDR_PHY_OFFSET, 32'hFFFF);
    check_read_write(ADDR_SYNC_TIME, 32'hFFFF);
    check_read_write(ADDR_OLT_MAC_LO, '1);
    check_read_write(ADDR_OLT_MAC_HI, 32'hFFFF);
    check_read_write(ADDR_CH0_RATE, 32'hFFFF);
    check_read_write(ADDR_CH0_BURST, 32'hFFFF);
    check_read_write(ADDR_CH1_RATE, 32'hFFFF);
    check_read_write(ADDR_CH1_BURST, 32'hFFFF);
    check_read_write(ADDR_TABLE_LO, '1);
    check_read_write(ADDR_TABLE_HI, '1);
    check_read_write(ADDR_QSTAT_SEL, 32'hFF);
    u_axi.write_ok(ADDR_CTRL, 32'h6);
    u_axi.read_expect(ADDR_CTRL, 32'h6, 32'h7);

    // byte strobes
    u_axi.write_ok(ADDR_OLT_MAC_LO, 32'h1122_3344);
    u_axi.write_ok(ADDR_OLT_MAC_LO, 32'hAABB_CCDD, 4'b0101);
    u_axi.read_expect(ADDR_OLT_MAC_LO, 32'h11BB_33DD, '1);
    u_axi.write_ok(ADDR_OLT_MAC_LO, 32'h5566_7788, 4'b1010);
    u_axi.read_expect(ADDR_OLT_MAC_LO, 32'h55BB_77DD, '1);
    u_axi.write_ok(ADDR_CH1_RATE, 32'h0000_1234);
    u_axi.write_ok(ADDR_CH1_RATE, 32'h0000_9999, 4'b0010);
    u_axi.read_expect(ADDR_CH1_RATE, 32'h0000_9934, 32'hFFFF);

    // read-only registers ignore writes
    u_axi.write_ok(ADDR_ID, 32'd0);
    u_axi.read_expect(ADDR_ID, BLOCK_ID, '1);
    u_axi.write_ok(ADDR_CNT_DESC, 32'h1234);
    u_axi.read_expect(ADDR_CNT_DESC, 32'd0, '1);
    u_axi.write_ok(ADDR_QSTAT_DEPTH, 32'h55);
    u_axi.read_expect(ADDR_QSTAT_DEPTH, 32'd0, 32'h7FF);
    u_axi.write_ok(ADDR_CNT_UNDERRUN0, 32'hFFFF_FFFF);
    u_axi.write_ok(ADDR_CNT_UNDERRUN1, 32'h0000_0001);
    u_axi.read_expect(ADDR_CNT_UNDERRUN0, 32'd0, '1);
    u_axi.read_expect(ADDR_CNT_UNDERRUN1, 32'd0, '1);

    // addresses without a register
    foreach (holes[i])
      check_hole(holes[i]);

    // tables
    indices = '{0, 1, 127, 128, num_llid - 1};
    foreach (indices[i]) begin
      words[i] = {$urandom, $urandom};
      words[i][63:62] = 2'b00;
      word = words[i];
      table_access(0, indices[i], 1, word);
    end
    foreach (indices[i])
      check_table_word(0, indices[i], words[i], '1);
    // buckets fill by the rate once per sweep and stop at the burst
    configure_group(1, 16'hFFFF, 5);
    configure_llid(7, llid_word(16'h1000, 16'h2000, 3, 6, 0, 2'b00));
    configure_group(63, 100, 12'hFFF);
    configure_llid(8, llid_word(50, 16'hFFFF, 12'hFFF, 1, 0, 2'b00));
    configured = $realtime;
    wait_sweeps(3);
    check_table_word(1, 1, {32'd5120, 4'd0, 12'd5, 16'hFFFF}, 64'hFFFF_FFFF_0FFF_FFFF);
    check_table_word(2, 7, {32'd6144, 32'd3072}, '1);
    table_access(1, 63, 0, word);
    sweeps_low = int'(($realtime - configured) / sweep_ns) - 2;
    sweeps_high = int'(($realtime - configured) / sweep_ns) + 2;
    if (word[27:0] != {12'hFFF, 16'd100} || word[63:32] < 100 * sweeps_low || word[63:32] > 100 * sweeps_high)
      bench::fail($sformatf("group 63 reads %h after %0d to %0d sweeps at rate 100", word, sweeps_low, sweeps_high));
    table_access(2, 8, 0, word);
    if (word[31:0] < 50 * (sweeps_low - 1) || word[31:0] > 50 * sweeps_high || word[63:32] != 1024)
      bench::fail($sformatf("LLID 8 buckets read %h after %0d to %0d sweeps", word, sweeps_low - 1, sweeps_high));

    // counters, queue depth and MPCP time
    configure_common();
    for (int llid = 0; llid < 4; llid++)
      open_llid(llid, llid[0] ? 2'b10 : 2'b01);
    set_control(0);
    for (int i = 0; i < 5; i++)
      queue_frame(3, 100);
    wait_source_empty();
    u_axi.write_ok(ADDR_QSTAT_SEL, 3);
    wait_cycles(4);
    u_axi.read_expect(ADDR_QSTAT_DEPTH, 5, 32'h7FF);
    set_control(1);
    for (int i = 0; i < 12; i++) begin
      queue_frame(i % 4, random_length(64, 1000));
      queue_grant(i % 2, i);
    end
    wait_drain();
    check_counters();
    u_axi.read_expect(ADDR_QSTAT_DEPTH, 0, 32'h7FF);
    u_axi.read_expect(ADDR_STATUS, 32'h5, 32'h7);
    base_before = time_base;
    u_axi.read_ok(ADDR_TIME_NOW, data);
    if (!bench::time_now_fits(data, base_before, time_base))
      bench::fail($sformatf("TIME_NOW reads %h, expected about %h", data, time_base + delta_now[0]));
    load_time(32'h00AB_CD00);
    u_axi.read_expect(ADDR_TIME_LOAD, 32'h00AB_CD00, '1);
    #(12.0 * u_clocks.ref_period + 100.0);
    base_before = time_base;
    u_axi.read_ok(ADDR_TIME_NOW, data);
    if (!bench::time_now_fits(data, base_before, time_base))
      bench::fail($sformatf("TIME_NOW reads %h after a load, expected about %h", data, time_base + delta_now[0]));

    // GATE stamps on both channels after loads. The offsets put bit 3 of the distance between the loaded
    // time and the tick count at both values, whatever the few ticks the load takes to land.
    for (int load = 0; load < 4; load++) begin
      load_time(time_base + 32'h0123_4560 + 32'(12 - 4 * load));
      #(12.0 * u_clocks.ref_period + 100.0);
      for (int i = 0; i < 4; i++)
        queue_grant(i % 2, 200 + i);
      wait_drain();
    end
    check_counters();
  endtask

  // UNDERRUN
  // The second read of a lone 600-byte frame is answered 200 cycles past the latency bound. The frame must end with
  // the error word in place of byte 128, the channel sends idle while it drops the rest, the next frame leaves
  // complete, and the channel's underrun counter counts the cut frame. tb_reset_timing checks every read of the
  // counters against the edge at which the cut frame must show.
  bit polling = 0;
  int aimed_reads = 0;

  task automatic poll_counter(input int channel);
    logic [31:0] data;
    while (polling)
      u_axi.read_ok(channel == 0 ? ADDR_CNT_UNDERRUN0 : ADDR_CNT_UNDERRUN1, data);
  endtask

  // A read address taken at core edge E samples the registers after edge E + 2, so a read taken at the first core
  // edge after the error word samples at the third, the first at which the count must show. Read addresses are
  // taken only where axi_clk_out rises, at every second core edge, so the read falls on the fourth edge when the
  // third is not one of them. The master takes a queued read at the second axi_clk_out edge.
  // Core edges are counted from an axi_clk_out edge, with the period measured after it rather than core_period,
  // because the simulator rounds each half period to its time precision (1.26 ns at 10 ps).
  task automatic aimed_read(input int channel, input realtime word_at);
    realtime axi_at;
    realtime period;
    int      take_edge;
    logic [31:0] data;

    // phase and period as simulated
    @(posedge axi_clk_out);
    axi_at = $realtime;
    @(posedge core_clk);
    period = $realtime - axi_at;

    // A core edge at the same time as the error word does not see it yet, and the margin keeps rounding from
    // counting it as the first edge after the word.
    take_edge = int'($floor((word_at - axi_at) / period + 1.0e-6)) + 1;
    take_edge += take_edge % 2;
    if (take_edge - 3 < 1) begin
      bench::fail($sformatf("underrun case: the error word on channel %0d comes too soon for the aimed read", channel));
      return;
    end
    repeat (take_edge - 4)
      @(posedge core_clk);
    u_axi.read_ok(channel == 0 ? ADDR_CNT_UNDERRUN0 : ADDR_CNT_UNDERRUN1, data);
    aimed_reads++;
  endtask

  function automatic int channel_llid(int channel);
    return channel == 0 ? 0 : 5;
  endfunction

  function automatic int frames_on(int channel);
    return channel == 0 ? u_monitor0.data_frames : u_monitor1.data_frames;
  endfunction

  task automatic underrun_case(input int channel);
    int      id;
    int      sent_before;
    int      cut_before;
    int      cut;
    int      cut_byte;
    realtime deadline;
    realtime start_at;
    u_buffer.latency_mode = u_buffer.FIXED;
    u_buffer.latency = LATENCY_LIMIT;
    queue_frame(channel_llid(channel), 600);
    wait_source_empty();
    deadline = $realtime + 700.0;
    id = frames.size() - 1;
    if (frames[id].llid != channel_llid(channel) || frames[id].length != 600) begin
      bench::fail($sformatf("underrun case: the 600-byte frame of LLID %0d was not the last descriptor taken",
                            channel_llid(channel)));
      return;
    end
    u_buffer.late_addresses.push_back(frames[id].pointer + 32'd128);
    u_buffer.late_cycles = 200;
    if (channel == 0)
      u_monitor0.late_pointer = frames[id].pointer;
    else
      u_monitor1.late_pointer = frames[id].pointer;
    sent_before = frames_on(channel);
    cut_before = channel == 0 ? u_monitor0.underruns : u_monitor1.underruns;

    // polled reads up to the start word, one aimed read, polled reads again
    polling = 1;
    fork
      poll_counter(channel);
      begin
        while ($realtime < deadline && !(channel == 0 ? u_monitor0.in_data_frame() && u_monitor0.frame_id == id
                                                      : u_monitor1.in_data_frame() && u_monitor1.frame_id == id))
          @(posedge core_clk);
        polling = 0;
      end
    join
    start_at = channel == 0 ? u_monitor0.start_launched : u_monitor1.start_launched;
    if ($realtime < deadline)
      aimed_read(channel, start_at + 17.0 * u_timing.tx_period[channel]);
    polling = 1;
    fork
      poll_counter(channel);
      begin
        #(deadline - $realtime);
        polling = 0;
      end
    join

    cut = (channel == 0 ? u_monitor0.underruns : u_monitor1.underruns) - cut_before;
    cut_byte = channel == 0 ? u_monitor0.underrun_byte : u_monitor1.underrun_byte;
    if (u_buffer.late_addresses.size() != 0 || u_buffer.late_pending != 0)
      bench::fail("underrun case: the late read was not issued or has not returned after 700 ns");
    if (cut != 1 || cut_byte != 128)
      bench::fail($sformatf("underrun case: %0d error words on channel %0d, the last in place of byte %0d, expected one at byte 128",
                            cut, channel, cut_byte));
    if (frames_on(channel) != sent_before || !frames[id].lost)
      bench::fail("underrun case: the frame with the late read was not discarded");

    queue_frame(channel_llid(channel), 300);
    wait_drain();
    if (frames_on(channel) != sent_before + 1)
      bench::fail($sformatf("underrun case: the next frame on channel %0d did not leave", channel));
    if (channel == 0)
      u_monitor0.late_pointer = '1;
    else
      u_monitor1.late_pointer = '1;
    check_underrun_counters();
    bench::note($sformatf("underrun case on channel %0d: error word in place of byte %0d, %0d beats later than %0d cycles so far",
                          channel, cut_byte, u_buffer.late_beats, LATENCY_LIMIT));
  endtask

  // A channel reset ends a long frame. Both counters keep their values, read at once after the release and 1 us
  // later, since AXI needs no wait after a channel reset.
  task automatic underrun_channel_reset(input int channel);
    queue_frame(channel_llid(channel), 2000);
    wait_data_frame(channel);
    if (!(channel == 0 ? u_monitor0.in_data_frame() : u_monitor1.in_data_frame()))
      bench::fail($sformatf("underrun case: no data frame on channel %0d for its reset", channel));
    pulse_reset(channel == 0 ? "tx0" : "tx1", 20.0);
    check_underrun_counters();
    #1000.0;
    check_underrun_counters();
    wait_drain();
  endtask

  // A read held across a core reset is taken at the first edge that the note allows and must see both counters
  // at 0, and so must the reads 1 us later.
  task automatic read_through_core_reset(input int channel);
    logic [31:0] data;
    logic [1:0]  resp;
    u_axi.read(channel == 0 ? ADDR_CNT_UNDERRUN0 : ADDR_CNT_UNDERRUN1, data, resp);
    if (resp !== RESP_OKAY || data !== 32'd0)
      bench::fail($sformatf("CNT_UNDERRUN%0d read across a core reset answered %0d with %h, expected OKAY and 0",
                            channel, resp, data));
    u_axi.read_expect(channel == 0 ? ADDR_CNT_UNDERRUN1 : ADDR_CNT_UNDERRUN0, 32'd0, '1);
  endtask

  task automatic underrun_core_reset_in_frame();
    int aborted_before[2];
    queue_frame(channel_llid(0), 2000);
    queue_frame(channel_llid(1), 2000);
    for (int i = 0; i < 4000 && !(u_monitor0.in_data_frame() && u_monitor1.in_data_frame()); i++)
      @(posedge core_clk);
    if (!(u_monitor0.in_data_frame() && u_monitor1.in_data_frame()))
      bench::fail("underrun case: no data frame on both channels for the core reset");
    aborted_before = '{u_monitor0.aborted_frames, u_monitor1.aborted_frames};
    u_timing.expect_read_after_core_reset();
    fork
      core_reset_pulse(20.0);
      begin
        #5.0;
        read_through_core_reset(1);
      end
    join
    if (u_monitor0.aborted_frames == aborted_before[0] || u_monitor1.aborted_frames == aborted_before[1])
      bench::fail("underrun case: the core reset cut no frame on one of the channels");
    #1000.0;
    check_underrun_counters();
    wait_initialised();
  endtask

  // The read is offered before the reset and the port falls before the next axi_clk_out edge, so the read waits
  // across a core reset of two core cycles.
  task automatic underrun_short_core_reset();
    fork
      read_through_core_reset(0);
      begin
        wait (axi_arvalid === 1'b1);
        u_timing.expect_read_after_core_reset();
        core_reset_pulse(1.5);
      end
    join
    #1000.0;
    check_underrun_counters();
  endtask

  task automatic underrun_cases();
    // one cut frame on each channel, which leaves both toggles at 1
    underrun_case(0);
    underrun_case(1);

    // each channel reset alone, then a core reset, each inside data frames
    underrun_channel_reset(0);
    underrun_channel_reset(1);
    underrun_core_reset_in_frame();

    // counting again, then the shortest core reset of a quiet block
    configure_common();
    open_llid(channel_llid(0), 2'b01);
    open_llid(channel_llid(1), 2'b10);
    set_control(1);
    wait_sweeps(2);
    underrun_case(0);
    underrun_case(1);
    underrun_short_core_reset();
    bench::note($sformatf("CNT_UNDERRUN reads by core edge 0 to 7 after the newest error word: channel 0 %p, channel 1 %p",
                          u_timing.reads_after_word[0], u_timing.reads_after_word[1]));
    if (aimed_reads != 4 || u_timing.reads_after_word[0][3] + u_timing.reads_after_word[0][4] < 2
        || u_timing.reads_after_word[1][3] + u_timing.reads_after_word[1][4] < 2)
      bench::fail($sformatf("%0d aimed reads of the underrun counters, expected four at the third or fourth core edge after the error word",
                            aimed_reads));
    if (u_timing.reads_after_word[0][3] + u_timing.reads_after_word[1][3] == 0)
      bench::fail("no read of an underrun counter at the third core edge after the error word");
  endtask

  // CHANNEL RESET AROUND A PICK
  // A decision picked just before a channel reset may reach the fetch unit after the release, inside the flush.
  // Its job must be dropped, and no read may follow for that channel within 128 cycles of the release (the
  // scoreboard checks the reads). The reset falls 0 to 27 core cycles after a lone descriptor is taken, which
  // covers the pick and the three stages behind it. On an otherwise idle block a frame still queued is read about
  // 190 ns after the release, so one not read 320 ns after it was dropped with its job and must never be read.
  task automatic reset_pick_sweep();
    int      id;
    int      llid;
    int      dropped[2];
    realtime released;
    u_buffer.latency_mode = u_buffer.FIXED;
    u_buffer.latency = 8;
    dropped = '{0, 0};
    for (int channel = 0; channel < 2; channel++) begin
      llid = (channel == 0) ? 0 : 5;
      for (int offset = 0; offset < 28; offset++) begin
        queue_frame(llid, 64);
        wait_source_empty();
        id = frames.size() - 1;
        wait_cycles(offset);
        u_clocks.drive_reset(channel == 0 ? "tx0" : "tx1", 1'b0);
        #5.2;
        u_clocks.drive_reset(channel == 0 ? "tx0" : "tx1", 1'b1);
        released = $realtime;
        while (!frames[id].sent && !frames[id].lost && $realtime < released + 320.0)
          #5.0;
        if (!frames[id].started && !frames[id].lost) begin
          dropped[channel]++;
          bench::frame_cut(id);
          foreach (llid_waiting[llid][i]) begin
            if (llid_waiting[llid][i] == id) begin
              llid_waiting[llid].delete(i);
              descriptors_stored--;
              break;
            end
          end
        end
        while (!(channel == 0 ? u_monitor0.between_frames() : u_monitor1.between_frames()))
          #5.0;
      end
    end
    wait_drain();
    bench::note($sformatf("reset sweep: %0d of 28 jobs dropped on channel 0, %0d of 28 on channel 1",
                          dropped[0], dropped[1]));
  endtask

  // CLOCK GATES
  // Gates of the shaper are left out while its buckets still fill after the configuration.
  task automatic gates_closed_in_idle(input realtime length);
    #2000.0;
    u_gates.snapshot();
    #(length - 2000.0);
    u_gates.expect_closed("in an idle block", '{"u_clock_reset.u_gate_axi", "u_clock_reset.u_gate_shaper",
                          "u_shaper.u_gate_bulk", "u_shaper.u_gate_channel", "u_shaper.u_sweep.u_gate_hold",
                          "u_shaper.u_sweep.u_gate_op"});
  endtask

  task automatic gates_open_in_test_mode();
    u_gates.snapshot();
    #200.0;
    u_gates.expect_all_edges("with test_mode at 1", '{});
  endtask

  // Back in operation, with buckets that reach their caps within a sweep period, every gate but the divider must
  // close. A descriptor opens the queues, scheduler and shaper gates, and a channel reset the fetch gate.
  task automatic gates_in_operation();
    string regional[$];
    watchdog_ns = $realtime + 15000.0;
    regional = '{"u_clock_reset.u_gate_queues", "u_clock_reset.u_gate_shaper", "u_clock_reset.u_gate_sched",
                 "u_clock_reset.u_gate_fetch"};
    fork
      u_clocks.drive_reset("ref", 1'b0);
      u_clocks.drive_reset("tx0", 1'b0);
      u_clocks.drive_reset("tx1", 1'b0);
      u_clocks.drive_reset("axi", 1'b0);
    join
    test_mode = 1'b0;
    u_clocks.drive_reset("core", 1'b0);
    wait_cycles(1);
    #0.1;
    u_gates.snapshot();
    wait_cycles(8);
    #0.1;
    u_gates.expect_all_edges("from the second core edge of a core reset", regional, 0);
    start_up();
    u_scoreboard.axi_divided = 1;
    u_axi.write_ok(ADDR_CTRL, 32'd0);
    configure_group(0, 16'hFFFF, 1);
    configure_llid(1, llid_word(16'hFFFF, 16'hFFFF, 1, 1, 0, 2'b01));
    set_control(1);
    #3000.0;
    u_gates.snapshot();
    #1000.0;
    u_gates.expect_closed("in an idle block with every bucket at its cap", '{"u_clock_reset.u_gate_axi"});

    u_gates.snapshot();
    queue_frame(1, 64);
    do
      @(posedge core_clk);
    while (desc_valid !== 1'b1);
    @(posedge core_clk);
    #0.1;
    foreach (regional[i]) begin
      if (regional[i] != "u_clock_reset.u_gate_fetch")
        u_gates.expect_opened("by the second core edge of a descriptor offered to an idle block", regional[i]);
    end
    wait_drain();
    #2000.0;
    u_gates.snapshot();
    #1000.0;
    u_gates.expect_closed("once the frame has left", '{"u_clock_reset.u_gate_axi"});

    u_gates.snapshot();
    u_clocks.drive_reset("tx1", 1'b0);
    wait_cycles(5);
    #0.1;
    u_gates.expect_opened("by the fifth core edge of a tx1 reset of an idle block", "u_clock_reset.u_gate_fetch");
    u_clocks.drive_reset("tx1", 1'b1);
    #1000.0;
    u_gates.snapshot();
    #500.0;
    u_gates.expect_closed("once the flush after a tx1 reset is over", '{"u_clock_reset.u_gate_axi"});
  endtask

  // TIMES AFTER RESETS AND TIME LOADS
  task automatic poll_time_registers(input realtime duration);
    logic [31:0] data;
    realtime     stop;
    stop = $realtime + duration;
    while ($realtime < stop) begin
      u_axi.read_ok(ADDR_STATUS, data);
      u_axi.read_ok(ADDR_TIME_NOW, data);
    end
  endtask

  // Runs at the end of reset_ref_axi, on a drained block with both channels enabled. LLIDs 20 and 21 are
  // opened for one channel each.
  task automatic reset_timing_cases();
    open_llid(20, 2'b01);
    open_llid(21, 2'b10);
    wait_sweeps(2);
    u_timing.enabled = 1;

    // first GATE and STATUS after a ref reset, with a grant waiting on each idle channel
    for (int i = 0; i < 6; i++) begin
      #(10.0 + $urandom_range(40));
      fork
        pulse_reset("ref", 13.0 + $urandom_range(30));
        begin
          #31.0;
          queue_grant(0, 100 + i);
          queue_grant(1, 110 + i);
          u_timing.expect_gate(0);
          u_timing.expect_gate(1);
        end
        poll_time_registers(160.0 + 2.0 * $urandom_range(10));
      join
      wait_drain();
    end

    // the same after time loads
    for (int i = 0; i < 12; i++) begin
      #(10.0 + $urandom_range(40));
      fork
        begin
          load_time(time_base + delta_now[0] + 32'h0001_0000 * (i + 1));
          #20.0;
          queue_grant(0, 120 + i);
          queue_grant(1, 130 + i);
          u_timing.expect_gate(0);
          u_timing.expect_gate(1);
        end
        begin
          #4.0;
          poll_time_registers(120.0 + 2.0 * $urandom_range(10));
        end
      join
      wait_drain();
    end

    // first read after a channel reset, with a frame for the channel queued during the reset. The slot phase
    // is not under our control, so many resets are needed to place some reads at the early end of the window.
    for (int i = 0; i < 36; i++) begin
      #(10.0 + $urandom_range(40));
      u_timing.expect_read(i % 2);
      fork
        pulse_reset(i[0] ? "tx1" : "tx0", 5.2 + $urandom_range(15));
        begin
          #10.0;
          queue_frame(20 + i % 2, 64);
        end
      join
      wait_drain();
    end

    // first transfers after an AXI reset, with the accesses issued at the release
    u_timing.expect_axi_after_axi_reset();
    fork
      pulse_reset("axi", 20.0);
      begin
        @(posedge axi_rst_n);
        u_axi.read_expect(ADDR_CTRL, 32'h7, 32'h7);
      end
      begin
        @(posedge axi_rst_n);
        u_axi.write_ok(ADDR_SYNC_TIME, {16'd0, sync_time});
      end
    join

    // first transfers after core resets released in both phases of axi_clk_out, every port held during the reset
    for (int phase = 0; phase < 2; phase++) begin
      u_timing.expect_after_core_reset();
      fork
        begin
          u_clocks.drive_reset("core", 1'b0);
          #20.0;
          @(posedge axi_clk_out);
          repeat (phase)
            @(posedge core_clk);
          u_clocks.drive_reset("core", 1'b1);
        end
        begin
          #5.0;
          queue_grant(0, 7);
          queue_frame(20, 64);
          u_axi.read_expect(ADDR_CTRL, 32'h0, 32'h7);
        end
        begin
          #5.0;
          u_axi.write_ok(ADDR_SYNC_TIME, {16'd0, sync_time});
        end
      join
      wait_initialised();
      wait_cycles(20);
    end

    // every check above must have run
    if (u_timing.gates_timed[0] != 18 || u_timing.gates_timed[1] != 18 || u_timing.stamps_checked != 36)
      bench::fail($sformatf("%0d and %0d first GATEs timed and %0d stamps checked, expected 18, 18 and 36",
                            u_timing.gates_timed[0], u_timing.gates_timed[1], u_timing.stamps_checked));
    if (u_timing.status_reads[0] == 0 || u_timing.status_reads[1] == 0)
      bench::fail($sformatf("STATUS read %0d times while the time was not valid and %0d times after, expected both",
                            u_timing.status_reads[0], u_timing.status_reads[1]));
    if (u_timing.reads_timed[0] != 18 || u_timing.reads_timed[1] != 18)
      bench::fail($sformatf("%0d and %0d first reads timed after channel resets, expected 18 each",
                            u_timing.reads_timed[0], u_timing.reads_timed[1]));
    if (u_timing.ports_timed != 13)
      bench::fail($sformatf("%0d first transfers timed after AXI and core resets, expected 13", u_timing.ports_timed));
  endtask

  // CASES
  // A case runs alone after start-up, or behind another run on the same block when +test lists it after that run
  // (+test=gate,start_crc), so that it adds no run to the bench. The run before may end with a core reset, so each
  // case writes the common registers and opens its own LLIDs.
  task automatic run_case(input string name);
    run_name = name;
    configure_common();
    case (name)
      "start_crc":             case_start_crc();
      "zero_latency":          case_zero_latency();
      "shared_ready":          case_shared_ready();
      "shared_ready_deadline": case_shared_ready_deadline();
      "gate_queue":            case_gate_queue();
      "class_order":           run_class_order();
      "round_robin":           run_round_robin();
      "config_hold":           run_config_hold();
      default:                 bench::fail($sformatf("unknown run %s", name));
    endcase
  endtask

  function automatic void split_names(input string list, output string names[$]);
    int from;
    names.delete();
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  // START WORD CRC
  // The CRC-8 of clause 65 against its literal values, in the bench package and on both channels, for data frames
  // and GATEs of LLID 0, 1 and 0xFF.
  function automatic logic [63:0] literal_start_word(logic [7:0] llid);
    case (llid)
      8'h00:   return 64'h0700_0055_55D5_55FB;
      8'h01:   return 64'h9601_0055_55D5_55FB;
      default: return 64'hC8FF_0055_55D5_55FB;
    endcase
  endfunction

  function automatic string lanes_text(logic [63:0] word);
    string text;
    text = $sformatf("%h", word[7:0]);
    for (int k = 1; k < 8; k++)
      text = {text, $sformatf(" %h", word[8 * k +: 8])};
    return text;
  endfunction

  task automatic case_start_crc();
    logic [7:0]  llids[3] = '{8'h00, 8'h01, 8'hFF};
    int          seen[3];
    logic [63:0] word;
    watchdog_ns = $realtime + 8000.0;
    foreach (llids[i]) begin
      if (bench::start_word(llids[i]) !== literal_start_word(llids[i]))
        bench::fail($sformatf("bench start word for LLID %h is %s, expected %s", llids[i],
                              lanes_text(bench::start_word(llids[i])), lanes_text(literal_start_word(llids[i]))));
    end

    open_llid(0, 2'b01);
    open_llid(1, 2'b10);
    set_control(1);
    wait_sweeps(2);
    u_monitor0.clear_launches();
    u_monitor1.clear_launches();
    u_monitor0.log_launches = 1;
    u_monitor1.log_launches = 1;
    queue_frame(0, 64);
    queue_frame(1, 64);
    queue_grant(0, 8'hFF);
    queue_grant(1, 8'h00);
    wait_drain();
    u_monitor0.log_launches = 0;
    u_monitor1.log_launches = 0;

    seen = '{0, 0, 0};
    for (int channel = 0; channel < 2; channel++) begin
      for (int i = 0; i < (channel == 0 ? u_monitor0.start_words.size() : u_monitor1.start_words.size()); i++) begin
        word = (channel == 0) ? u_monitor0.start_words[i] : u_monitor1.start_words[i];
        foreach (llids[n]) begin
          if (word[55:48] !== llids[n])
            continue;
          seen[n]++;
          if (word !== literal_start_word(llids[n]))
            bench::fail($sformatf("channel %0d start word for LLID %h is %s (lane 0 first), expected %s", channel,
                                  llids[n], lanes_text(word), lanes_text(literal_start_word(llids[n]))));
        end
      end
    end
    if (seen[0] != 2 || seen[1] != 1 || seen[2] != 1)
      bench::fail($sformatf("start words seen for LLID 0, 1 and 0xFF: %0d, %0d and %0d, expected 2, 1 and 1",
                            seen[0], seen[1], seen[2]));
  endtask

  // ZERO LATENCY
  // The packet buffer offers the first beat of a request in the cycle in which it takes the request, so both are
  // taken at one edge, and the other beats follow one per cycle. A 64-byte frame on channel 0 comes first, then
  // frames on both channels, each alone on the block.
  task automatic case_zero_latency();
    int lengths[5] = '{64, 64, 200, 1000, 129};
    int earlier;
    watchdog_ns = $realtime + 12000.0;
    open_llid(40, 2'b01);
    open_llid(41, 2'b10);
    set_control(1);
    wait_sweeps(2);
    u_buffer.latency_mode = u_buffer.SAME_EDGE;
    foreach (lengths[i]) begin
      earlier = u_buffer.same_edge_beats;
      queue_frame(40 + i % 2, lengths[i]);
      wait_drain();
      if (u_buffer.same_edge_beats == earlier)
        bench::fail($sformatf("no beat of the %0d-byte frame on channel %0d was taken at the edge of its request",
                              lengths[i], i % 2));
    end
    u_buffer.latency_mode = u_buffer.FIXED;
    check_underrun_counters();
    bench::note($sformatf("%0d beats taken at the edge of their request", u_buffer.same_edge_beats));
  endtask

  // SHARED RETURN READY
  // Both channels send 2000-byte frames back to back. The beats of one channel wait for their latest counted cycle
  // and then come with every beat of that channel then waiting, in bursts that may fill its input buffer and lower
  // fetch_rsp_ready every other cycle. The beats of the other channel come at their latest counted cycle too, which
  // the cycles that do not count push later in real time. The bursting channel then gets its frames one at a time,
  // so that each starts from an empty FIFO and its first requests return in one burst, the longest there is. Then
  // the channels swap. A beat past the 64-cycle bound fails the case, because the pattern is then no longer legal.
  task automatic keep_frames(input int llids[$], input int length, input int depth, input realtime stop_time);
    while ($realtime < stop_time) begin
      foreach (llids[i]) begin
        if (llid_waiting[llids[i]].size() + llid_in_source[llids[i]] < depth)
          queue_frame(llids[i], length, 0);
      end
      #20.0;
    end
  endtask

  task automatic keep_lone_frame(input int llid, input int channel, input int length, input realtime stop_time);
    while ($realtime < stop_time) begin
      if (llid_waiting[llid].size() + llid_in_source[llid] == 0 && channel_jobs[channel].size() == 0
          && (channel == 0 ? u_monitor0.between_frames() : u_monitor1.between_frames()))
        queue_frame(llid, length, 0);
      #5.0;
    end
  endtask

  task automatic case_shared_ready();
    string phase[2] = '{"frames back to back", "lone frames"};
    int    late_before;
    int    ready_low;
    bit    counting;
    watchdog_ns = $realtime + 45000.0;
    open_llid(42, 2'b01);
    open_llid(43, 2'b10);
    set_control(1);
    wait_sweeps(2);
    late_before = u_buffer.late_beats;
    u_buffer.latency_mode = u_buffer.LATEST;
    for (int burst = 1; burst >= 0; burst--) begin
      for (int lone = 0; lone < 2; lone++) begin
        u_buffer.burst_channel = burst;
        u_buffer.burst_left = 0;
        u_buffer.first_beat_cycles = '{0, 0};
        ready_low = 0;
        counting = 1;
        fork
          while (counting) begin
            @(posedge core_clk);
            ready_low += int'(fetch_rsp_ready !== 1'b1);
          end
        join_none
        if (lone) begin
          fork
            keep_frames({burst ? 42 : 43}, 2000, 3, $realtime + 4000.0);
            keep_lone_frame(burst ? 43 : 42, burst, 2000, $realtime + 4000.0);
          join
        end else begin
          keep_frames({42, 43}, 2000, 3, $realtime + 4000.0);
        end
        wait_drain();
        counting = 0;
        bench::note($sformatf("bursts on channel %0d, %s: fetch_rsp_ready low in %0d core cycles, first beats at most %0d and %0d core cycles after their requests",
                              burst, phase[lone], ready_low, u_buffer.first_beat_cycles[0],
                              u_buffer.first_beat_cycles[1]));
      end
    end
    u_buffer.latency_mode = u_buffer.FIXED;
    if (u_buffer.late_beats != late_before)
      bench::fail($sformatf("the packet buffer returned %0d beats later than %0d counted cycles, so the pattern is not legal",
                            u_buffer.late_beats - late_before, LATENCY_LIMIT));
    check_underrun_counters();
  endtask

  // BURSTS AT THE HEAD'S DEADLINE
  // Both channels send 2000-byte frames back to back, and the packet buffer holds every beat until the oldest one
  // waiting reaches its limit. That beat goes, and its channel then sends every beat it has waiting, and those of
  // the requests that follow, back to back. A burst that starts on the other channel goes ahead, so the beats of the
  // first channel wait for their limits while the new burst lowers fetch_rsp_ready. A beat past the 64-cycle bound
  // fails the case, because the pattern is then no longer legal.
  task automatic case_shared_ready_deadline();
    int frames_before[2];
    int late_before;
    int longest_before;
    int ready_low;
    bit counting;
    watchdog_ns = $realtime + 20000.0;
    open_llid(45, 2'b01);
    open_llid(46, 2'b10);
    set_control(1);
    wait_sweeps(2);
    frames_before = '{u_monitor0.data_frames, u_monitor1.data_frames};
    late_before = u_buffer.late_beats;
    longest_before = u_buffer.max_latency;
    u_buffer.max_latency = 0;
    u_buffer.latency_mode = u_buffer.DEADLINE;
    u_buffer.bursting = '{0, 0};
    u_buffer.first_beat_cycles = '{0, 0};
    ready_low = 0;
    counting = 1;
    fork
      while (counting) begin
        @(posedge core_clk);
        ready_low += int'(fetch_rsp_ready !== 1'b1);
      end
    join_none
    keep_frames({45, 46}, 2000, 3, $realtime + 4000.0);
    wait_drain();
    counting = 0;
    u_buffer.latency_mode = u_buffer.FIXED;
    bench::note($sformatf("%0d and %0d frames sent, fetch_rsp_ready low in %0d core cycles, first beats at most %0d and %0d core cycles after their requests, longest read %0d counted cycles",
                          u_monitor0.data_frames - frames_before[0], u_monitor1.data_frames - frames_before[1],
                          ready_low, u_buffer.first_beat_cycles[0], u_buffer.first_beat_cycles[1],
                          u_buffer.max_latency));
    if (longest_before > u_buffer.max_latency)
      u_buffer.max_latency = longest_before;
    if (u_buffer.late_beats != late_before)
      bench::fail($sformatf("the packet buffer returned %0d beats later than %0d counted cycles, so the pattern is not legal",
                            u_buffer.late_beats - late_before, LATENCY_LIMIT));
    check_underrun_counters();
  endtask

  // GATES IN A ROW
  // Channel 0 sends 2000-byte frames back to back, and five grants for it are taken early in a data frame, more than
  // 200 ns before the boundary that ends it. The next five start words must be the five GATEs, the first at that
  // boundary and each of the others at the least gap that the idle rule allows after the one before. Then 32 grants
  // are taken together on a quiet block, and every GATE after the first must again follow at the least gap.
  task automatic check_gate_row(input string what, input int count, input realtime taken_at, input bit first_at_gap);
    int gates;
    gates = 0;
    for (int i = 0; i < u_monitor0.launch_gate.size() && i < count; i++) begin
      if (!u_monitor0.launch_gate[i]) begin
        bench::fail($sformatf("%s: start word %0d on channel 0 at %0.3f ns is a data frame, expected GATE %0d of %0d",
                              what, i + 1, u_monitor0.launch_at[i], i + 1, count));
        return;
      end
      gates++;
      if ((i > 0 || first_at_gap) && u_monitor0.launch_gap[i] != u_monitor0.launch_least_gap[i])
        bench::fail($sformatf("%s: GATE %0d of %0d on channel 0 at %0.3f ns starts %0d tx cycles after the start word before it, where the idle rule allows %0d",
                              what, i + 1, count, u_monitor0.launch_at[i], u_monitor0.launch_gap[i],
                              u_monitor0.launch_least_gap[i]));
    end
    if (gates != count)
      bench::fail($sformatf("%s: %0d of %0d GATEs sent on channel 0", what, gates, count));
    else if (first_at_gap && u_monitor0.launch_at[0] - taken_at < 200.0)
      bench::fail($sformatf("%s: the last grant was taken %0.1f ns before the boundary, too late for the case",
                            what, u_monitor0.launch_at[0] - taken_at));
  endtask

  task automatic take_grants(input int count, input int first_llid, output realtime taken_at);
    int grants_before;
    grants_before = grants_taken;
    for (int i = 0; i < count; i++)
      queue_grant(0, first_llid + i);
    for (int i = 0; i < 1000 && grants_taken < grants_before + count; i++)
      @(posedge core_clk);
    taken_at = $realtime;
  endtask

  task automatic case_gate_queue();
    realtime taken_at;
    realtime stop_time;
    int      gates_before;
    watchdog_ns = $realtime + 30000.0;
    open_llid(44, 2'b01);
    set_control(1);
    wait_sweeps(2);

    // five grants in a long data frame, twice
    stop_time = $realtime + 6000.0;
    fork
      keep_frames({44}, 2000, 3, stop_time);
      for (int round = 0; round < 2; round++) begin
        for (int i = 0; i < 2; i++) begin
          while (u_monitor0.in_data_frame() && $realtime < stop_time)
            @(posedge tx0_clk);
          while (!u_monitor0.in_data_frame() && $realtime < stop_time)
            @(posedge tx0_clk);
        end
        u_monitor0.clear_launches();
        u_monitor0.log_launches = 1;
        gates_before = gates_sent[0];
        take_grants(5, 100 + 5 * round, taken_at);
        while (gates_sent[0] < gates_before + 5 && $realtime < stop_time)
          @(posedge tx0_clk);
        u_monitor0.log_launches = 0;
        check_gate_row($sformatf("five grants in a data frame, round %0d", round + 1), 5, taken_at, 1);
      end
    join
    wait_drain();

    // 32 grants on a quiet block
    u_monitor0.clear_launches();
    u_monitor0.log_launches = 1;
    take_grants(32, 0, taken_at);
    wait_drain();
    u_monitor0.log_launches = 0;
    check_gate_row("32 grants on a quiet channel", 32, taken_at, 0);
  endtask

  // RUN SELECTION
  initial begin
    string names[$];
    // RTL checks wait for the core reset, because rst_n starts from flops in their power-up state.
    $assertoff;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("period_ns=%f", core_period))
      u_clocks.core_period = core_period;
    split_names(test_name, names);
    run_name = names[0];
    case (names[0])
      "workload":      run_workload();
      "idle":          run_idle();
      "reset_core":    run_reset_core();
      "reset_tx":      run_reset_tx();
      "reset_ref_axi": run_reset_ref_axi();
      "order":         run_order();
      "shaping":       run_shaping();
      "capacity":      run_capacity();
      "gate":          run_gate();
      "latency":       run_latency();
      "ready_reset":   run_ready_reset();
      "regs":          run_regs();
      default: begin
        watchdog_ns = 20000.0;
        start_up();
        run_case(names[0]);
      end
    endcase
    for (int i = 1; i < names.size(); i++)
      run_case(names[i]);
    check_underrun_counters();
    finish_run();
  end

  // WATCHDOG
  initial begin
    #1.0;
    while (watchdog_ns == 0.0 || $realtime < watchdog_ns)
      #100.0;
    bench::fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, $realtime));
    finish_run();
  end

endmodule
