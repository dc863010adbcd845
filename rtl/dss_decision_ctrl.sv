// Decision pipeline control from the pick to the commit of each frame.
module dss_decision_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  output logic [1:0]   phase,

  // PICK, PHASE 2
  input  logic         win_valid,
  input  logic [7:0]   win_llid,
  input  logic         win_channel,
  input  logic         win_more,

  // HEAD AND TAIL WORDS, PHASE 3
  output logic         head_read,
  output logic [7:0]   head_llid,
  input  logic [9:0]   head_slot,
  input  logic [10:0]  head_count,
  input  logic [5:0]   head_group,
  input  logic [10:0]  tail_count,

  // LINK WORDS
  output logic         link_head_read,
  output logic [9:0]   link_head_slot,
  output logic         link_look_read,
  output logic [9:0]   link_look_slot,
  input  logic [27:0]  link_pointer,
  input  logic [10:0]  link_length,
  input  logic [1:0]   link_class,
  input  logic [9:0]   link_next,

  // PICK STATE UPDATES
  output logic         refresh_valid,
  output logic [7:0]   refresh_llid,
  output logic [1:0]   refresh_count,
  output logic         look_valid,
  output logic [7:0]   look_llid,
  output logic [1:0]   look_class,
  output logic         deny_valid,
  output logic [7:0]   deny_llid,
  output logic [1:0]   deny_restore,
  output logic [1:0]   deny_class,

  // COMMIT TO THE QUEUES
  output logic         commit_valid,
  output logic [7:0]   commit_llid,
  output logic [9:0]   commit_head,
  output logic [10:0]  commit_count,
  output logic [9:0]   release_slot,

  // SHAPER
  output logic         charge_valid,
  output logic [7:0]   charge_llid,
  output logic [5:0]   charge_group,
  output logic         charge_channel,
  output logic [10:0]  charge_length,
  input  logic         charge_done,
  input  logic         charge_allow,

  // FETCH
  output logic         job_valid,
  output logic         job_channel,
  output logic [7:0]   job_llid,
  output logic [31:0]  job_pointer,
  output logic [10:0]  job_length,

  output logic         event_decision_allow,
  output logic         event_decision_deny,

  input  logic         activity,
  output logic         active
);

  logic [1:0] phase_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 2'd0;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  assign phase = phase_q;

  // HEAD RECORD, CYCLES 0 TO 3
  logic        head_valid_q;
  logic [7:0]  head_llid_q;
  logic        head_channel_q;
  logic        head_more_q;                    // a further frame is pickable, read its class
  logic        head_forward_q;                 // older decision of the same LLID not yet committed
  logic [9:0]  head_slot_q;
  logic [10:0] head_count_q;
  logic [5:0]  head_group_q;
  logic [10:0] head_tail_count_q;
  logic [27:0] head_pointer_q;
  logic [10:0] head_length_q;
  logic [1:0]  head_class_q;
  logic [9:0]  head_next_q;

  // COMMIT RECORD, CYCLES 4 TO 7
  logic        commit_valid_q;
  logic [7:0]  commit_llid_q;
  logic        commit_channel_q;
  logic        commit_more_q;
  logic [9:0]  commit_slot_q;
  logic [10:0] commit_count_q;
  logic [27:0] commit_pointer_q;
  logic [10:0] commit_length_q;
  logic [1:0]  commit_class_q;
  logic [9:0]  commit_next_q;
  logic        commit_allow_q;
  logic        commit_squash_q;                // the younger decision of this LLID was cancelled

  // CHARGE RESULT, PHASE 0
  logic allow;
  logic deny;
  logic squash;

  assign allow = charge_done && charge_allow;
  assign deny = commit_valid_q && !allow;
  assign squash = deny && head_valid_q && head_llid_q == commit_llid_q;

  // HEAD STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (phase_q == 2'd2) begin
      head_valid_q <= win_valid;
    end else if (phase_q == 2'd0) begin
      head_valid_q <= head_valid_q && !squash;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q == 2'd2 && win_valid) begin
      head_llid_q <= win_llid;
      head_channel_q <= win_channel;
      head_more_q <= win_more;
      head_forward_q <= commit_valid_q && commit_llid_q == win_llid;
    end
    if (phase_q == 2'd3 && head_valid_q) begin
      head_slot_q <= link_head_slot;
      head_count_q <= head_forward_q ? commit_count_q + 11'd1 : head_count;
      head_group_q <= head_group;
      head_tail_count_q <= tail_count;
    end
    if (phase_q == 2'd0 && head_valid_q) begin
      head_pointer_q <= link_pointer;
      head_length_q <= link_length;
      head_class_q <= link_class;
      head_next_q <= link_next;
    end
  end

  assign head_read = phase_q == 2'd2 && win_valid;
  assign head_llid = win_llid;
  assign link_head_read = phase_q == 2'd3 && head_valid_q;
  assign link_head_slot = head_forward_q ? commit_next_q : head_slot;

  // PICKABLE COUNT REFRESH
  // Recount the frames behind this one from the queue counts, because a saturated flop has lost them.
  logic [10:0] behind;

  assign behind = head_tail_count_q - head_count_q - 11'd1;
  assign refresh_valid = phase_q == 2'd0 && head_valid_q;
  assign refresh_llid = head_llid_q;
  assign refresh_count = (behind > 11'd3) ? 2'd3 : behind[1:0];

  // CLASS LOOKAHEAD
  assign link_look_read = phase_q == 2'd1 && head_valid_q && head_more_q;
  assign link_look_slot = head_next_q;
  assign look_valid = phase_q == 2'd2 && commit_valid_q && commit_more_q;
  assign look_llid = commit_llid_q;
  assign look_class = link_class;

  // CHARGE REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      charge_valid <= 1'b0;
    end else begin
      charge_valid <= phase_q == 2'd0 && head_valid_q && !squash;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q == 2'd0 && head_valid_q) begin
      charge_llid <= head_llid_q;
      charge_group <= head_group_q;
      charge_channel <= head_channel_q;
      charge_length <= link_length;
    end
  end

  // COMMIT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid_q <= 1'b0;
    end else if (phase_q == 2'd1) begin
      commit_valid_q <= head_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q == 2'd1 && head_valid_q) begin
      commit_llid_q <= head_llid_q;
      commit_channel_q <= head_channel_q;
      commit_more_q <= head_more_q;
      commit_slot_q <= head_slot_q;
      commit_count_q <= head_count_q;
      commit_pointer_q <= head_pointer_q;
      commit_length_q <= head_length_q;
      commit_class_q <= head_class_q;
      commit_next_q <= head_next_q;
    end
    if (phase_q == 2'd0) begin
      commit_allow_q <= allow;
      commit_squash_q <= squash;
    end
  end

  // COMMIT, PHASE 1
  logic committing;

  assign committing = phase_q == 2'd1 && commit_valid_q;
  assign commit_valid = committing && commit_allow_q;
  assign commit_llid = commit_llid_q;
  assign commit_head = commit_next_q;
  assign commit_count = commit_count_q + 11'd1;
  assign release_slot = commit_slot_q;

  assign deny_valid = committing && !commit_allow_q;
  assign deny_llid = commit_llid_q;
  assign deny_restore = commit_squash_q ? 2'd2 : 2'd1;
  assign deny_class = commit_class_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      event_decision_allow <= 1'b0;
      event_decision_deny <= 1'b0;
    end else begin
      job_valid <= commit_valid;
      event_decision_allow <= commit_valid;
      event_decision_deny <= deny_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      job_channel <= commit_channel_q;
      job_llid <= commit_llid_q;
      job_pointer <= {commit_pointer_q, 4'd0};
      job_length <= commit_length_q;
    end
  end

  // REGION ACTIVITY
  // Held for four cycles after the last work, so that pulses and the depth read finish before the gate closes.
  logic [1:0] hold_q;
  logic       active_q;
  logic       pipeline_busy;

  assign pipeline_busy = head_valid_q || commit_valid_q || charge_valid || job_valid
                         || event_decision_allow || event_decision_deny;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 2'd3;
      active_q <= 1'b1;
    end else begin
      active_q <= activity || pipeline_busy || hold_q != 2'd0;
      if (activity || pipeline_busy) begin
        hold_q <= 2'd3;
      end else if (hold_q != 2'd0) begin
        hold_q <= hold_q - 2'd1;
      end
    end
  end

  assign active = active_q;

endmodule
