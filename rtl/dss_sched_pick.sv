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
  logic [1:0][255:0]     channel_member;        // per channel
  logic [1:0][255:0]     class_bit;
  logic [255:0]          yellow_only;
  logic [7:0][255:0]     level_member;
  logic [1:0][255:0]     eligible;
  logic [1:0]            channel_ok;
  logic                  slot_channel;
  logic [7:0][255:0]     level_request;
  logic [7:0][15:0]      group_any;
  logic [7:0]            level_any;
  logic [3:0][15:0]      after_last;            // members after the last winner, per class
  logic [7:0]            rest_any;
  logic [1:0]            green_loading;
  logic [1:0]            yellow_loading;

  logic                  last_channel_q;
  logic                  a_valid_q;
  logic                  a_channel_q;
  logic [7:0][15:0]      group_any_q;
  logic [7:0]            level_any_q;
  logic [7:0]            rest_any_q;
  logic                  green_loading_q;
  logic                  yellow_loading_q;

  logic [3:0][7:0]       class_last_q;          // last winner per class

  logic                  slot_valid_q;
  logic                  slot_channel_q;
  logic [2:0]            slot_level_q;
  logic [3:0]            slot_group_q;

  logic                  win_valid_q;
  logic [7:0]            win_llid_q;
  logic                  win_channel_q;

  // LEVEL OF EACH LLID
  // The per-LLID fields are regrouped into vectors of 256 LLIDs. Simulation then works on whole words, which
  // keeps the bench runs short.
  always_comb begin
    for (int llid = 0; llid < 256; llid++) begin
      for (int index = 0; index < 2; index++) begin
        channel_member[index][llid] = llid_channels[llid][index];
        class_bit[index][llid] = llid_class[llid][index];
      end
    end
  end

  assign yellow_only = hint_yellow & ~hint_green;

  always_comb begin
    for (int level = 0; level < 4; level++) begin
      logic [255:0] in_class;
      in_class = (level[1] ? class_bit[1] : ~class_bit[1]) & (level[0] ? class_bit[0] : ~class_bit[0]);
      level_member[level] = hint_green & in_class;
      level_member[level + 4] = yellow_only & in_class;
    end
    for (int channel = 0; channel < 2; channel++) begin
      eligible[channel] = llid_ready & channel_member[channel] & (hint_green | hint_yellow);
    end
  end

  // STAGE A, GROUP REQUESTS
  // An LLID whose next class is still being read requests too, at a class not yet known. Stage B then holds every
  // level below class 0 of its colour for the slot, so that no lower class goes ahead of it.
  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      green_loading[channel] = (llid_loading & channel_member[channel] & hint_green) != 256'd0;
      yellow_loading[channel] = (llid_loading & channel_member[channel] & yellow_only) != 256'd0;
      channel_ok[channel] = eligible[channel] != 256'd0
                            && job_room[channel]
                            && channel_open[channel]
                            && !channel_in_reset[channel]
                            && scheduler_enable
                            && init_done;
    end
  end

  // Slots alternate between the channels, and a channel that can't use its slot gives it to the other.
  assign slot_channel = channel_ok[!last_channel_q] ? !last_channel_q : last_channel_q;

  // Requests after the last winner of a class within its own group are flagged per level. They keep the slot in
  // that group, because the group round robin alone would pass them over for the next group with a request.
  always_comb begin
    for (int class_index = 0; class_index < 4; class_index++) begin
      after_last[class_index] = 16'hFFFE << class_last_q[class_index][3:0];
    end
    for (int level = 0; level < 8; level++) begin
      level_request[level] = eligible[slot_channel] & level_member[level];
      for (int group = 0; group < 16; group++) begin
        group_any[level][group] = level_request[level][group * 16 +: 16] != 16'd0;
      end
      level_any[level] = group_any[level] != 16'd0;
      rest_any[level] = (level_request[level][class_last_q[level % 4][7:4] * 16 +: 16] & after_last[level % 4])
                        != 16'd0;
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
      rest_any_q <= rest_any;
      green_loading_q <= green_loading[slot_channel];
      yellow_loading_q <= yellow_loading[slot_channel];
    end
  end

  // STAGE B, LEVEL AND GROUP
  logic [7:0] level_held;
  logic [2:0] slot_level;
  logic [3:0] last_group;
  logic       group_valid;
  logic [3:0] next_group;
  logic [3:0] slot_group;

  always_comb begin
    for (int level = 0; level < 8; level++) begin
      level_held[level] = (level != 0 && green_loading_q) || (level >= 5 && yellow_loading_q);
    end
  end

  always_comb begin
    slot_level = 3'd0;
    for (int level = 7; level >= 0; level--) begin
      if (level_any_q[level] && !level_held[level]) begin
        slot_level = 3'(level);
      end
    end
  end

  assign last_group = class_last_q[slot_level[1:0]][7:4];

  dss_rr_pick16 u_group_pick (
    .request     (group_any_q[slot_level]),
    .last        (last_group),
    .grant_valid (group_valid),
    .grant_index (next_group)
  );

  assign slot_group = rest_any_q[slot_level] ? last_group : next_group;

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
  // Take the members again from the live flops. A state change since stage A then costs at most the slot or its
  // turn order.
  logic [15:0] members;
  logic [7:0]  slot_last;
  logic [3:0]  member_last;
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

  // Outside the last winner's group the round robin starts at member 0.
  assign slot_last = class_last_q[slot_level_q[1:0]];
  assign member_last = (slot_group_q == slot_last[7:4]) ? slot_last[3:0] : 4'd15;

  dss_rr_pick16 u_member_pick (
    .request     (members),
    .last        (member_last),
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
      class_last_q <= '1;
    end else if (win_valid_q) begin
      class_last_q[slot_level_q[1:0]] <= win_llid_q;
    end
  end

  assign win_valid = win_valid_q;
  assign win_llid = win_llid_q;
  assign win_channel = win_channel_q;
  assign busy = a_valid_q || slot_valid_q || win_valid_q;

endmodule
