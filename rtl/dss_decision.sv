// Descriptor queues, LLID pick and decision pipeline without the shaper.
module dss_decision #(
  parameter int NUM_LLID = 256
) (
  input  logic                queues_clk,
  input  logic                sched_clk,
  input  logic                core_rst_n_sync,
  input  logic                shaper_init_done,

  // DESCRIPTORS
  input  logic                desc_valid,
  output logic                desc_ready,
  input  logic [63:0]         desc_data,

  // SHAPER
  input  logic [NUM_LLID-1:0] hint_green,
  input  logic [NUM_LLID-1:0] hint_yellow,
  input  logic [1:0]          channel_open,
  output logic                charge_valid,
  output logic [7:0]          charge_llid,
  output logic [5:0]          charge_group,
  output logic                charge_channel,
  output logic [10:0]         charge_length,
  input  logic                charge_done,
  input  logic                charge_allow,

  // FETCH
  input  logic [1:0]          job_room,
  output logic                job_valid,
  output logic                job_channel,
  output logic [7:0]          job_llid,
  output logic [31:0]         job_pointer,
  output logic [10:0]         job_length,
  input  logic [1:0]          channel_in_reset,

  // REGISTER FILE
  input  logic                cfg_llid_valid,
  input  logic [7:0]          cfg_llid_index,
  input  logic [5:0]          cfg_llid_group,
  input  logic [1:0]          cfg_llid_channels,
  output logic                cfg_llid_ready,
  input  logic                scheduler_enable,
  output logic                event_desc_accepted,
  output logic                event_desc_dropped,
  output logic                event_decision_allow,
  output logic                event_decision_deny,
  output logic                init_done,
  input  logic [7:0]          qstat_llid,
  output logic [10:0]         qstat_depth,

  // CLOCK GATE ENABLES
  output logic                queues_busy,
  output logic                sched_busy
);

  logic [1:0]         phase;
  logic               awake_q;                 // the queues clock gate is open in this cycle
  logic               active;

  logic [255:0]       hint_green_all;
  logic [255:0]       hint_yellow_all;

  logic               enq_valid;
  logic [7:0]         enq_llid;
  logic [1:0]         enq_class;
  logic               refresh_valid;
  logic [7:0]         refresh_llid;
  logic [1:0]         refresh_count;
  logic               look_valid;
  logic [7:0]         look_llid;
  logic [1:0]         look_class;
  logic               deny_valid;
  logic [7:0]         deny_llid;
  logic [1:0]         deny_restore;
  logic [1:0]         deny_class;
  logic [255:0]       llid_ready;
  logic [255:0]       llid_loading;
  logic [255:0][1:0]  llid_class;
  logic [255:0][1:0]  llid_channels;
  logic               any_queued;

  logic               win_valid;
  logic [7:0]         win_llid;
  logic               win_channel;
  logic               win_more;
  logic               pick_busy;

  logic               head_read;
  logic [7:0]         head_llid;
  logic [9:0]         head_slot;
  logic [10:0]        head_count;
  logic [5:0]         head_group;
  logic [10:0]        tail_count;
  logic               link_head_read;
  logic [9:0]         link_head_slot;
  logic               link_look_read;
  logic [9:0]         link_look_slot;
  logic [27:0]        link_pointer;
  logic [10:0]        link_length;
  logic [1:0]         link_class;
  logic [9:0]         link_next;
  logic               commit_valid;
  logic [7:0]         commit_llid;
  logic [9:0]         commit_head;
  logic [10:0]        commit_count;
  logic [9:0]         release_slot;
  logic               queues_active;
  logic               qstat_changed;

  // HINTS, PADDED TO 256 LLIDS
  assign hint_green_all = 256'(hint_green);
  assign hint_yellow_all = 256'(hint_yellow);

  // QUEUES REGION
  dss_queue_mgr #(
    .NUM_LLID (NUM_LLID)
  ) u_queue_mgr (
    .clk                 (queues_clk),
    .rst_n               (core_rst_n_sync),
    .phase               (phase),
    .awake               (awake_q),
    .shaper_ready        (shaper_init_done),
    .init_done           (init_done),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_data           (desc_data),
    .event_desc_accepted (event_desc_accepted),
    .event_desc_dropped  (event_desc_dropped),
    .enq_valid           (enq_valid),
    .enq_llid            (enq_llid),
    .enq_class           (enq_class),
    .head_read           (head_read),
    .head_llid           (head_llid),
    .head_slot           (head_slot),
    .head_count          (head_count),
    .head_group          (head_group),
    .tail_count          (tail_count),
    .link_head_read      (link_head_read),
    .link_head_slot      (link_head_slot),
    .link_look_read      (link_look_read),
    .link_look_slot      (link_look_slot),
    .link_pointer        (link_pointer),
    .link_length         (link_length),
    .link_class          (link_class),
    .link_next           (link_next),
    .commit_valid        (commit_valid),
    .commit_llid         (commit_llid),
    .commit_head         (commit_head),
    .commit_count        (commit_count),
    .release_valid       (commit_valid),
    .release_slot        (release_slot),
    .cfg_llid_valid      (cfg_llid_valid),
    .cfg_llid_index      (cfg_llid_index),
    .cfg_llid_group      (cfg_llid_group),
    .cfg_llid_ready      (cfg_llid_ready),
    .qstat_llid          (qstat_llid),
    .qstat_depth         (qstat_depth),
    .qstat_changed       (qstat_changed),
    .busy                (queues_active)
  );

  dss_llid_state #(
    .NUM_LLID (NUM_LLID)
  ) u_llid_state (
    .clk           (queues_clk),
    .rst_n         (core_rst_n_sync),
    .enq_valid     (enq_valid),
    .enq_llid      (enq_llid),
    .enq_class     (enq_class),
    .refresh_valid (refresh_valid),
    .refresh_llid  (refresh_llid),
    .refresh_count (refresh_count),
    .pick_valid    (win_valid),
    .pick_llid     (win_llid),
    .pick_more     (win_more),
    .look_valid    (look_valid),
    .look_llid     (look_llid),
    .look_class    (look_class),
    .deny_valid    (deny_valid),
    .deny_llid     (deny_llid),
    .deny_restore  (deny_restore),
    .deny_class    (deny_class),
    .cfg_valid     (cfg_llid_valid && cfg_llid_ready),
    .cfg_llid      (cfg_llid_index),
    .cfg_channels  (cfg_llid_channels),
    .llid_ready    (llid_ready),
    .llid_loading  (llid_loading),
    .llid_class    (llid_class),
    .llid_channels (llid_channels),
    .any_queued    (any_queued)
  );

  // SCHEDULER REGION
  dss_sched_pick u_pick (
    .clk              (sched_clk),
    .rst_n            (core_rst_n_sync),
    .phase            (phase),
    .llid_ready       (llid_ready),
    .llid_loading     (llid_loading),
    .llid_class       (llid_class),
    .llid_channels    (llid_channels),
    .hint_green       (hint_green_all),
    .hint_yellow      (hint_yellow_all),
    .scheduler_enable (scheduler_enable),
    .init_done        (init_done),
    .channel_open     (channel_open),
    .job_room         (job_room),
    .channel_in_reset (channel_in_reset),
    .win_valid        (win_valid),
    .win_llid         (win_llid),
    .win_channel      (win_channel),
    .busy             (pick_busy)
  );

  dss_decision_ctrl u_ctrl (
    .clk                  (sched_clk),
    .rst_n                (core_rst_n_sync),
    .phase                (phase),
    .win_valid            (win_valid),
    .win_llid             (win_llid),
    .win_channel          (win_channel),
    .win_more             (win_more),
    .head_read            (head_read),
    .head_llid            (head_llid),
    .head_slot            (head_slot),
    .head_count           (head_count),
    .head_group           (head_group),
    .tail_count           (tail_count),
    .link_head_read       (link_head_read),
    .link_head_slot       (link_head_slot),
    .link_look_read       (link_look_read),
    .link_look_slot       (link_look_slot),
    .link_pointer         (link_pointer),
    .link_length          (link_length),
    .link_class           (link_class),
    .link_next            (link_next),
    .refresh_valid        (refresh_valid),
    .refresh_llid         (refresh_llid),
    .refresh_count        (refresh_count),
    .look_valid           (look_valid),
    .look_llid            (look_llid),
    .look_class           (look_class),
    .deny_valid           (deny_valid),
    .deny_llid            (deny_llid),
    .deny_restore         (deny_restore),
    .deny_class           (deny_class),
    .commit_valid         (commit_valid),
    .commit_llid          (commit_llid),
    .commit_head          (commit_head),
    .commit_count         (commit_count),
    .release_slot         (release_slot),
    .charge_valid         (charge_valid),
    .charge_llid          (charge_llid),
    .charge_group         (charge_group),
    .charge_channel       (charge_channel),
    .charge_length        (charge_length),
    .charge_done          (charge_done),
    .charge_allow         (charge_allow),
    .job_valid            (job_valid),
    .job_channel          (job_channel),
    .job_llid             (job_llid),
    .job_pointer          (job_pointer),
    .job_length           (job_length),
    .event_decision_allow (event_decision_allow),
    .event_decision_deny  (event_decision_deny),
    .activity             (queues_active || pick_busy || any_queued || qstat_changed),
    .active               (active)
  );

  // CLOCK GATE ENABLES
  // Both regions share one enable so that they keep the same slot phase. An offered transfer or a new depth
  // request wakes them at once, and the readies wait until the gate enable has followed.
  assign queues_busy = desc_valid || cfg_llid_valid || qstat_changed || active;
  assign sched_busy = queues_busy;

  always_ff @(posedge queues_clk) begin
    if (!core_rst_n_sync) begin
      awake_q <= 1'b0;
    end else begin
      awake_q <= queues_busy;
    end
  end

endmodule
