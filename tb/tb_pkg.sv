package tb_pkg;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_PARAMS      = 12'h004;
  localparam logic [11:0] ADDR_CTRL        = 12'h008;
  localparam logic [11:0] ADDR_STATUS      = 12'h00C;
  localparam logic [11:0] ADDR_TIME_NOW    = 12'h010;
  localparam logic [11:0] ADDR_TIME_LOAD   = 12'h014;
  localparam logic [11:0] ADDR_PHY_OFFSET  = 12'h018;
  localparam logic [11:0] ADDR_SYNC_TIME   = 12'h01C;
  localparam logic [11:0] ADDR_OLT_MAC_LO  = 12'h020;
  localparam logic [11:0] ADDR_OLT_MAC_HI  = 12'h024;
  localparam logic [11:0] ADDR_CH0_RATE    = 12'h030;
  localparam logic [11:0] ADDR_CH0_BURST   = 12'h034;
  localparam logic [11:0] ADDR_CH1_RATE    = 12'h038;
  localparam logic [11:0] ADDR_CH1_BURST   = 12'h03C;
  localparam logic [11:0] ADDR_TABLE_LO    = 12'h040;
  localparam logic [11:0] ADDR_TABLE_HI    = 12'h044;
  localparam logic [11:0] ADDR_TABLE_CMD   = 12'h048;
  localparam logic [11:0] ADDR_CNT_DESC    = 12'h050;
  localparam logic [11:0] ADDR_CNT_ALLOW   = 12'h054;
  localparam logic [11:0] ADDR_CNT_DENY    = 12'h058;
  localparam logic [11:0] ADDR_CNT_GRANT   = 12'h05C;
  localparam logic [11:0] ADDR_CNT_DROP    = 12'h060;
  localparam logic [11:0] ADDR_QSTAT_SEL   = 12'h064;
  localparam logic [11:0] ADDR_QSTAT_DEPTH = 12'h068;
  localparam logic [11:0] ADDR_CNT_UNDERRUN0 = 12'h06C;
  localparam logic [11:0] ADDR_CNT_UNDERRUN1 = 12'h070;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam logic [31:0] BLOCK_ID = 32'h4844_5353;

  // CONTROL CHARACTERS
  localparam logic [7:0] CHAR_IDLE      = 8'h07;
  localparam logic [7:0] CHAR_START     = 8'hFB;
  localparam logic [7:0] CHAR_TERMINATE = 8'hFD;
  localparam logic [7:0] CHAR_ERROR     = 8'hFE;
  localparam logic [63:0] IDLE_WORD     = {8{CHAR_IDLE}};

  localparam int STORE_SLOTS = 1024;
  localparam int LATENCY_LIMIT = 64;

  // FRAME AND GRANT RECORDS
  typedef struct {
    logic [63:0] word;
    logic [31:0] pointer;
    int          length;
    int          priority_class;
    int          llid;
    realtime     taken_at;
    realtime     first_request_at;
    int          channel;
    bit          started;
    bit          sent;
    bit          lost;
    bit          may_be_lost;
  } frame_t;

  typedef struct {
    logic [63:0] word;
    realtime     taken_at;
    bit          may_be_lost;
  } grant_t;

  // RUN STATE
  string run_name = "";
  int    errors = 0;
  int    num_llid = 256;

  frame_t frames[$];
  int     pointer_to_frame[int unsigned];
  int     llid_waiting[256][$];
  int     last_started[256][2];
  int     channel_jobs[2][$];
  int     abort_jobs[2][$];
  int     job_at_reset[2] = '{-1, -1};   // oldest job read for the channel when its reset port fell
  realtime abort_until;
  int     fetch_frame[2];
  int     fetch_offset[2];
  bit     check_turns;            // both FIFOs were empty when the counts below were cleared
  int     words_claimed[2];       // FIFO words of the reads since then, headers included
  int     reads_claimed[2];
  int     last_read_channel;

  grant_t grants[2][$];
  grant_t abort_grants[2][$];
  realtime grant_blocked_until[2];

  // LLID settings as last written to table 0
  logic [1:0] llid_mask[256];
  logic [1:0] llid_previous_mask[256];
  realtime    llid_mask_changed[256];
  int         llid_group[256];
  bit         llid_drains[256];

  // REGISTER MIRRORS
  logic [47:0] olt_mac;
  logic [15:0] phy_offset;
  logic [15:0] sync_time;

  // COUNTS
  longint llid_bytes[256];
  longint llid_frames[256];
  longint group_bytes[64];
  longint channel_bytes[2];
  int     descriptors_taken;
  int     descriptors_dropped;
  int     descriptors_stored;
  int     frames_started;
  int     grants_taken;
  int     underruns_counted[2];   // frames cut by a late read since the last core reset
  realtime underrun_word_at[2];   // tx edge that sent the last counted error word
  int     gates_sent[2];
  int     sent_order[2][$];
  int     read_channels[$];       // channel of every frame-start read, in order
  int     llid_in_source[256];
  int     llid_taken[256];
  int     llid_on_port[256];
  realtime window_from;
  realtime window_to;
  longint window_bytes[256];

  // MPCP TIME MODEL
  int unsigned time_base;
  int unsigned delta_now[$];
  int unsigned delta_old[$];
  realtime     old_valid_until;
  realtime     ref_edge_times[$];
  int unsigned ref_edge_bases[$];
  int          pattern_phase;
  int          sync_edges;
  real         ref_period = 6.4;

  // Checks and models as static methods, so that every caller shares one copy of the code.
  class bench;

    // REPORTING
    static function void fail(string message);
      errors++;
      if (errors <= 40)
        $display("CHECK FAILED [%s] at %0.3f ns: %s", run_name, $realtime, message);
      if (errors == 40)
        $display("further failures are counted, not printed");
    endfunction

    static function void note(string message);
      $display("NOTE [%s] at %0.3f ns: %s", run_name, $realtime, message);
    endfunction

    // PACKET BUFFER CONTENT
    static function logic [7:0] buffer_byte(logic [31:0] address);
      logic [31:0] mixed;
      mixed = (address ^ (address >> 11)) * 32'h2545_F491;
      return mixed[31:24] ^ mixed[15:8];
    endfunction

    // CRC
    // The preamble CRC-8 of IEEE 802.3 clause 65 takes each octet least significant bit first, so it runs reflected.
    static function logic [7:0] crc8_step(logic [7:0] crc, logic [7:0] data);
      logic [7:0] value;
      value = crc ^ data;
      for (int i = 0; i < 8; i++)
        value = value[0] ? ((value >> 1) ^ 8'hE0) : (value >> 1);
      return value;
    endfunction

    static function logic [7:0] start_crc(logic [7:0] llid);
      logic [7:0] crc;
      crc = 8'h00;
      crc = crc8_step(crc, 8'hD5);
      crc = crc8_step(crc, 8'h55);
      crc = crc8_step(crc, 8'h55);
      crc = crc8_step(crc, 8'h00);
      crc = crc8_step(crc, llid);
      return crc;
    endfunction

    static function logic [31:0] crc32_step(logic [31:0] crc, logic [7:0] data);
      logic [31:0] value;
      value = crc ^ {24'd0, data};
      for (int i = 0; i < 8; i++)
        value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
      return value;
    endfunction

    // CHANNEL WORDS
    static function logic [63:0] start_word(logic [7:0] llid);
      return {start_crc(llid), llid, 8'h00, 8'h55, 8'h55, 8'hD5, 8'h55, CHAR_START};
    endfunction

    static function bit is_idle(logic [63:0] txd, logic [7:0] txc);
      return txc === 8'hFF && txd === IDLE_WORD;
    endfunction

    // GATE MPCPDU with the timestamp left at zero
    static function void gate_template(logic [63:0] grant, output logic [7:0] bytes[64]);
      logic [47:0] destination;
      destination = 48'h0180_C200_0001;
      for (int i = 0; i < 64; i++)
        bytes[i] = 8'h00;
      for (int i = 0; i < 6; i++) begin
        bytes[i] = destination[47 - 8 * i -: 8];
        bytes[6 + i] = olt_mac[47 - 8 * i -: 8];
      end
      bytes[12] = 8'h88;
      bytes[13] = 8'h08;
      bytes[14] = 8'h00;
      bytes[15] = 8'h02;
      bytes[20] = 8'h01;
      for (int i = 0; i < 4; i++)
        bytes[21 + i] = grant[31 - 8 * i -: 8];
      bytes[25] = grant[47:40];
      bytes[26] = grant[39:32];
      bytes[27] = sync_time[15:8];
      bytes[28] = sync_time[7:0];
    endfunction

    // DESCRIPTORS
    static function logic [63:0] descriptor(int llid, int length, int priority_class, logic [31:0] pointer,
                                               logic [13:0] filler);
      logic [63:0] word;
      word = '0;
      word[31:0] = pointer;
      word[42:32] = length[10:0];
      word[47:43] = filler[4:0];
      word[49:48] = priority_class[1:0];
      word[55:50] = filler[10:5];
      word[63:56] = llid[7:0];
      return word;
    endfunction

    static function bit mask_allows(int llid, int channel);
      if (llid_mask[llid][channel])
        return 1;
      return llid_previous_mask[llid][channel] && $realtime - llid_mask_changed[llid] < 2000.0;
    endfunction

    static function void set_llid(int llid, logic [63:0] word, bit drains);
      llid_previous_mask[llid] = llid_mask[llid];
      llid_mask[llid] = word[63:62];
      llid_mask_changed[llid] = $realtime;
      llid_group[llid] = int'(word[61:56]);
      llid_drains[llid] = drains;
    endfunction

    // DESCRIPTOR TAKEN
    static function void descriptor_taken(logic [63:0] word);
      frame_t frame;
      int id;
      descriptors_taken++;
      if (llid_in_source[word[63:56]] > 0)
        llid_in_source[word[63:56]]--;
      if (int'(word[63:56]) >= num_llid) begin
        descriptors_dropped++;
        return;
      end
      frame.word = word;
      frame.pointer = {word[31:4], 4'd0};
      frame.length = int'(word[42:32]);
      frame.priority_class = int'(word[49:48]);
      frame.llid = int'(word[63:56]);
      llid_taken[frame.llid]++;
      frame.taken_at = $realtime;
      frame.first_request_at = 0.0;
      frame.channel = -1;
      frame.started = 0;
      frame.sent = 0;
      frame.lost = 0;
      frame.may_be_lost = 0;
      id = frames.size();
      frames.push_back(frame);
      if (pointer_to_frame.exists(frame.pointer))
        fail($sformatf("bench reused pointer %h", frame.pointer));
      pointer_to_frame[frame.pointer] = id;
      llid_waiting[frame.llid].push_back(id);
      descriptors_stored++;
    endfunction

    // READ REQUESTS
    static function void start_frame_fetch(int channel, logic [31:0] address);
      int id;
      int llid;
      if (!pointer_to_frame.exists(address)) begin
        fail($sformatf("channel %0d read at %h, which starts no queued frame", channel, address));
        return;
      end
      id = pointer_to_frame[address];
      llid = frames[id].llid;
      if (frames[id].started || frames[id].lost) begin
        fail($sformatf("frame %0d (LLID %0d, pointer %h) read a second time or after it was dropped",
                       id, llid, address));
        return;
      end
      if (!mask_allows(llid, channel))
        fail($sformatf("frame %0d of LLID %0d sent to channel %0d outside its channel mask %b",
                       id, llid, channel, llid_mask[llid]));
      if (id < last_started[llid][channel])
        fail($sformatf("frame %0d of LLID %0d read after its younger frame %0d on channel %0d",
                       id, llid, last_started[llid][channel], channel));
      if (llid_mask[llid] != 2'b11) begin
        for (int i = 0; i < llid_waiting[llid].size(); i++) begin
          if (llid_waiting[llid][i] < id && !frames[llid_waiting[llid][i]].may_be_lost)
            fail($sformatf("frame %0d of LLID %0d read ahead of its older frame %0d", id, llid,
                           llid_waiting[llid][i]));
        end
      end
      for (int i = llid_waiting[llid].size() - 1; i >= 0; i--) begin
        if (llid_waiting[llid][i] == id)
          llid_waiting[llid].delete(i);
        else if (llid_waiting[llid][i] < id && frames[llid_waiting[llid][i]].may_be_lost
                 && llid_mask[llid] != 2'b11) begin
          frames[llid_waiting[llid][i]].lost = 1;
          llid_waiting[llid].delete(i);
        end
      end
      last_started[llid][channel] = id;
      frames[id].started = 1;
      frames[id].channel = channel;
      frames[id].first_request_at = $realtime;
      channel_jobs[channel].push_back(id);
      read_channels.push_back(channel);
      descriptors_stored--;
      frames_started++;
      fetch_frame[channel] = id;
      fetch_offset[channel] = 0;
    endfunction

    static function void read_request(int channel, logic [31:0] address, int length);
      int id;
      int expected_length;
      logic [31:0] expected_address;
      if (fetch_frame[channel] < 0) begin
        start_frame_fetch(channel, address);
        if (fetch_frame[channel] < 0)
          return;
      end
      id = fetch_frame[channel];
      expected_address = frames[id].pointer + fetch_offset[channel];
      expected_length = frames[id].length - fetch_offset[channel];
      if (expected_length > 128)
        expected_length = 128;
      if (address !== expected_address || length != expected_length)
        fail($sformatf("channel %0d read %h length %0d, expected %h length %0d (frame %0d, LLID %0d, length %0d)",
                       channel, address, length, expected_address, expected_length, id, frames[id].llid,
                       frames[id].length));
      if (check_turns)
        check_turn(channel, expected_length, fetch_offset[channel] == 0);
      fetch_offset[channel] += expected_length;
      if (fetch_offset[channel] >= frames[id].length)
        fetch_frame[channel] = -1;
    endfunction

    // A channel inside a frame is eligible while its next read fits its FIFO. Reads since the FIFOs were empty
    // bound the words in use from above, so a channel that passed over the other one while that bound left room
    // broke the alternation. Six reads or fewer also keep the other channel's request tracking below its limit.
    static function void check_turn(int channel, int bytes, bit first);
      int other;
      int other_bytes;
      other = 1 - channel;
      if (channel == last_read_channel && fetch_frame[other] >= 0 && reads_claimed[other] <= 6) begin
        other_bytes = frames[fetch_frame[other]].length - fetch_offset[other];
        if (other_bytes > 128)
          other_bytes = 128;
        if (words_claimed[other] + (other_bytes + 7) / 8 <= 64)
          fail($sformatf("channel %0d read twice in a row while channel %0d was inside a frame with room for its next read (%0d words claimed)",
                         channel, other, words_claimed[other]));
      end
      words_claimed[channel] += (bytes + 7) / 8 + int'(first);
      reads_claimed[channel]++;
      last_read_channel = channel;
    endfunction

    static function void start_turns();
      check_turns = 1;
      words_claimed = '{0, 0};
      reads_claimed = '{0, 0};
      last_read_channel = -1;
    endfunction

    // FRAMES ON THE CHANNELS
    static function void frame_sent(int id);
      int llid;
      frames[id].sent = 1;
      llid = frames[id].llid;
      llid_bytes[llid] += frames[id].length;
      llid_frames[llid]++;
      group_bytes[llid_group[llid]] += frames[id].length;
      channel_bytes[frames[id].channel] += frames[id].length;
      sent_order[frames[id].channel].push_back(id);
    endfunction

    // Bytes of frames whose start word leaves within the measuring window
    static function void frame_on_port(int id, realtime launched);
      llid_on_port[frames[id].llid]++;
      if (launched >= window_from && launched < window_to)
        window_bytes[frames[id].llid] += frames[id].length;
    endfunction

    static function void frame_cut(int id);
      frames[id].lost = 1;
    endfunction

    // Frames decided for a channel but not yet read are invisible here, so the oldest waiting frames of every LLID
    // that may use the channel are allowed to disappear.
    static function void mark_decided_frames(int channel);
      for (int llid = 0; llid < 256; llid++) begin
        if (llid_mask[llid][channel] || llid_previous_mask[llid][channel]) begin
          for (int i = 0; i < llid_waiting[llid].size() && i < 8; i++)
            frames[llid_waiting[llid][i]].may_be_lost = 1;
        end
      end
    endfunction

    static function void channel_reset(int channel);
      job_at_reset[channel] = (channel_jobs[channel].size() > 0) ? channel_jobs[channel][0] : -1;
      for (int i = 0; i < channel_jobs[channel].size(); i++)
        frames[channel_jobs[channel][i]].lost = 1;
      channel_jobs[channel].delete();
      mark_decided_frames(channel);
      for (int i = 0; i < grants[channel].size() && i < 1; i++)
        grants[channel][i].may_be_lost = 1;
    endfunction

    static function void core_reset();
      for (int channel = 0; channel < 2; channel++) begin
        abort_jobs[channel] = channel_jobs[channel];
        abort_grants[channel] = grants[channel];
        channel_jobs[channel].delete();
        grants[channel].delete();
        fetch_frame[channel] = -1;
      end
      foreach (frames[i]) begin
        if (!frames[i].sent)
          frames[i].lost = 1;
      end
      for (int llid = 0; llid < 256; llid++) begin
        llid_waiting[llid].delete();
        llid_taken[llid] = 0;
        llid_on_port[llid] = 0;
        llid_mask[llid] = 2'b00;
        llid_previous_mask[llid] = 2'b00;
        llid_group[llid] = 0;
      end
      descriptors_stored = 0;
      descriptors_taken = 0;
      descriptors_dropped = 0;
      frames_started = 0;
      grants_taken = 0;
      underruns_counted = '{0, 0};
      olt_mac = '0;
      phy_offset = '0;
      sync_time = '0;
      abort_until = $realtime + 60.0;
    endfunction

    // GRANTS
    static function void grant_taken(logic [63:0] word);
      grant_t grant;
      grant.word = word;
      grant.taken_at = $realtime;
      grant.may_be_lost = 0;
      grants[word[56]].push_back(grant);
      grants_taken++;
    endfunction

    // OPEN WORK
    static function bit frame_open(int id);
      return !frames[id].sent && !frames[id].lost && !frames[id].may_be_lost && llid_drains[frames[id].llid]
             && llid_mask[frames[id].llid] != 2'b00;
    endfunction

    static function int frames_outstanding();
      int count;
      count = 0;
      foreach (frames[i])
        count += int'(frame_open(i));
      return count;
    endfunction

    // Channel words of a frame with the idle words after it. The deficit before a start word is below 64, so
    // ceil(14 W / 64) idle words always suffice.
    static function int line_words(int length);
      int words;
      words = 2 + length / 8;
      return words + (14 * words + 63) / 64;
    endfunction

    // Frames that a channel reset allows to be lost are counted too, because they may still be sent.
    static function longint open_words(int channel);
      longint words;
      words = 0;
      foreach (frames[i]) begin
        if (!frames[i].sent && !frames[i].lost && llid_drains[frames[i].llid]
            && (frames[i].started ? frames[i].channel == channel : mask_allows(frames[i].llid, channel)))
          words += line_words(frames[i].length);
      end
      foreach (grants[channel][i])
        words += line_words(64);
      return words;
    endfunction

    static function void describe_open_frames();
      int shown;
      shown = 0;
      foreach (frames[i]) begin
        if (frame_open(i) && shown < 6) begin
          note($sformatf("open frame %0d: LLID %0d, length %0d, taken at %0.3f ns, %s", i, frames[i].llid,
                         frames[i].length, frames[i].taken_at,
                         frames[i].started ? $sformatf("read for channel %0d at %0.3f ns", frames[i].channel,
                                                       frames[i].first_request_at) : "never read"));
          shown++;
        end
      end
    endfunction

    static function int grants_outstanding();
      int count;
      count = 0;
      for (int channel = 0; channel < 2; channel++) begin
        for (int i = 0; i < grants[channel].size(); i++)
          count += int'(!grants[channel][i].may_be_lost);
      end
      return count;
    endfunction

    // MPCP TIME
    static function void time_ref_edge(bit reset_low);
      if (reset_low) begin
        time_base = 0;
        pattern_phase = 0;
        sync_edges = 0;
      end else if (sync_edges < 2) begin
        sync_edges++;
      end else begin
        if (pattern_phase == 0 || pattern_phase == 2)
          time_base++;
        pattern_phase = (pattern_phase + 1) % 5;
      end
      ref_edge_times.push_back($realtime);
      ref_edge_bases.push_back(time_base);
      if (ref_edge_times.size() > 40) begin
        void'(ref_edge_times.pop_front());
        void'(ref_edge_bases.pop_front());
      end
    endfunction

    // A GATE launched just after the assertion still carries the old time, but its base is already the restarted
    // one, so the old offsets are also kept with the old base folded in.
    static function void time_reset_asserted();
      delta_old = delta_now;
      foreach (delta_now[i])
        delta_old.push_back(delta_now[i] + time_base);
      delta_now.delete();
      delta_now.push_back(0);
      old_valid_until = $realtime + 30.0;
      time_base = 0;
      pattern_phase = 0;
      sync_edges = 0;
    endfunction

    // The load lands on one ref edge within 10 ref cycles of the response, so every base value from that window
    // gives a candidate offset. GATE stamps narrow the set later.
    static function void time_loaded(logic [31:0] value);
      int unsigned base;
      int phase;
      delta_old = delta_now;
      delta_now.delete();
      foreach (ref_edge_times[i]) begin
        if (ref_edge_times[i] >= $realtime - 10.5 * ref_period)
          add_delta(value - ref_edge_bases[i]);
      end
      base = time_base;
      phase = pattern_phase;
      for (int i = 0; i < 11; i++) begin
        if (sync_edges >= 2) begin
          if (phase == 0 || phase == 2)
            base++;
          phase = (phase + 1) % 5;
        end
        add_delta(value - base);
      end
      old_valid_until = $realtime + 11.0 * ref_period + 30.0;
    endfunction

    static function void add_delta(int unsigned delta);
      foreach (delta_now[i]) begin
        if (delta_now[i] == delta)
          return;
      end
      delta_now.push_back(delta);
    endfunction

    static function bit near(int unsigned value, int unsigned expected, int tolerance);
      int difference;
      difference = int'(value - expected);
      return difference >= -tolerance && difference <= tolerance;
    endfunction

    // Returns 1 when the stamp fits the current time within one tick, narrowing the candidate offsets.
    static function bit stamp_fits(int unsigned stamp, int unsigned base, realtime launched);
      int unsigned kept[$];
      foreach (delta_now[i]) begin
        if (near(stamp, base + delta_now[i] + phy_offset, 1))
          kept.push_back(delta_now[i]);
      end
      if (launched < old_valid_until) begin
        foreach (delta_old[i]) begin
          if (near(stamp, base + delta_old[i] + phy_offset, 1))
            return 1;
        end
      end
      if (kept.size() == 0)
        return 0;
      delta_now = kept;
      return 1;
    endfunction

    static function bit time_now_fits(int unsigned value, int unsigned base_before, int unsigned base_after);
      foreach (delta_now[i]) begin
        if (int'(value - (base_before + delta_now[i])) >= -2 && int'(value - (base_after + delta_now[i])) <= 1)
          return 1;
      end
      return 0;
    endfunction

    // RESET OF THE BENCH STATE
    static function void clear();
      frames.delete();
      pointer_to_frame.delete();
      for (int llid = 0; llid < 256; llid++) begin
        llid_waiting[llid].delete();
        last_started[llid][0] = -1;
        last_started[llid][1] = -1;
        llid_mask[llid] = 2'b00;
        llid_previous_mask[llid] = 2'b00;
        llid_mask_changed[llid] = 0.0;
        llid_group[llid] = 0;
        llid_drains[llid] = 1;
        llid_bytes[llid] = 0;
        llid_frames[llid] = 0;
        llid_in_source[llid] = 0;
        llid_taken[llid] = 0;
        llid_on_port[llid] = 0;
        window_bytes[llid] = 0;
      end
      window_from = -1.0;
      window_to = -1.0;
      for (int group = 0; group < 64; group++)
        group_bytes[group] = 0;
      for (int channel = 0; channel < 2; channel++) begin
        channel_jobs[channel].delete();
        abort_jobs[channel].delete();
        job_at_reset[channel] = -1;
        grants[channel].delete();
        abort_grants[channel].delete();
        grant_blocked_until[channel] = 0.0;
        fetch_frame[channel] = -1;
        fetch_offset[channel] = 0;
        channel_bytes[channel] = 0;
        gates_sent[channel] = 0;
        sent_order[channel].delete();
      end
      read_channels.delete();
      check_turns = 0;
      abort_until = -1.0;
      olt_mac = '0;
      phy_offset = '0;
      sync_time = '0;
      descriptors_taken = 0;
      descriptors_dropped = 0;
      descriptors_stored = 0;
      frames_started = 0;
      grants_taken = 0;
      underruns_counted = '{0, 0};
      underrun_word_at = '{-1.0, -1.0};
      time_base = 0;
      pattern_phase = 0;
      sync_edges = 0;
      delta_now.delete();
      delta_now.push_back(0);
      delta_old.delete();
      old_valid_until = -1.0;
      ref_edge_times.delete();
      ref_edge_bases.delete();
    endfunction

  endclass

endpackage
