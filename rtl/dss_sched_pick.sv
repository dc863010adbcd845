// Two-level round-robin pick of one LLID per decision slot.
module dss_sched_pick (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         phase,

  input  logic [255:0]       llid_ready,
  input  logic [255:0]       llid_loading,
  input  logic [255:0][1:0]  llid_class,
  input  logic [255:0][1:0]  llid_channels,
  input  logic [255:0]       hint_green,
  input  logic [255:0]       hint_yellow,

  input  logic               scheduler_enable,
  input  logic               init_done,
  input  logic [1:0]         channel_open,
  input  logic [1:0]         job_room,
  input  logic [1:0]         channel_in_reset,

  output logic               win_valid,
  output logic [7:0]         win_llid,
  output logic               win_channel,
  output logic               busy
);

  // Levels 0 to 3 are green classes 0 to 3, levels 4 to 7 the yellow ones.
  logic [255:0][7:0]     llid_level;
  logic [255:0][1:0]     llid_eligible;
  logic [1:0]            channel_any;
  logic [1:0]            channel_ok;
  logic                  slot_channel;
  logic [7:0][15:0]      group_any;
  logic [7:0]            level_any;
  logic [1:0]            green_loading;

  logic                  last_channel_q;
  logic                  a_valid_q;
  logic                  a_channel_q;
  logic [7:0][15:0]      group_any_q;
  logic [7:0]            level_any_q;
  logic                  yellow_hold_q;

  logic [3:0][3:0]       group_last_q;          // per class
  logic [3:0][15:0][3:0] member_last_q;         // per class and group

  logic                  slot_valid_q;
  logic                  slot_channel_q;
  logic [2:0]            slot_level_q;
  logic [3:0]            slot_group_q;

  logic                  win_valid_q;
  logic [7:0]            win_llid_q;
  logic                  win_channel_q;

  // LEVEL OF EACH LLID
  always_comb begin
    for (int llid = 0; llid < 256; llid++) begin
      for (int level = 0; level < 4; level++) begin
        llid_level[llid][level] = hint_green[llid] && llid_class[llid] == 2'(level);
        llid_level[llid][level + 4] = hint_yellow[llid] && !hint_green[llid] && llid_class[llid] == 2'(level);
      end
      for (int channel = 0; channel < 2; channel++) begin
        llid_eligible[llid][channel] = llid_ready[llid] && llid_channels[llid][channel]
                                       && (hint_green[llid] || hint_yellow[llid]);
      end
    end
  end

  // STAGE A, GROUP REQUESTS
  // A green LLID whose next class is still being read requests too, at a level not yet known. Yellow levels are
  // held for that slot, so that green goes ahead of yellow whatever the class.
  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      channel_any[channel] = 1'b0;
      green_loading[channel] = 1'b0;
      for (int llid = 0; llid < 256; llid++) begin
        channel_any[channel] = channel_any[channel] | llid_eligible[llid][channel];
        green_loading[channel] = green_loading[channel]
                                 | (llid_loading[llid] && llid_channels[llid][channel] && hint_green[llid]);
      end
      channel_ok[channel] = channel_any[channel]
                            && job_room[channel]
                            && channel_open[channel]
                            && !channel_in_reset[channel]
                            && scheduler_enable
                            && init_done;
    end
  end

  // Slots alternate between the channels, and a channel that can't use its slot gives it to the other.
  assign slot_channel = channel_ok[!last_channel_q] ? !last_channel_q : last_channel_q;

  always_comb begin
    for (int level = 0; level < 8; level++) begin
      for (int group = 0; group < 16; group++) begin
        group_any[level][group] = 1'b0;
        for (int member = 0; member < 16; member++) begin
          group_any[level][group] = group_any[level][group]
              | (llid_eligible[group * 16 + member][slot_channel] && llid_level[group * 16 + member][level]);
        end
      end
      level_any[level] = group_any[level] != 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid_q <= 1'b0;
      last_channel_q <= 1'b1;
    end else if (phase == 2'd3) begin
      a_valid_q <= channel_ok != 2'd0;
      if (channel_ok != 2'd0) begin
        last_channel_q <= slot_channel;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      a_channel_q <= slot_channel;
      group_any_q <= group_any;
      level_any_q <= level_any;
      yellow_hold_q <= green_loading[slot_channel];
    end
  end

  // STAGE B, LEVEL AND GROUP
  logic [2:0] slot_level;
  logic       group_valid;
  logic [3:0] slot_group;

  always_comb begin
    slot_level = 3'd0;
    for (int level = 7; level >= 0; level--) begin
      if (level_any_q[level] && !(level >= 4 && yellow_hold_q)) begin
        slot_level = 3'(level);
      end
    end
  end

  dss_rr_pick16 u_group_pick (
    .request     (group_any_q[slot_level]),
    .last        (group_last_q[slot_level[1:0]]),
    .grant_valid (group_valid),
    .grant_index (slot_group)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= 1'b0;
    end else begin
      slot_valid_q <= phase == 2'd0 && a_valid_q && group_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      slot_channel_q <= a_channel_q;
      slot_level_q <= slot_level;
      slot_group_q <= slot_group;
    end
  end

  // STAGE C, MEMBER
  // Take the members again from the live flops. A state change since stage A then costs at most the slot.
  logic [15:0] members;
  logic        member_valid;
  logic [3:0]  member;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      logic [7:0] llid;
      logic       green;
      logic       yellow;
      llid = {slot_group_q, 4'(index)};
      green = hint_green[llid];
      yellow = hint_yellow[llid] && !green;
      members[index] = llid_ready[llid]
                       && llid_channels[llid][slot_channel_q]
                       && llid_class[llid] == slot_level_q[1:0]
                       && (slot_level_q[2] ? yellow : green);
    end
  end

  dss_rr_pick16 u_member_pick (
    .request     (members),
    .last        (member_last_q[slot_level_q[1:0]][slot_group_q]),
    .grant_valid (member_valid),
    .grant_index (member)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid_q <= 1'b0;
    end else begin
      win_valid_q <= phase == 2'd1 && slot_valid_q && member_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd1) begin
      win_llid_q <= {slot_group_q, member};
      win_channel_q <= slot_channel_q;
    end
  end

  // STAGE D, POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_last_q <= '1;
      member_last_q <= '1;
    end else if (win_valid_q) begin
      group_last_q[slot_level_q[1:0]] <= win_llid_q[7:4];
      member_last_q[slot_level_q[1:0]][win_llid_q[7:4]] <= win_llid_q[3:0];
    end
  end

  assign win_valid = win_valid_q;
  assign win_llid = win_llid_q;
  assign win_channel = win_channel_q;
  assign busy = a_valid_q || slot_valid_q || win_valid_q;

endmodule
