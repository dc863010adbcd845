// Hierarchical token-bucket shaper for LLIDs, ONU groups and channels.
module dss_shaper #(
  parameter int NUM_LLID = 256
) (
  input  logic                shaper_clk,
  input  logic                core_rst_n_sync,
  input  logic                test_enable,         // test_mode | scan_en

  // DECISION PIPELINE
  output logic [NUM_LLID-1:0] hint_green,
  output logic [NUM_LLID-1:0] hint_yellow,
  output logic [1:0]          channel_open,
  input  logic                charge_valid,
  input  logic [7:0]          charge_llid,
  input  logic [5:0]          charge_group,
  input  logic                charge_channel,
  input  logic [10:0]         charge_length,
  output logic                charge_done,
  output logic                charge_allow,

  // REGISTER FILE
  input  logic                tbl_req_valid,
  input  logic                tbl_req_write,
  input  logic [1:0]          tbl_req_table,
  input  logic [7:0]          tbl_req_index,
  input  logic [63:0]         tbl_req_wdata,
  output logic                tbl_req_ready,
  output logic                tbl_rsp_valid,
  output logic [63:0]         tbl_rsp_rdata,
  input  logic [31:0]         ch0_rate,
  input  logic [31:0]         ch1_rate,
  input  logic [15:0]         ch0_burst,
  input  logic [15:0]         ch1_burst,

  output logic                shaper_busy,
  output logic                init_done
);

  logic clk;
  logic rst_n;
  logic bulk_clk;
  logic bulk_enable;

  assign clk = shaper_clk;
  assign rst_n = core_rst_n_sync;

  // BULK CLOCK
  // The sweep, initialisation and idle logic run on the region clock, and the other flops behind two gates. The
  // bulk gate opens for an operation to issue or in flight, a charge, a table access and reset, the channel gate for
  // a moving channel bucket, a charge and reset.
  logic channel_clk;
  logic channel_enable;

  dss_clock_gate u_gate_bulk (
    .clk         (clk),
    .enable      (bulk_enable),
    .test_enable (test_enable),
    .gated_clk   (bulk_clk)
  );

  dss_clock_gate u_gate_channel (
    .clk         (clk),
    .enable      (channel_enable),
    .test_enable (test_enable),
    .gated_clk   (channel_clk)
  );

  // INITIALISATION
  // Every word of the four macros is cleared in the first 256 cycles after reset.
  logic       init_done_q;
  logic [7:0] init_index_q;
  logic       init_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done_q <= 1'b0;
      init_index_q <= 8'd0;
    end else if (!init_done_q) begin
      init_index_q <= init_index_q + 8'd1;
      if (init_index_q == 8'd255)
        init_done_q <= 1'b1;
    end
  end

  assign init_write = rst_n && !init_done_q;
  assign init_done = init_done_q;

  // TABLE REQUEST
  logic        idle_q;
  logic        table_busy_q;
  logic        table_issued_q;
  logic        table_write_q;
  logic [1:0]  table_select_q;
  logic [7:0]  table_index_q;
  logic [63:0] table_wdata_q;
  logic        table_accept;
  logic        table_waiting;

  // Ready stays low while idle, because the gate may be closed and the edge that takes the request would
  // not reach this unit. A waiting request counts as activity, which clears idle at the first gated edge.
  assign tbl_req_ready = rst_n && init_done_q && !table_busy_q && !idle_q;
  assign table_accept = tbl_req_valid && tbl_req_ready;
  assign table_waiting = table_busy_q && !table_issued_q;

  always_ff @(posedge bulk_clk) begin
    if (table_accept) begin
      table_write_q <= tbl_req_write;
      table_select_q <= tbl_req_table;
      table_index_q <= tbl_req_index;
      table_wdata_q <= tbl_req_wdata;
    end
  end

  // Table 2 is read only and table 3 does not exist, so such writes and reads are answered at once.
  logic table_rates;
  logic table_groups;
  logic table_buckets;
  logic table_at_once;

  assign table_rates = table_waiting && table_select_q == 2'd0;
  assign table_groups = table_waiting && table_select_q == 2'd1;
  assign table_buckets = table_waiting && table_select_q == 2'd2 && !table_write_q;
  assign table_at_once = table_waiting && (table_select_q == 2'd3 || (table_select_q == 2'd2 && table_write_q));

  // SWEEP
  logic              run;
  logic              sweep_table_issue;
  logic              sweep_table_done;
  logic [63:0]       sweep_table_rdata;
  logic              sweep_op_valid;
  logic [6:0]        sweep_op_word;
  logic [1:0]        sweep_op_lanes;
  logic [1:0][61:0]  sweep_op_config;
  logic              sweep_op_taken;
  logic              visit_valid;
  logic [5:0]        visit_group;
  logic              visit_taken;
  logic              period_end;
  logic              sweep_active;

  assign run = init_done_q && !idle_q;

  dss_shaper_sweep #(
    .NUM_LLID (NUM_LLID)
  ) u_sweep (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .init_write  (init_write),
    .init_index  (init_index_q),
    .run         (run),
    .table_valid (table_rates),
    .table_write (table_write_q),
    .table_index (table_index_q),
    .table_wdata (table_wdata_q),
    .table_issue (sweep_table_issue),
    .table_done  (sweep_table_done),
    .table_rdata (sweep_table_rdata),
    .op_valid    (sweep_op_valid),
    .op_word     (sweep_op_word),
    .op_lanes    (sweep_op_lanes),
    .op_config   (sweep_op_config),
    .op_taken    (sweep_op_taken),
    .visit_valid (visit_valid),
    .visit_group (visit_group),
    .visit_taken (visit_taken),
    .period_end  (period_end),
    .active      (sweep_active)
  );

  // ISSUE
  // A charge owns both pipelines in its first cycle, then the sweep, then table access. A sweep operation on a
  // resting entry is taken and dropped.
  logic charge_issue;
  logic bucket_table_issue;
  logic group_table_issue;
  logic sweep_op_skip;
  logic visit_skip;
  logic sweep_op_issue;
  logic visit_issue;

  assign charge_issue = charge_valid && init_done_q;
  assign sweep_op_taken = sweep_op_valid && !charge_issue;
  assign visit_taken = visit_valid && !charge_issue;
  assign sweep_op_issue = sweep_op_taken && !sweep_op_skip;
  assign visit_issue = visit_taken && !visit_skip;
  assign bucket_table_issue = table_buckets && !charge_issue && !sweep_op_valid;
  assign group_table_issue = table_groups && !charge_issue && !visit_valid;

  logic              bucket_issue_valid;
  logic [6:0]        bucket_issue_word;
  logic [1:0]        bucket_issue_lanes;
  logic [7:0]        bucket_issue_llid;

  assign bucket_issue_valid = charge_issue || sweep_op_issue || bucket_table_issue;
  assign bucket_issue_llid = charge_issue ? charge_llid : table_index_q;
  assign bucket_issue_word = sweep_op_taken ? sweep_op_word : bucket_issue_llid[7:1];
  assign bucket_issue_lanes = sweep_op_taken ? sweep_op_lanes : (bucket_issue_llid[0] ? 2'b10 : 2'b01);

  // LLID BUCKETS
  logic              bucket_valid;
  logic              bucket_refill;
  logic              bucket_charge;
  logic [6:0]        bucket_word;
  logic [1:0]        bucket_lanes;
  logic [1:0][5:0]   bucket_group;
  logic [1:0][31:0]  committed;
  logic [1:0][31:0]  peak;
  logic [1:0][31:0]  committed_next;
  logic [1:0][31:0]  peak_next;
  logic [1:0]        write_committed;
  logic [1:0]        write_peak;
  logic [1:0]        bucket_moves;
  logic              bucket_active;

  dss_shaper_llid_pipe u_llid_pipe (
    .clk                     (bulk_clk),
    .rst_n                   (rst_n),
    .init_write              (init_write && !init_index_q[7]),
    .init_index              (init_index_q[6:0]),
    .issue_valid             (bucket_issue_valid),
    .issue_refill            (sweep_op_issue),
    .issue_charge            (charge_issue),
    .issue_word              (bucket_issue_word),
    .issue_lanes             (bucket_issue_lanes),
    .issue_length            (charge_length),
    .issue_config            (sweep_op_config),
    .compute_valid           (bucket_valid),
    .compute_refill          (bucket_refill),
    .compute_charge          (bucket_charge),
    .compute_word            (bucket_word),
    .compute_lanes           (bucket_lanes),
    .compute_group           (bucket_group),
    .compute_committed       (committed),
    .compute_peak            (peak),
    .compute_committed_next  (committed_next),
    .compute_peak_next       (peak_next),
    .compute_moves           (bucket_moves),
    .compute_write_committed (write_committed),
    .compute_write_peak      (write_peak),
    .active                  (bucket_active)
  );

  // GROUP BUCKETS
  logic        group_valid;
  logic        group_refill;
  logic        group_charge;
  logic        group_config;
  logic [5:0]  group_index;
  logic [27:0] group_settings;
  logic [31:0] group_bucket;
  logic        group_next_negative;
  logic        write_group;
  logic        group_moves;
  logic        group_active;

  dss_shaper_group_pipe u_group_pipe (
    .clk                   (bulk_clk),
    .rst_n                 (rst_n),
    .init_write            (init_write && init_index_q[7:6] == 2'd0),
    .init_index            (init_index_q[5:0]),
    .issue_valid           (charge_issue || visit_issue || group_table_issue),
    .issue_refill          (visit_issue),
    .issue_charge          (charge_issue),
    .issue_config          (group_table_issue && table_write_q),
    .issue_group           (charge_issue ? charge_group : (visit_taken ? visit_group : table_index_q[5:0])),
    .issue_length          (charge_length),
    .issue_wdata           (table_wdata_q[27:0]),
    .compute_valid         (group_valid),
    .compute_refill        (group_refill),
    .compute_charge        (group_charge),
    .compute_config        (group_config),
    .compute_group         (group_index),
    .compute_settings      (group_settings),
    .compute_bucket        (group_bucket),
    .compute_next_negative (group_next_negative),
    .compute_moves         (group_moves),
    .compute_write_bucket  (write_group),
    .active                (group_active)
  );

  // CHARGE DECISION
  // Both pipelines hold the charge in their compute stage two cycles after charge_valid.
  logic [2:0]  charge_age_q;
  logic        charge_channel_read_q;
  logic        charge_channel_compute_q;
  logic [10:0] charge_length_read_q;
  logic [10:0] charge_length_compute_q;
  logic        charge_compute;
  logic        lane;
  logic        green;
  logic        yellow;
  logic        allow;
  logic        allow_q;

  always_ff @(posedge bulk_clk) begin
    if (!rst_n) begin
      charge_age_q <= 3'd0;
      allow_q <= 1'b0;
    end else begin
      charge_age_q <= {charge_age_q[1:0], charge_valid};
      allow_q <= charge_compute && allow;
    end
  end

  always_ff @(posedge bulk_clk) begin
    charge_channel_read_q <= charge_channel;
    charge_channel_compute_q <= charge_channel_read_q;
    charge_length_read_q <= charge_length;
    charge_length_compute_q <= charge_length_read_q;
  end

  assign charge_compute = bucket_valid && bucket_charge;
  assign lane = bucket_lanes[1];
  assign green = !committed[lane][31];
  assign yellow = !green && !peak[lane][31];
  assign allow = (green || yellow) && !group_bucket[31] && channel_open[charge_channel_compute_q];

  always_comb begin
    if (charge_compute) begin
      write_committed = bucket_lanes & {2{allow && green}};
      write_peak = bucket_lanes & {2{allow}};
    end else if (bucket_refill) begin
      write_committed = bucket_lanes;
      write_peak = bucket_lanes;
    end else begin
      write_committed = 2'b00;
      write_peak = 2'b00;
    end
  end

  assign write_group = group_refill || (group_charge && allow);
  assign charge_done = charge_age_q[2];
  assign charge_allow = allow_q;

  // CHANNEL BUCKETS
  logic [1:0] channel_moving;

  dss_shaper_channel u_channel0 (
    .clk    (channel_clk),
    .rst_n  (rst_n),
    .rate   (ch0_rate[15:0]),
    .burst  (ch0_burst),
    .charge (charge_compute && allow && !charge_channel_compute_q),
    .length (charge_length_compute_q),
    .open   (channel_open[0]),
    .moving (channel_moving[0])
  );

  dss_shaper_channel u_channel1 (
    .clk    (channel_clk),
    .rst_n  (rst_n),
    .rate   (ch1_rate[15:0]),
    .burst  (ch1_burst),
    .charge (charge_compute && allow && charge_channel_compute_q),
    .length (charge_length_compute_q),
    .open   (channel_open[1]),
    .moving (channel_moving[1])
  );

  logic unused_rate_bits;
  assign unused_rate_bits = ^{ch0_rate[31:16], ch1_rate[31:16]};

  // GROUP SIGNS
  logic [63:0] group_negative_q;

  always_ff @(posedge bulk_clk) begin
    if (!rst_n)
      group_negative_q <= 64'd0;
    else if (group_valid && write_group)
      group_negative_q[group_index] <= group_next_negative;
  end

  // HINTS
  // A visit arms the hints only while the group is non-negative; a charge sets them from the new levels.
  logic [1:0] hint_write;
  logic [1:0] hint_green_next;
  logic [1:0] hint_yellow_next;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      hint_write[index] = bucket_valid && bucket_lanes[index] && (bucket_refill || bucket_charge);
      if (bucket_charge) begin
        hint_green_next[index] = !(write_committed[index] ? committed_next[index][31] : committed[index][31])
                                 && !(allow ? group_next_negative : group_bucket[31]);
        hint_yellow_next[index] = !(write_peak[index] ? peak_next[index][31] : peak[index][31])
                                  && !(allow ? group_next_negative : group_bucket[31]);
      end else begin
        hint_green_next[index] = !committed_next[index][31] && !group_negative_q[bucket_group[index]];
        hint_yellow_next[index] = !peak_next[index][31] && !group_negative_q[bucket_group[index]];
      end
    end
  end

  always_ff @(posedge bulk_clk) begin
    if (!rst_n) begin
      hint_green <= '0;
      hint_yellow <= '0;
    end else begin
      for (int llid = 0; llid < NUM_LLID; llid++) begin
        for (int index = 0; index < 2; index++) begin
          if (hint_write[index] && llid[7:0] == {bucket_word, index[0]}) begin
            hint_green[llid] <= hint_green_next[index];
            hint_yellow[llid] <= hint_yellow_next[index];
          end
        end
      end
    end
  end

  // TABLE RESPONSE
  logic        bucket_table_done;
  logic        group_table_done;
  logic        response;
  logic [63:0] response_data;

  assign bucket_table_done = bucket_valid && !bucket_refill && !bucket_charge;
  assign group_table_done = group_valid && !group_refill && !group_charge;
  assign response = sweep_table_done || bucket_table_done || group_table_done || table_at_once;

  always_comb begin
    if (sweep_table_done && !table_write_q)
      response_data = sweep_table_rdata;
    else if (bucket_table_done)
      response_data = {peak[table_index_q[0]], committed[table_index_q[0]]};
    else if (group_table_done && !group_config)
      response_data = {group_bucket, 4'd0, group_settings};
    else
      response_data = 64'd0;
  end

  always_ff @(posedge bulk_clk) begin
    if (!rst_n) begin
      table_busy_q <= 1'b0;
      table_issued_q <= 1'b0;
      tbl_rsp_valid <= 1'b0;
    end else begin
      tbl_rsp_valid <= response;
      if (table_accept) begin
        table_busy_q <= 1'b1;
        table_issued_q <= 1'b0;
      end else if (response) begin
        table_busy_q <= 1'b0;
      end else if (sweep_table_issue || bucket_table_issue || group_table_issue) begin
        table_issued_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge bulk_clk) begin
    if (response)
      tbl_rsp_rdata <= response_data;
  end

  // RESTING ENTRIES
  // An entry rests once a refill finds it at its cap or without rate, in a period that followed a whole period
  // free of charges, table accesses and refills of negative groups. The sweep then drops its operations, so a
  // bucket that is still filling keeps the pipelines busy only for itself. Any such event clears every entry at
  // once, and the issue checks the event in its own cycle, because the clear lands one edge later.
  logic         disturb;
  logic         calm_q;
  logic         disturbed_q;
  logic [127:0] word_resting_q;
  logic [63:0]  group_resting_q;

  assign disturb = charge_valid
                   || tbl_req_valid
                   || table_busy_q
                   || (group_valid && group_refill && group_bucket[31]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      calm_q <= 1'b0;
      disturbed_q <= 1'b1;
    end else if (period_end) begin
      calm_q <= !(disturbed_q || disturb);
      disturbed_q <= 1'b0;
    end else if (disturb) begin
      calm_q <= 1'b0;
      disturbed_q <= 1'b1;
    end
  end

  always_ff @(posedge bulk_clk) begin
    if (!rst_n || disturb) begin
      word_resting_q <= '0;
      group_resting_q <= '0;
    end else if (calm_q) begin
      if (bucket_valid && bucket_refill)
        word_resting_q[bucket_word] <= bucket_moves == 2'b00;
      if (group_valid && group_refill)
        group_resting_q[group_index] <= !group_moves;
    end
  end

  assign sweep_op_skip = word_resting_q[sweep_op_word] && calm_q && !disturb;
  assign visit_skip = group_resting_q[visit_group] && calm_q && !disturb;

  // IDLE
  // The gate may close after a whole period in which the sweep changed no bucket and nothing else came in.
  logic activity;
  logic changed_q;

  assign activity = charge_valid
                    || tbl_req_valid
                    || (bucket_valid && bucket_refill && bucket_moves != 2'b00)
                    || (group_valid && group_refill && group_moves);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b0;
      changed_q <= 1'b0;
    end else if (period_end) begin
      idle_q <= !(changed_q || activity || table_busy_q);
      changed_q <= 1'b0;
    end else begin
      changed_q <= changed_q || activity;
      if (activity)
        idle_q <= 1'b0;
    end
  end

  assign shaper_busy = !init_done_q
                       || !idle_q
                       || tbl_req_valid
                       || table_busy_q
                       || charge_valid
                       || charge_age_q != 3'd0
                       || bucket_active
                       || group_active
                       || sweep_active
                       || channel_moving != 2'b00;

  assign bulk_enable = !rst_n
                       || !init_done_q
                       || (sweep_op_valid && !sweep_op_skip)
                       || (visit_valid && !visit_skip)
                       || bucket_active
                       || group_active
                       || charge_valid
                       || charge_age_q != 3'd0
                       || tbl_req_valid
                       || table_busy_q
                       || tbl_rsp_valid;

  assign channel_enable = !rst_n
                          || charge_age_q != 3'd0
                          || channel_moving != 2'b00;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && charge_valid)
      assert (charge_age_q == 3'd0) else $error("charge_valid less than 4 cycles after the previous one");
  end

endmodule
