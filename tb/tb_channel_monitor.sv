module tb_channel_monitor #(
  parameter int CHANNEL = 0
) (
  input logic        tx_clk,
  input logic        tx_rst_n,
  input logic [63:0] txd,
  input logic [7:0]  txc
);
  import tb_pkg::*;

  typedef enum int {IDLE, DATA, GATE, CHOOSE, RESYNC} state_t;

  localparam logic [63:0] UNDERRUN_WORD = {{7{CHAR_IDLE}}, CHAR_ERROR};

  bit     enabled = 0;
  bit     gap_check = 0;           // excess idle before a frame that was read long ago fails
  logic [31:0] late_pointer = '1;  // frame with one read answered past the latency bound
  state_t state = IDLE;

  // FEC IDLE RULE
  int deficit = 0;
  int idles_since_end = 1000;
  int required_idles = 1;

  // CURRENT FRAME
  int          frame_id = -1;
  int          frame_length = 0;
  int          byte_index = 0;
  int          frame_words = 0;
  grant_t      gate_grant;
  logic [7:0]  gate_expected[64];
  logic [7:0]  gate_received[64];
  logic [31:0] gate_crc;
  int unsigned start_base;
  realtime     start_launched;
  realtime     last_end_launched = -1.0;

  // LAUNCH EDGE STATE
  logic        reset_at_edge = 1'b0;
  logic        reset_at_edge_before = 1'b0;
  int unsigned base_at_edge = 0;
  realtime     time_at_edge = 0.0;
  longint      cycle = 0;

  // FRAME HISTORY FOR THE FIGURES
  longint start_cycles[$];
  int     words_of_frame[$];
  int     minimum_idles[$];
  int     data_frames = 0;
  int     gate_frames = 0;
  int     aborted_frames = 0;
  int     excess_gaps = 0;
  int     underruns = 0;
  int     underrun_byte = -1;
  realtime last_completion = 0.0;  // end of the last frame or GATE, cut ones included

  // LAUNCH LOG
  bit          log_launches = 0;
  bit          launch_gate[$];
  longint      launch_cycle[$];
  realtime     launch_at[$];
  int          launch_gap[$];         // tx cycles from the previous start word, 0 if unknown
  int          launch_least_gap[$];   // the gap that the idle rule asks
  logic [63:0] start_words[$];

  function automatic string describe(logic [63:0] data, logic [7:0] control);
    return $sformatf("txd %h txc %h", data, control);
  endfunction

  function automatic void forget_history();
    start_cycles.delete();
    words_of_frame.delete();
    minimum_idles.delete();
  endfunction

  function automatic void restart();
    state = IDLE;
    deficit = 0;
    idles_since_end = 1000;
    frame_id = -1;
    last_end_launched = -1.0;
    forget_history();
  endfunction

  function automatic void end_frame();
    int excess;
    deficit += 14;
    frame_words++;
    excess = deficit - 63;
    required_idles = (excess > 64) ? (excess + 63) / 64 : 1;
    words_of_frame.push_back(frame_words);
    minimum_idles.push_back(required_idles);
    idles_since_end = 0;
    last_end_launched = time_at_edge;
    last_completion = time_at_edge;
    state = IDLE;
  endfunction

  function automatic void cut_frame();
    if (state == DATA && frame_id >= 0)
      bench::frame_cut(frame_id);
    aborted_frames++;
    frame_id = -1;
  endfunction

  // A frame cut by a core reset ends with an error character after zero or more of its own data lanes.
  function automatic bit is_error_word(logic [63:0] data, logic [7:0] control);
    for (int k = 0; k < 8; k++) begin
      if (control[k])
        return data[8 * k +: 8] == CHAR_ERROR;
    end
    return 0;
  endfunction

  // START WORD
  function automatic void take_start(logic [63:0] data);
    logic [7:0] llid;
    int         job;
    bit         data_fits;
    bit         grant_fits;
    llid = data[55:48];
    if (log_launches)
      start_words.push_back(data);
    if (data !== bench::start_word(llid))
      bench::fail($sformatf("channel %0d start word %h, expected %h for LLID %0d", CHANNEL, data, bench::start_word(llid), llid));
    if (idles_since_end < 1 || deficit >= 64)
      bench::fail($sformatf("channel %0d start word after %0d idle words with deficit %0d (FEC idle rule)", CHANNEL,
                     idles_since_end, deficit));

    job = -1;
    if (channel_jobs[CHANNEL].size() > 0)
      job = channel_jobs[CHANNEL][0];
    else if ($realtime < abort_until && abort_jobs[CHANNEL].size() > 0)
      job = abort_jobs[CHANNEL][0];
    else if (tx_rst_n !== 1'b1)
      job = job_at_reset[CHANNEL];      // the port fell after this word left, and its jobs are already dropped
    data_fits = job >= 0 && frames[job].llid == int'(llid);

    while (grants[CHANNEL].size() > 0 && grants[CHANNEL][0].may_be_lost && grants[CHANNEL][0].word[55:48] != llid)
      void'(grants[CHANNEL].pop_front());
    grant_fits = 0;
    if (grants[CHANNEL].size() > 0 && grants[CHANNEL][0].word[55:48] == llid) begin
      grant_fits = 1;
      gate_grant = grants[CHANNEL][0];
    end else if ($realtime < abort_until && abort_grants[CHANNEL].size() > 0
                 && abort_grants[CHANNEL][0].word[55:48] == llid) begin
      grant_fits = 1;
      gate_grant = abort_grants[CHANNEL][0];
    end

    frame_words = 1;
    byte_index = 0;
    start_launched = time_at_edge;
    start_base = base_at_edge;
    start_cycles.push_back(cycle);
    deficit += 14;
    idles_since_end = 0;
    frame_id = job;
    if (data_fits && grant_fits) begin
      state = CHOOSE;
    end else if (data_fits) begin
      begin_data();
    end else if (grant_fits) begin
      begin_gate();
    end else begin
      bench::fail($sformatf("channel %0d frame for LLID %0d starts, but the next frame is %s and the next grant is %s",
                     CHANNEL, llid, job >= 0 ? $sformatf("LLID %0d", frames[job].llid) : "none",
                     grants[CHANNEL].size() > 0 ? $sformatf("LLID %0d", grants[CHANNEL][0].word[55:48]) : "none"));
      state = RESYNC;
      forget_history();
    end
  endfunction

  function automatic void log_launch(bit gate);
    if (!log_launches)
      return;
    launch_gate.push_back(gate);
    launch_cycle.push_back(start_cycles[$]);
    launch_at.push_back(start_launched);
    if (start_cycles.size() > 1) begin
      launch_gap.push_back(int'(start_cycles[$] - start_cycles[$ - 1]));
      launch_least_gap.push_back(words_of_frame[$] + minimum_idles[$]);
    end else begin
      launch_gap.push_back(0);
      launch_least_gap.push_back(0);
    end
  endfunction

  function automatic void clear_launches();
    launch_gate.delete();
    launch_cycle.delete();
    launch_at.delete();
    launch_gap.delete();
    launch_least_gap.delete();
    start_words.delete();
  endfunction

  function automatic void begin_data();
    realtime ready_at;
    log_launch(0);
    state = DATA;
    frame_length = frames[frame_id].length;
    bench::frame_on_port(frame_id, start_launched);
    if (channel_jobs[CHANNEL].size() > 0 && channel_jobs[CHANNEL][0] == frame_id)
      void'(channel_jobs[CHANNEL].pop_front());
    else if (abort_jobs[CHANNEL].size() > 0 && abort_jobs[CHANNEL][0] == frame_id)
      void'(abort_jobs[CHANNEL].pop_front());

    // GATE first at a boundary
    if (grants[CHANNEL].size() > 0 && !grants[CHANNEL][0].may_be_lost && last_end_launched >= 0.0) begin
      ready_at = grants[CHANNEL][0].taken_at + 200.0;
      if (grant_blocked_until[CHANNEL] > ready_at)
        ready_at = grant_blocked_until[CHANNEL];
      if (ready_at < last_end_launched)
        bench::fail($sformatf("channel %0d data frame of LLID %0d starts ahead of a grant (LLID %0d) taken at %0.3f ns",
                       CHANNEL, frames[frame_id].llid, grants[CHANNEL][0].word[55:48], grants[CHANNEL][0].taken_at));
    end

    // no spare idle before a frame that is ready
    if (gap_check && start_cycles.size() > 1 && idles_before_start() > minimum_idles[$]
        && frames[frame_id].first_request_at < last_end_launched - 125.0) begin
      excess_gaps++;
      bench::fail($sformatf("channel %0d sent %0d idle words where %0d were required, with frame %0d read at %0.3f ns",
                     CHANNEL, idles_before_start(), minimum_idles[$], frame_id, frames[frame_id].first_request_at));
    end
  endfunction

  function automatic int idles_before_start();
    return int'(start_cycles[$] - start_cycles[$ - 1]) - words_of_frame[$];
  endfunction

  function automatic void begin_gate();
    log_launch(1);
    state = GATE;
    frame_id = -1;
    frame_length = 64;
    bench::gate_template(gate_grant.word, gate_expected);
    gate_crc = 32'hFFFF_FFFF;
    if (grants[CHANNEL].size() > 0 && grants[CHANNEL][0].word == gate_grant.word)
      void'(grants[CHANNEL].pop_front());
    else
      void'(abort_grants[CHANNEL].pop_front());
  endfunction

  // FRAME WORDS
  function automatic void take_data_word(logic [63:0] data, logic [7:0] control);
    logic [63:0] expected_data;
    logic [7:0]  expected_control;
    int          position;
    for (int k = 0; k < 8; k++) begin
      position = byte_index + k;
      if (position < frame_length) begin
        expected_data[8 * k +: 8] = bench::buffer_byte(frames[frame_id].pointer + 32'(position));
        expected_control[k] = 1'b0;
      end else begin
        expected_data[8 * k +: 8] = (position == frame_length) ? CHAR_TERMINATE : CHAR_IDLE;
        expected_control[k] = 1'b1;
      end
    end
    if (data === expected_data && control === expected_control) begin
      if (frame_length - byte_index < 8) begin
        bench::frame_sent(frame_id);
        data_frames++;
        end_frame();
      end else begin
        deficit += 14;
        frame_words++;
      end
      byte_index += 8;
    end else if ($realtime < abort_until && is_error_word(data, control)) begin
      cut_frame();
      end_frame();
    end else if (frames[frame_id].pointer == late_pointer && data === UNDERRUN_WORD && control === 8'hFF) begin
      underruns++;
      underrun_byte = byte_index;
      underruns_counted[CHANNEL]++;
      underrun_word_at[CHANNEL] = time_at_edge;
      cut_frame();
      end_frame();
    end else begin
      bench::fail($sformatf("channel %0d frame %0d (LLID %0d, length %0d) bytes %0d to %0d: %s, expected %s", CHANNEL,
                     frame_id, frames[frame_id].llid, frame_length, byte_index, byte_index + 7,
                     describe(data, control), describe(expected_data, expected_control)));
      cut_frame();
      forget_history();
      state = RESYNC;
    end
  endfunction

  function automatic void take_gate_word(logic [63:0] data, logic [7:0] control);
    logic [63:0] expected_data;
    logic [7:0]  expected_control;
    logic [31:0] fcs;
    int          position;
    for (int k = 0; k < 8; k++) begin
      position = byte_index + k;
      expected_control[k] = position >= 64;
      if (position >= 64) begin
        expected_data[8 * k +: 8] = (position == 64) ? CHAR_TERMINATE : CHAR_IDLE;
      end else if (position >= 16 && position < 20) begin
        expected_data[8 * k +: 8] = data[8 * k +: 8];
      end else if (position >= 60) begin
        fcs = ~gate_crc;
        expected_data[8 * k +: 8] = fcs[8 * (position - 60) +: 8];
      end else begin
        expected_data[8 * k +: 8] = gate_expected[position];
      end
      if (position < 64)
        gate_received[position] = data[8 * k +: 8];
      if (position < 60)
        gate_crc = bench::crc32_step(gate_crc, data[8 * k +: 8]);
    end
    if (data === expected_data && control === expected_control) begin
      if (byte_index >= 64) begin
        check_stamp();
        gates_sent[CHANNEL]++;
        gate_frames++;
        end_frame();
      end else begin
        deficit += 14;
        frame_words++;
      end
      byte_index += 8;
    end else if ($realtime < abort_until && is_error_word(data, control)) begin
      cut_frame();
      end_frame();
    end else begin
      bench::fail($sformatf("channel %0d GATE for LLID %0d bytes %0d to %0d: %s, expected %s", CHANNEL,
                     gate_grant.word[55:48], byte_index, byte_index + 7, describe(data, control),
                     describe(expected_data, expected_control)));
      cut_frame();
      forget_history();
      state = RESYNC;
    end
  endfunction

  function automatic void check_stamp();
    int unsigned stamp;
    stamp = {gate_received[16], gate_received[17], gate_received[18], gate_received[19]};
    if (!bench::stamp_fits(stamp, start_base, start_launched))
      bench::fail($sformatf("channel %0d GATE timestamp %h, expected %h + offset %h (+/- 1 tick) at %0.3f ns", CHANNEL,
                     stamp, start_base + delta_now[0], phy_offset, start_launched));
  endfunction

  // The choice between a GATE and a data frame of one LLID waits for the destination address.
  function automatic void choose(logic [63:0] data);
    if (data[47:0] == 48'h01_00_00_C2_80_01)
      begin_gate();
    else
      begin_data();
  endfunction

  // WORD PER CYCLE
  function automatic void take_word(logic [63:0] data, logic [7:0] control, bit in_reset);
    if (in_reset) begin
      if (state == DATA || state == GATE || state == CHOOSE)
        cut_frame();
      if (!bench::is_idle(data, control))
        bench::fail($sformatf("channel %0d sends %s in or right after its reset, expected idle", CHANNEL,
                       describe(data, control)));
      restart();
      return;
    end

    if (state == CHOOSE)
      choose(data);

    case (state)
      IDLE: begin
        if (bench::is_idle(data, control)) begin
          deficit = (deficit > 64) ? deficit - 64 : 0;
          idles_since_end++;
        end else if (control === 8'h01 && data[7:0] === CHAR_START) begin
          take_start(data);
        end else begin
          bench::fail($sformatf("channel %0d sends %s between frames", CHANNEL, describe(data, control)));
        end
      end
      DATA:
        take_data_word(data, control);
      GATE:
        take_gate_word(data, control);
      RESYNC: begin
        if (bench::is_idle(data, control)) begin
          state = IDLE;
          idles_since_end = 1;
          deficit = 0;
        end
      end
      default: ;
    endcase
  endfunction

  always @(posedge tx_clk) begin
    cycle++;
    if (enabled)
      take_word(txd, txc, !reset_at_edge || !reset_at_edge_before);
    reset_at_edge_before = reset_at_edge;
    reset_at_edge = tx_rst_n;
    base_at_edge = time_base;
    time_at_edge = $realtime;
  end

  function automatic bit between_frames();
    return state == IDLE || state == RESYNC;
  endfunction

  function automatic bit in_data_frame();
    return state == DATA;
  endfunction

  function automatic bit in_gate_frame();
    return state == GATE;
  endfunction

  // FIGURES
  // Frame words plus required idle words per tx cycle, from the start of frame first to the start of frame last.
  function automatic real words_per_cycle(int first, int last);
    longint words;
    words = 0;
    if (last >= start_cycles.size() || first >= last)
      return 0.0;
    for (int i = first; i < last; i++)
      words += words_of_frame[i] + minimum_idles[i];
    return real'(words) / real'(start_cycles[last] - start_cycles[first]);
  endfunction

endmodule
