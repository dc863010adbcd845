module tb_reset_timing (
  input logic        core_clk,
  input logic        axi_clk,
  input logic        tx0_clk,
  input logic        tx1_clk,
  input logic        ref_clk,
  input logic        core_rst_n,
  input logic        axi_rst_n,
  input logic        tx0_rst_n,
  input logic        tx1_rst_n,
  input logic        ref_rst_n,
  input logic [63:0] ch0_txd,
  input logic [7:0]  ch0_txc,
  input logic [63:0] ch1_txd,
  input logic [7:0]  ch1_txc,
  input logic        desc_valid,
  input logic        desc_ready,
  input logic        gate_req_valid,
  input logic        gate_req_ready,
  input logic        fetch_req_valid,
  input logic        fetch_req_ready,
  input logic        fetch_req_channel,
  input logic        axi_awvalid,
  input logic        axi_awready,
  input logic [11:0] axi_awaddr,
  input logic        axi_wvalid,
  input logic        axi_wready,
  input logic [31:0] axi_wdata,
  input logic        axi_bvalid,
  input logic        axi_arvalid,
  input logic        axi_arready,
  input logic [11:0] axi_araddr,
  input logic        axi_rvalid,
  input logic [31:0] axi_rdata,
  input logic [1:0]  axi_rresp
);
  import tb_pkg::*;

  // Edge counts from the interface note, section Times after a reset or a time load
  localparam int READY_AFTER_RESTART = 9;     // ref edges from the release of ref_rst_n
  localparam int REQUEST_AFTER_WRITE = 3;     // ref edges from the core edge that takes a TIME_LOAD write
  localparam int LOAD_AFTER_REQUEST  = 4;     // ref edges to the edge from which time equals the loaded value
  localparam int READY_AFTER_REQUEST = 7;     // ref edges
  localparam int GATE_AFTER_READY    = 8;     // tx edges
  localparam int VALID_AFTER_READY   = 4;     // core edges, STATUS bit 2 rises
  localparam int VALID_AFTER_FALL    = 3;     // core edges, STATUS bit 2 falls
  localparam int BVALID_AFTER_WRITE  = 1;     // core edges from the edge that takes a write to the one raising bvalid
  localparam int RVALID_AFTER_READ   = 1;     // core edges from the edge that samples a read to the one raising rvalid
  localparam int SEEN_AFTER_RELEASE  = 2;     // core edges from the channel's second tx edge to the core's view
  localparam int CHANNEL_HOLD        = 128;   // core cycles
  localparam int FIRST_READ_AFTER    = 17;    // core edges from the end of the hold to the earliest first read
  localparam int COUNT_AFTER_WORD    = 3;     // core edges from the tx edge of an error word to its count

  bit enabled = 0;

  // MPCP TIME EVENTS
  // An event is a ref reset or a TIME_LOAD write. It has a ref edge at which time stops and one at which it is ready
  // again (edge R), and at each of them the tx and core edge counts give the edges the note counts from.
  longint core_edge = 0;
  longint tx_edge[2] = '{0, 0};
  longint ref_edge = 0;

  string  event_cause = "";
  longint fall_ref_edge = -1;
  longint ready_ref_edge = -1;
  longint fall_core_edge = -1;
  longint ready_core_edge = -1;
  longint ready_tx_edge[2] = '{-1, -1};
  bit     ready_known = 0;
  bit     load_pending = 0;
  logic [31:0] load_value;
  logic [31:0] written_value;
  longint load_ref_edge = -1;
  realtime load_edge_time = -1.0;          // the edge from which MPCP time equals the loaded value

  // register reads around an event
  bit          bvalid_before = 0;
  bit          rvalid_before = 0;
  bit          read_is_status = 0;
  bit          read_is_time = 0;
  logic [31:0] frozen_time;
  bit          frozen_known = 0;
  int          status_reads[2] = '{0, 0};   // reads checked while bit 2 is expected low and high
  realtime     core_edge_times[$];

  // A core edge at the same time as the given one counts, because its registers still take the old values.
  function automatic longint core_edges_until(realtime at);
    longint count;
    count = core_edge - core_edge_times.size();
    foreach (core_edge_times[i])
      if (core_edge_times[i] <= at)
        count++;
    return count;
  endfunction

  // UNDERRUN COUNTS
  // Every OKAY read of CNT_UNDERRUN0 or CNT_UNDERRUN1 is held to the bench's count of cut frames. The newest cut
  // frame of a channel must show from the third core edge after the tx edge that sent its error word, and may not
  // show at or before that tx edge. Reads in between may see either value.
  int     read_counter = -1;
  int     counts_known[2] = '{0, 0};
  longint word_edge[2] = '{-1000, -1000};    // core edges up to the tx edge of the newest error word
  int     counter_reads = 0;
  int     reads_after_word[2][0:7];          // reads of a counter by sampled core edge after its newest error word

  function automatic void follow_underruns();
    for (int channel = 0; channel < 2; channel++) begin
      if (underruns_counted[channel] > counts_known[channel])
        word_edge[channel] = core_edges_until(underrun_word_at[channel]);
      else if (underruns_counted[channel] < counts_known[channel])
        word_edge[channel] = -1000;
      counts_known[channel] = underruns_counted[channel];
    end
  endfunction

  function automatic void check_counter_read(int channel, longint sampled, logic [31:0] data);
    longint after;
    bit     newest_shows;
    bit     newest_missing;
    counter_reads++;
    after = sampled - word_edge[channel];
    if (after >= 0 && after < 8)
      reads_after_word[channel][after]++;
    newest_shows = data === 32'(counts_known[channel]);
    newest_missing = counts_known[channel] > 0 && word_edge[channel] >= 0 && data === 32'(counts_known[channel] - 1);
    if (word_edge[channel] < 0 && !newest_shows)
      bench::fail($sformatf("CNT_UNDERRUN%0d reads %0d, expected %0d cut frames since the last core reset",
                            channel, data, counts_known[channel]));
    else if (after >= COUNT_AFTER_WORD && !newest_shows)
      bench::fail($sformatf("CNT_UNDERRUN%0d reads %0d at core edge %0d after the error word, expected %0d",
                            channel, data, after, counts_known[channel]));
    else if (after <= 0 && !newest_missing)
      bench::fail($sformatf("CNT_UNDERRUN%0d reads %0d at core edge %0d after the error word, expected %0d",
                            channel, data, after, counts_known[channel] - 1));
    else if (after > 0 && after < COUNT_AFTER_WORD && !newest_shows && !newest_missing)
      bench::fail($sformatf("CNT_UNDERRUN%0d reads %0d at core edge %0d after the error word, expected %0d or %0d",
                            channel, data, after, counts_known[channel] - 1, counts_known[channel]));
  endfunction

  function automatic void new_event(string cause);
    event_cause = cause;
    fall_ref_edge = -1;
    ready_ref_edge = -1;
    fall_core_edge = -1;
    ready_core_edge = -1;
    ready_known = 0;
    frozen_known = 0;
    load_ref_edge = -1;
    load_edge_time = -1.0;
  endfunction

  always @(negedge ref_rst_n) begin
    new_event("ref reset");
    fall_ref_edge = ref_edge + 1;
  end

  always @(posedge ref_rst_n)
    ready_ref_edge = ref_edge + READY_AFTER_RESTART;

  // ref edges counted from a core edge in the past, by the times of recent ref edges
  realtime ref_edge_times[$];
  realtime tx_period[2] = '{2.56, 2.56};
  realtime tx_last_edge[2] = '{0.0, 0.0};

  function automatic longint ref_edges_before(realtime at);
    longint count;
    count = ref_edge - ref_edge_times.size();
    foreach (ref_edge_times[i])
      if (ref_edge_times[i] < at)
        count++;
    return count;
  endfunction

  always @(posedge ref_clk) begin
    ref_edge++;
    ref_edge_times.push_back($realtime);
    if (ref_edge_times.size() > 40)
      void'(ref_edge_times.pop_front());
    if (ref_edge == fall_ref_edge)
      fall_core_edge = core_edge + VALID_AFTER_FALL;
    if (ref_edge == load_ref_edge)
      load_edge_time = $realtime;
    if (ref_edge == ready_ref_edge) begin
      ready_tx_edge[0] = tx_edge[0];
      ready_tx_edge[1] = tx_edge[1];
      ready_core_edge = core_edge + VALID_AFTER_READY;
      ready_known = 1;
    end
  end

  // FIRST GATE
  // An armed channel is idle and enabled with a grant waiting, so its next start word is the GATE. Its stamp must
  // carry the new time, counted from the exact edge of the load or from the restart, within one tick.
  bit      gate_armed[2] = '{0, 0};
  int      gates_timed[2] = '{0, 0};
  int      stamp_word[2] = '{-1, -1};
  int      stamps_checked = 0;
  realtime gate_launched[2];

  function automatic void expect_gate(int channel);
    gate_armed[channel] = 1;
  endfunction

  // tick count of the bench's time model after the last ref edge before the given time
  function automatic longint model_ticks(realtime at);
    longint ticks;
    ticks = -1;
    foreach (tb_pkg::ref_edge_times[i])
      if (tb_pkg::ref_edge_times[i] < at)
        ticks = tb_pkg::ref_edge_bases[i];
    return ticks;
  endfunction

  function automatic void check_stamp(int channel, logic [63:0] data);
    int unsigned stamp;
    int unsigned expected;
    longint      ticks_now;
    longint      ticks_at_load;
    stamp = {data[7:0], data[15:8], data[23:16], data[31:24]};
    stamps_checked++;
    ticks_now = model_ticks(gate_launched[channel]);
    expected = int'(ticks_now);
    if (event_cause == "time load") begin
      ticks_at_load = model_ticks(load_edge_time + 0.001);
      expected = load_value + int'(ticks_now - ticks_at_load);
    end
    if (ticks_now < 0 || (event_cause == "time load" && (load_edge_time < 0.0 || ticks_at_load < 0)))
      bench::fail($sformatf("channel %0d first GATE stamp after a %s cannot be placed in the time model", channel,
                            event_cause));
    else if (!bench::near(stamp, expected + phy_offset, 1))
      bench::fail($sformatf("channel %0d first GATE after a %s stamped %h, expected %h + offset %h (+/- 1 tick)",
                            channel, event_cause, stamp, expected, phy_offset));
  endfunction

  function automatic void check_gate(int channel, logic [63:0] data, logic [7:0] control);
    longint launched;
    longint expected;
    launched = tx_edge[channel] - 1;
    expected = ready_tx_edge[channel] + GATE_AFTER_READY;
    if (stamp_word[channel] >= 0) begin
      if (stamp_word[channel] == 3) begin
        check_stamp(channel, data);
        stamp_word[channel] = -1;
      end else begin
        stamp_word[channel]++;
      end
    end
    if (!enabled || !gate_armed[channel])
      return;
    if (control === 8'h01 && data[7:0] === CHAR_START) begin
      gate_armed[channel] = 0;
      gates_timed[channel]++;
      stamp_word[channel] = 1;
      gate_launched[channel] = $realtime - tx_period[channel];
      if (!ready_known)
        bench::fail($sformatf("channel %0d GATE starts before edge R of a %s", channel, event_cause));
      else if (launched != expected)
        bench::fail($sformatf("channel %0d first GATE after a %s starts at tx edge %0d after edge R, expected %0d",
                              channel, event_cause, launched - ready_tx_edge[channel], GATE_AFTER_READY));
    end else if (ready_known && launched >= expected) begin
      gate_armed[channel] = 0;
      bench::fail($sformatf("channel %0d sends no GATE at tx edge %0d after edge R of a %s", channel,
                            GATE_AFTER_READY, event_cause));
    end
  endfunction

  // FIRST READ AFTER A CHANNEL RESET
  // The core sees the release two core edges after the channel's second tx edge, and the read hold lasts 128 core
  // cycles from there. A frame that waits for the channel is then read in the first decision slot that starts 17
  // edges or more after the hold. The slot phase is not visible at the ports, so the read lies in a window of four
  // edges whose ends are exact.
  longint tx_release_edge[2] = '{-1, -1};
  longint hold_end[2] = '{-1, -1};
  bit     read_armed[2] = '{0, 0};
  int     reads_timed[2] = '{0, 0};

  function automatic void expect_read(int channel);
    read_armed[channel] = 1;
    hold_end[channel] = -1;
  endfunction

  always @(posedge tx0_rst_n)
    tx_release_edge[0] = tx_edge[0];

  always @(posedge tx1_rst_n)
    tx_release_edge[1] = tx_edge[1];

  always @(negedge tx0_rst_n) begin
    tx_release_edge[0] = -1;
    hold_end[0] = -1;
  end

  always @(negedge tx1_rst_n) begin
    tx_release_edge[1] = -1;
    hold_end[1] = -1;
  end

  function automatic void channel_edge(int channel);
    if (tx_release_edge[channel] >= 0 && tx_edge[channel] == tx_release_edge[channel] + 2)
      hold_end[channel] = core_edge + SEEN_AFTER_RELEASE + CHANNEL_HOLD;
  endfunction

  always @(posedge tx0_clk) begin
    tx_edge[0]++;
    tx_period[0] = $realtime - tx_last_edge[0];
    tx_last_edge[0] = $realtime;
    check_gate(0, ch0_txd, ch0_txc);
    channel_edge(0);
  end

  always @(posedge tx1_clk) begin
    tx_edge[1]++;
    tx_period[1] = $realtime - tx_last_edge[1];
    tx_last_edge[1] = $realtime;
    check_gate(1, ch1_txd, ch1_txc);
    channel_edge(1);
  end

  function automatic void check_read(int channel);
    longint offset;
    if (!read_armed[channel])
      return;
    read_armed[channel] = 0;
    reads_timed[channel]++;
    offset = core_edge - hold_end[channel];
    if (hold_end[channel] < 0)
      bench::fail($sformatf("channel %0d read before the core can have seen the end of its reset", channel));
    else if (offset < FIRST_READ_AFTER || offset >= FIRST_READ_AFTER + 4)
      bench::fail($sformatf("channel %0d first read after its reset at core edge %0d after the hold, expected %0d to %0d",
                            channel, offset, FIRST_READ_AFTER, FIRST_READ_AFTER + 3));
  endfunction

  function automatic void check_read_missing();
    for (int channel = 0; channel < 2; channel++) begin
      if (read_armed[channel] && hold_end[channel] >= 0 && core_edge - hold_end[channel] >= FIRST_READ_AFTER + 4) begin
        read_armed[channel] = 0;
        bench::fail($sformatf("channel %0d issues no read by core edge %0d after its hold with a frame waiting",
                              channel, FIRST_READ_AFTER + 3));
      end
    end
  endfunction

  // FIRST TRANSFER AFTER A CORE OR AXI RESET
  // Each port is held with valid high across the release. Its ready must stay low before the edge the note gives,
  // and the transfer must be taken at that edge.
  localparam int AXI_AFTER_AXI_RELEASE    = 3;    // axi edges
  localparam int AXI_AFTER_CORE_RELEASE   = 2;    // core edges, then the second axi edge after them
  localparam int GRANT_AFTER_RELEASE      = 4;    // core edges
  localparam int DESCRIPTOR_AFTER_RELEASE = 259;  // core edges

  typedef enum int {WAIT_NONE, WAIT_AXI_RESET, WAIT_CORE_RESET} axi_wait_t;

  axi_wait_t axi_wait = WAIT_NONE;
  bit        arm_axi_reset = 0;
  bit        arm_core_reset = 0;
  bit        core_wait = 0;
  int        axi_edges_since = 0;
  int        axi_edges_after_seen = 0;
  int        core_edges_since = 0;
  realtime   core_seen_at = -1.0;
  bit        port_pending[5];
  int        ports_timed = 0;
  string     port_names[5] = '{"AXI read address", "AXI write address", "AXI write data", "grant", "descriptor"};

  function automatic void expect_axi_after_axi_reset();
    arm_axi_reset = 1;
  endfunction

  function automatic void expect_after_core_reset();
    arm_core_reset = 1;
  endfunction

  // Only a read held across the release is timed. This runs outside the timing cases too.
  bit arm_read_only = 0;
  bit read_only = 0;

  function automatic void expect_read_after_core_reset();
    arm_core_reset = 1;
    arm_read_only = 1;
  endfunction

  always @(posedge axi_rst_n)
    if (arm_axi_reset) begin
      arm_axi_reset = 0;
      axi_wait = WAIT_AXI_RESET;
      axi_edges_since = 0;
      for (int i = 0; i < 3; i++)
        port_pending[i] = 1;
    end

  always @(posedge core_rst_n)
    if (arm_core_reset) begin
      arm_core_reset = 0;
      axi_wait = WAIT_CORE_RESET;
      core_wait = 1;
      core_edges_since = 0;
      axi_edges_after_seen = 0;
      core_seen_at = -1.0;
      read_only = arm_read_only;
      arm_read_only = 0;
      for (int i = 0; i < 5; i++)
        port_pending[i] = !read_only || i == 0;
    end

  function automatic void check_port(int port, logic valid, logic ready, bit at_edge, string position);
    if (!port_pending[port])
      return;
    if (!at_edge) begin
      if (ready !== 1'b0) begin
        port_pending[port] = 0;
        bench::fail($sformatf("%s ready is high at %s, before the first edge the note allows", port_names[port],
                              position));
      end
    end else begin
      port_pending[port] = 0;
      ports_timed++;
      if (valid !== 1'b1)
        bench::fail($sformatf("the bench holds no %s at %s", port_names[port], position));
      else if (ready !== 1'b1)
        bench::fail($sformatf("%s is not taken at %s, the first edge the note allows", port_names[port], position));
    end
  endfunction

  // CORE EDGE
  always @(posedge core_clk) begin
    longint sampled;
    bit     expected;
    core_edge++;
    core_edge_times.push_back($realtime);
    if (core_edge_times.size() > 8)
      void'(core_edge_times.pop_front());

    // TIME_LOAD taken
    if (axi_bvalid === 1'b1 && !bvalid_before && load_pending) begin
      load_pending = 0;
      load_value = written_value;
      fall_ref_edge = ref_edges_before(core_edge_times[core_edge_times.size() - 2 - BVALID_AFTER_WRITE]) + REQUEST_AFTER_WRITE;
      load_ref_edge = fall_ref_edge + LOAD_AFTER_REQUEST;
      ready_ref_edge = fall_ref_edge + READY_AFTER_REQUEST;
    end
    bvalid_before = axi_bvalid === 1'b1;

    // STATUS and TIME_NOW reads show the registers as they stood before the edge that samples them
    if (enabled && axi_rvalid === 1'b1 && !rvalid_before && fall_core_edge >= 0) begin
      sampled = core_edge - 2 - RVALID_AFTER_READ;
      if (sampled >= fall_core_edge) begin
        expected = ready_known && sampled >= ready_core_edge;
        if (read_is_status) begin
          status_reads[expected]++;
          if (axi_rdata[2] !== expected)
            bench::fail($sformatf("STATUS bit 2 reads %b at core edge %0d after it fell for a %s, expected %b",
                                  axi_rdata[2], sampled - fall_core_edge, event_cause, expected));
        end
        if (read_is_time && !expected) begin
          if (frozen_known && axi_rdata !== frozen_time)
            bench::fail($sformatf("TIME_NOW changes from %h to %h while the time is not valid after a %s",
                                  frozen_time, axi_rdata, event_cause));
          frozen_time = axi_rdata;
          frozen_known = 1;
        end
      end
    end
    follow_underruns();
    if (axi_rvalid === 1'b1 && !rvalid_before && read_counter >= 0 && axi_rresp === RESP_OKAY)
      check_counter_read(read_counter, core_edge - 2 - RVALID_AFTER_READ, axi_rdata);
    rvalid_before = axi_rvalid === 1'b1;

    // first reads and the first transfers after a core reset
    if (enabled && fetch_req_valid === 1'b1 && fetch_req_ready === 1'b1)
      check_read(int'(fetch_req_channel));
    if (enabled)
      check_read_missing();
    if ((enabled || read_only) && core_wait) begin
      core_edges_since++;
      if (core_edges_since == AXI_AFTER_CORE_RELEASE)
        core_seen_at = $realtime;
      check_port(3, gate_req_valid, gate_req_ready, core_edges_since == GRANT_AFTER_RELEASE,
                 $sformatf("core edge %0d after the core reset", core_edges_since));
      check_port(4, desc_valid, desc_ready, core_edges_since == DESCRIPTOR_AFTER_RELEASE,
                 $sformatf("core edge %0d after the core reset", core_edges_since));
      core_wait = port_pending[3] || port_pending[4] || core_edges_since < AXI_AFTER_CORE_RELEASE;
    end
  end

  // AXI EDGE
  always @(posedge axi_clk) begin
    bit    at_edge;
    string position;
    if (axi_wvalid === 1'b1 && axi_wready === 1'b1)
      written_value = axi_wdata;
    if (axi_awvalid === 1'b1 && axi_awready === 1'b1 && axi_awaddr == ADDR_TIME_LOAD) begin
      new_event("time load");
      load_pending = 1;
    end
    if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
      read_is_status = axi_araddr == ADDR_STATUS;
      read_is_time = axi_araddr == ADDR_TIME_NOW;
      read_counter = (axi_araddr == ADDR_CNT_UNDERRUN0) ? 0 : (axi_araddr == ADDR_CNT_UNDERRUN1) ? 1 : -1;
    end
    if ((enabled || read_only) && axi_wait != WAIT_NONE) begin
      if (axi_wait == WAIT_AXI_RESET) begin
        axi_edges_since++;
        at_edge = axi_edges_since == AXI_AFTER_AXI_RELEASE;
        position = $sformatf("axi edge %0d after the AXI reset", axi_edges_since);
      end else begin
        if (core_seen_at >= 0.0 && $realtime > core_seen_at)
          axi_edges_after_seen++;
        at_edge = axi_edges_after_seen == 2;
        position = $sformatf("axi edge %0d after core edge %0d of the core reset", axi_edges_after_seen,
                             AXI_AFTER_CORE_RELEASE);
      end
      check_port(0, axi_arvalid, axi_arready, at_edge, position);
      check_port(1, axi_awvalid, axi_awready, at_edge, position);
      check_port(2, axi_wvalid, axi_wready, at_edge, position);
      if (!port_pending[0] && !port_pending[1] && !port_pending[2]) begin
        axi_wait = WAIT_NONE;
        read_only = 0;
      end
    end
  end

endmodule
