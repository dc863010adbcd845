// Transmit path of one 25G channel: data frames from the FIFO, GATE frames and idle for FEC parity.
module dss_channel_tx (
  input  logic        clk,
  input  logic        rst_n,               // txN_rst_n_sync
  input  logic        core_rst_n,          // txN_sees_core_rst_n, also empties the FIFO
  input  logic        test_enable,         // test_mode | scan_en
  input  logic        enable,              // CTRL channel enable, core_clk
  input  logic [47:0] olt_mac,             // core_clk, held
  input  logic [15:0] phy_offset,          // core_clk, held
  input  logic [15:0] sync_time,           // core_clk, held

  output logic        fifo_rd_en,
  input  logic [63:0] fifo_rd_data,
  input  logic [6:0]  fifo_words,

  input  logic        grant_valid,
  input  logic [63:0] grant_data,
  output logic        grant_take,

  input  logic [31:0] time_now,
  input  logic        time_valid,

  output logic [63:0] txd,
  output logic [7:0]  txc,
  output logic        underrun_toggle      // flips on each frame cut by a missing word
);

  localparam logic [63:0] IDLE_WORD  = {8{8'h07}};
  localparam logic [63:0] TERM_WORD  = {{7{8'h07}}, 8'hFD};
  localparam logic [63:0] ERROR_WORD = {{7{8'h07}}, 8'hFE};
  localparam logic [7:0]  CRC8_POLY  = 8'hE0;            // x^8 + x^2 + x + 1, reflected
  localparam logic [31:0] CRC32_POLY = 32'hEDB8_8320;
  localparam logic [11:0] FRAME_WORD_DEFICIT = 12'd14;
  localparam logic [11:0] IDLE_WORD_CREDIT   = 12'd64;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DATA,
    STATE_GATE,
    STATE_DISCARD
  } state_t;

  // CRC FUNCTIONS
  // Start-word CRC-8 of IEEE 802.3 clause 65, each octet least significant bit first
  function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] value;
    value = crc ^ data;
    for (int i = 0; i < 8; i++) begin
      value = value[0] ? ({1'b0, value[7:1]} ^ CRC8_POLY) : {1'b0, value[7:1]};
    end
    return value;
  endfunction

  function automatic logic [63:0] start_word(input logic [7:0] llid);
    logic [7:0] crc;
    crc = crc8_byte(8'h00, 8'hD5);
    crc = crc8_byte(crc, 8'h55);
    crc = crc8_byte(crc, 8'h55);
    crc = crc8_byte(crc, 8'h00);
    crc = crc8_byte(crc, llid);
    return {crc, llid, 8'h00, 8'h55, 8'h55, 8'hD5, 8'h55, 8'hFB};
  endfunction

  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [63:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 64; i++) begin
      value = {1'b0, value[31:1]} ^ ((value[0] ^ data[i]) ? CRC32_POLY : 32'd0);
    end
    return value;
  endfunction

  function automatic logic [31:0] crc32_zero_half(input logic [31:0] crc);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 32; i++) begin
      value = {1'b0, value[31:1]} ^ (value[0] ? CRC32_POLY : 32'd0);
    end
    return value;
  endfunction

  state_t      state_q;
  state_t      state_next;
  logic        enable_sync;
  logic        core_ok;

  logic [63:0] word_next;
  logic [7:0]  ctrl_next;
  logic        frame_word;
  logic        may_start;
  logic        start_gate;
  logic        start_data;
  logic        data_read;
  logic        header_read;
  logic        gate_ready;
  logic        output_data;

  logic [11:0] deficit_q;
  logic        idle_seen_q;
  logic [63:0] txd_q;
  logic [7:0]  txc_q;

  logic        header_valid_q;
  logic        header_pending_q;
  logic [10:0] header_length_q;
  logic [7:0]  header_llid_q;
  logic [7:0]  header_full;
  logic [2:0]  header_tail;
  logic [8:0]  header_words;

  logic        data_pending_q;
  logic [8:0]  reads_left_q;
  logic [7:0]  word_index_q;
  logic [7:0]  full_words_q;
  logic [2:0]  tail_q;
  logic [63:0] end_word;
  logic [7:0]  end_ctrl;

  logic [47:0] olt_mac_q;
  logic [15:0] phy_offset_q;
  logic [15:0] sync_time_q;

  logic [31:0] gate_start_q;
  logic [15:0] gate_length_q;
  logic [31:0] stamp_q;
  logic [31:0] stamp_next;
  logic [3:0]  gate_index_q;
  logic [31:0] crc_q;
  logic [31:0] fcs;
  logic [63:0] gate_word;
  logic [2:0]  history_valid_q;
  logic [5:0]  history_low_q;
  logic        stepped;

  // SYNCHRONIZER
  // Cleared by the core reset, which clears CTRL too, and not by the channel reset, so it follows CTRL across a
  // channel reset and such a reset never opens the configuration copies below.
  dss_sync #(.WIDTH(1)) u_sync_enable (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (enable),
    .q     (enable_sync)
  );

  assign core_ok = core_rst_n;

  // FRAME CLOCK
  // The frame, GATE and FCS registers and the port word are clocked only around frames, while a grant or a header
  // waits, and while the channel is disabled or in reset. The enable is a flop set one cycle ahead: a data frame
  // starts at the earliest one cycle after its header is seen, and the word after a frame's last word still reloads
  // the idle word. A GATE can start in the first cycle of its grant, so grant_valid, a flop of the hand-over, also
  // opens the gate directly. State, deficit and time history stay on the tx clock.
  logic frame_clk;
  logic frame_clock_on_q;
  logic frame_clock_on;

  always_ff @(posedge clk) begin
    frame_clock_on_q <= !rst_n
                        || !enable_sync
                        || state_q != STATE_IDLE
                        || state_next != STATE_IDLE
                        || header_read
                        || header_pending_q
                        || header_valid_q;
  end

  assign frame_clock_on = frame_clock_on_q || grant_valid;

  dss_clock_gate u_gate_frame (
    .clk         (clk),
    .enable      (frame_clock_on),
    .test_enable (test_enable),
    .gated_clk   (frame_clk)
  );

  // CONFIGURATION
  // The copies have no reset. They are taken only while the channel is disabled in CTRL and idle, so a write while
  // it is enabled takes effect at the next disable and never reaches a GATE being built.
  always_ff @(posedge frame_clk) begin
    if (!enable_sync && state_q == STATE_IDLE) begin
      olt_mac_q    <= olt_mac;
      phy_offset_q <= phy_offset;
      sync_time_q  <= sync_time;
    end
  end

  // HEADER
  assign header_full  = header_length_q[10:3];
  assign header_tail  = header_length_q[2:0];
  assign header_words = {1'b0, header_full} + {8'd0, header_tail != 3'd0};

  // TIME HISTORY
  // The stamp takes time_now as it was three cycles before the start decision. Only the two low bits are
  // kept: when they differ from the current ones a tick has passed, and the stamp drops its one-tick
  // correction instead. Ticks reach this domain at least four tx cycles apart. The history runs whether or not a
  // grant waits, so a grant can start a GATE in the first cycle it is offered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid_q <= '0;
    end else begin
      history_valid_q <= {history_valid_q[1:0], time_valid};
      history_low_q   <= {history_low_q[3:0], time_now[1:0]};
    end
  end

  assign stepped    = time_now[1:0] != history_low_q[5:4];
  assign stamp_next = time_now + {16'd0, phy_offset_q} + {31'd0, !stepped};
  assign gate_ready = grant_valid && time_valid && (&history_valid_q);

  // GATE WORDS
  assign fcs = ~crc32_zero_half(crc_q);

  always_comb begin
    unique case (gate_index_q)
      4'd0:    gate_word = {olt_mac_q[39:32], olt_mac_q[47:40], 8'h01, 8'h00, 8'h00, 8'hC2, 8'h80, 8'h01};
      4'd1:    gate_word = {8'h02, 8'h00, 8'h08, 8'h88,
                            olt_mac_q[7:0], olt_mac_q[15:8], olt_mac_q[23:16], olt_mac_q[31:24]};
      4'd2:    gate_word = {gate_start_q[15:8], gate_start_q[23:16], gate_start_q[31:24], 8'h01,
                            stamp_q[7:0], stamp_q[15:8], stamp_q[23:16], stamp_q[31:24]};
      4'd3:    gate_word = {24'd0, sync_time_q[7:0], sync_time_q[15:8],
                            gate_length_q[7:0], gate_length_q[15:8], gate_start_q[7:0]};
      4'd7:    gate_word = {fcs, 32'd0};
      default: gate_word = '0;
    endcase
  end

  // END WORD
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (lane < int'(tail_q)) begin
        end_word[8*lane +: 8] = fifo_rd_data[8*lane +: 8];
        end_ctrl[lane]        = 1'b0;
      end else if (lane == int'(tail_q)) begin
        end_word[8*lane +: 8] = 8'hFD;
        end_ctrl[lane]        = 1'b1;
      end else begin
        end_word[8*lane +: 8] = 8'h07;
        end_ctrl[lane]        = 1'b1;
      end
    end
  end

  // WORD SELECTION
  assign may_start = (state_q == STATE_IDLE) && idle_seen_q && (deficit_q < IDLE_WORD_CREDIT)
                     && enable_sync && core_ok;
  assign start_gate = may_start && gate_ready;
  assign start_data = may_start && !gate_ready && header_valid_q && (fifo_words != 7'd0);

  always_comb begin
    word_next   = IDLE_WORD;
    ctrl_next   = 8'hFF;
    frame_word  = 1'b0;
    output_data = 1'b0;
    state_next  = state_q;

    unique case (state_q)
      STATE_IDLE: begin
        if (start_gate) begin
          word_next  = start_word(grant_data[55:48]);
          ctrl_next  = 8'h01;
          frame_word = 1'b1;
          state_next = STATE_GATE;
        end else if (start_data) begin
          word_next  = start_word(header_llid_q);
          ctrl_next  = 8'h01;
          frame_word = 1'b1;
          state_next = STATE_DATA;
        end
      end

      STATE_DATA: begin
        frame_word = 1'b1;
        if (!core_ok) begin
          word_next  = ERROR_WORD;
          state_next = STATE_IDLE;
        end else if (word_index_q == full_words_q && tail_q == 3'd0) begin
          word_next  = TERM_WORD;
          state_next = STATE_IDLE;
        end else if (!data_pending_q) begin
          word_next  = ERROR_WORD;
          state_next = STATE_DISCARD;
        end else if (word_index_q == full_words_q) begin
          word_next   = end_word;
          ctrl_next   = end_ctrl;
          output_data = 1'b1;
          state_next  = STATE_IDLE;
        end else begin
          word_next   = fifo_rd_data;
          ctrl_next   = 8'h00;
          output_data = 1'b1;
        end
      end

      STATE_GATE: begin
        frame_word = 1'b1;
        if (!core_ok) begin
          word_next  = ERROR_WORD;
          state_next = STATE_IDLE;
        end else if (gate_index_q == 4'd8) begin
          word_next  = TERM_WORD;
          state_next = STATE_IDLE;
        end else begin
          word_next = gate_word;
          ctrl_next = 8'h00;
        end
      end

      STATE_DISCARD: begin
        if (!core_ok || reads_left_q == 9'd0) begin
          state_next = STATE_IDLE;
        end
      end

      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  // FIFO READS
  // The header of the next frame is read as soon as the last data word of the current one has been
  // requested, so it is in hand during the idle words before its start word.
  assign data_read = core_ok && (fifo_words != 7'd0) &&
                     (start_data ||
                      ((state_q == STATE_DATA || state_q == STATE_DISCARD) && reads_left_q != 9'd0));
  assign header_read = core_ok && (fifo_words != 7'd0) && !data_read && !start_data &&
                       !header_valid_q && !header_pending_q && (reads_left_q == 9'd0);
  assign fifo_rd_en = data_read || header_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid_q   <= 1'b0;
      header_pending_q <= 1'b0;
      data_pending_q   <= 1'b0;
      reads_left_q     <= '0;
    end else begin
      header_pending_q <= header_read;
      data_pending_q   <= data_read;

      if (!core_ok || start_data) begin
        header_valid_q <= 1'b0;
      end else if (header_pending_q) begin
        header_valid_q <= 1'b1;
      end

      if (!core_ok) begin
        reads_left_q <= '0;
      end else if (start_data) begin
        reads_left_q <= header_words - 9'd1;
      end else if (data_read) begin
        reads_left_q <= reads_left_q - 9'd1;
      end
    end
  end

  always_ff @(posedge frame_clk) begin
    if (header_pending_q) begin
      header_length_q <= fifo_rd_data[10:0];
      header_llid_q   <= fifo_rd_data[23:16];
    end
  end

  // FRAME STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      word_index_q <= '0;
      gate_index_q <= '0;
    end else begin
      if (start_data) begin
        word_index_q <= '0;
      end else if (output_data) begin
        word_index_q <= word_index_q + 8'd1;
      end

      if (start_gate) begin
        gate_index_q <= '0;
      end else if (state_q == STATE_GATE) begin
        gate_index_q <= gate_index_q + 4'd1;
      end
    end
  end

  always_ff @(posedge frame_clk) begin
    if (start_data) begin
      full_words_q <= header_full;
      tail_q       <= header_tail;
    end
  end

  // GATE REGISTERS
  always_ff @(posedge frame_clk) begin
    if (start_gate) begin
      gate_start_q  <= grant_data[31:0];
      gate_length_q <= grant_data[47:32];
      stamp_q       <= stamp_next;
    end
  end

  // FCS
  always_ff @(posedge frame_clk) begin
    if (start_gate) begin
      crc_q <= 32'hFFFF_FFFF;
    end else if (state_q == STATE_GATE && gate_index_q < 4'd7) begin
      crc_q <= crc32_word(crc_q, gate_word);
    end
  end

  // IDLE DEFICIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deficit_q   <= '0;
      idle_seen_q <= 1'b1;
    end else if (frame_word) begin
      deficit_q   <= deficit_q + FRAME_WORD_DEFICIT;
      idle_seen_q <= 1'b0;
    end else begin
      deficit_q   <= (deficit_q > IDLE_WORD_CREDIT) ? deficit_q - IDLE_WORD_CREDIT : 12'd0;
      idle_seen_q <= 1'b1;
    end
  end

  // OUTPUTS
  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      txd_q <= IDLE_WORD;
      txc_q <= 8'hFF;
    end else begin
      txd_q <= word_next;
      txc_q <= ctrl_next;
    end
  end

  // UNDERRUN
  // A frame cut because its next word was missing, not by a reset. The toggle is cleared only by this channel's copy
  // of the core reset, so a channel reset neither adds nor drops a count.
  logic underrun;
  logic underrun_toggle_q;

  assign underrun = (state_q == STATE_DATA) && core_ok && !(word_index_q == full_words_q && tail_q == 3'd0)
                    && !data_pending_q;

  always_ff @(posedge clk) begin
    if (!core_ok) begin
      underrun_toggle_q <= 1'b0;
    end else if (underrun) begin
      underrun_toggle_q <= !underrun_toggle_q;
    end
  end

  // grant_take is the start decision itself, not a registered copy, so the next grant's hand-over starts a cycle
  // sooner and is in hand by the next frame boundary.
  assign grant_take      = start_gate;
  assign underrun_toggle = underrun_toggle_q;
  assign txd             = txd_q;
  assign txc             = txc_q;

endmodule
