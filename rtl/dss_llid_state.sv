// Per-LLID pickable count, head class and channel mask in flops.
module dss_llid_state #(
  parameter int NUM_LLID = 256
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // ENQUEUE AND REFRESH, PHASE 0
  input  logic                 enq_valid,
  input  logic [7:0]           enq_llid,
  input  logic [1:0]           enq_class,
  input  logic                 refresh_valid,
  input  logic [7:0]           refresh_llid,
  input  logic [1:0]           refresh_count,

  // DENY, PHASE 1
  input  logic                 deny_valid,
  input  logic [7:0]           deny_llid,
  input  logic [1:0]           deny_restore,
  input  logic [1:0]           deny_class,

  // PICK AND LOOKAHEAD CLASS, PHASE 2
  input  logic                 pick_valid,
  input  logic [7:0]           pick_llid,
  output logic                 pick_more,
  input  logic                 look_valid,
  input  logic [7:0]           look_llid,
  input  logic [1:0]           look_class,

  // CONFIGURATION, PHASE 3
  input  logic                 cfg_valid,
  input  logic [7:0]           cfg_llid,
  input  logic [1:0]           cfg_channels,

  output logic [255:0]         llid_ready,
  output logic [255:0]         llid_loading,      // queued, but the class of the next frame is still being read
  output logic [255:0][1:0]    llid_class,
  output logic [255:0][1:0]    llid_channels,
  output logic                 any_queued
);

  logic [255:0][1:0] count_q;
  logic [255:0][1:0] class_q;
  logic [255:0]      pending_q;                 // class of the next frame still being read
  logic [255:0][1:0] channels_q;
  logic              any_queued_q;

  // Two write ports serve all updates, because each update has its own phase. Port A takes the enqueue,
  // deny, pick and configuration, port B the refresh and the lookahead class.
  logic       a_valid;
  logic [7:0] a_llid;
  logic       a_write_count;
  logic [1:0] a_count;
  logic       a_write_class;
  logic [1:0] a_class;
  logic       a_write_pending;
  logic       a_pending;
  logic       b_valid;
  logic [7:0] b_llid;
  logic [1:0] current_count;
  logic [1:0] enq_base;
  logic [2:0] enq_sum;
  logic [2:0] deny_sum;

  // PORT A
  assign a_valid = enq_valid || deny_valid || pick_valid || cfg_valid;

  always_comb begin
    if (enq_valid) begin
      a_llid = enq_llid;
    end else if (deny_valid) begin
      a_llid = deny_llid;
    end else if (pick_valid) begin
      a_llid = pick_llid;
    end else begin
      a_llid = cfg_llid;
    end
  end

  assign current_count = count_q[a_llid];
  assign enq_base = (refresh_valid && refresh_llid == enq_llid) ? refresh_count : current_count;
  assign enq_sum = {1'b0, enq_base} + 3'd1;
  assign deny_sum = {1'b0, current_count} + {1'b0, deny_restore};

  always_comb begin
    a_write_count = 1'b0;
    a_count = current_count;
    a_write_class = 1'b0;
    a_class = enq_class;
    a_write_pending = 1'b0;
    a_pending = 1'b0;
    if (enq_valid) begin
      a_write_count = 1'b1;
      a_count = enq_sum[2] ? 2'd3 : enq_sum[1:0];
      a_write_class = current_count == 2'd0;
    end else if (deny_valid) begin
      a_write_count = 1'b1;
      a_count = deny_sum[2] ? 2'd3 : deny_sum[1:0];
      a_write_class = 1'b1;
      a_class = deny_class;
      a_write_pending = 1'b1;
    end else if (pick_valid) begin
      a_write_count = 1'b1;
      a_count = current_count - 2'd1;
      a_write_pending = 1'b1;
      a_pending = current_count >= 2'd2;
    end
  end

  assign pick_more = current_count >= 2'd2;

  // PORT B
  assign b_valid = refresh_valid || look_valid;
  assign b_llid = refresh_valid ? refresh_llid : look_llid;

  // FLOPS PER LLID
  for (genvar llid = 0; llid < 256; llid++) begin : g_llid
    if (llid < NUM_LLID) begin : g_used
      logic a_hit;
      logic b_hit;

      assign a_hit = a_valid && a_llid == 8'(llid);
      assign b_hit = b_valid && b_llid == 8'(llid);

      // The class needs no reset, because an LLID is pickable only after an enqueue has written it.
      always_ff @(posedge clk) begin
        if (a_hit && a_write_class) begin
          class_q[llid] <= a_class;
        end else if (b_hit && look_valid) begin
          class_q[llid] <= look_class;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count_q[llid] <= 2'd0;
          pending_q[llid] <= 1'b0;
          channels_q[llid] <= 2'd0;
        end else begin
          if (a_hit && a_write_count) begin
            count_q[llid] <= a_count;
          end else if (b_hit && refresh_valid) begin
            count_q[llid] <= refresh_count;
          end

          if (a_hit && a_write_pending) begin
            pending_q[llid] <= a_pending;
          end else if (b_hit && look_valid) begin
            pending_q[llid] <= 1'b0;
          end

          if (a_hit && cfg_valid) begin
            channels_q[llid] <= cfg_channels;
          end
        end
      end
    end else begin : g_unused
      assign count_q[llid] = 2'd0;
      assign class_q[llid] = 2'd0;
      assign pending_q[llid] = 1'b0;
      assign channels_q[llid] = 2'd0;
    end
  end

  // OUTPUTS
  always_comb begin
    for (int llid = 0; llid < 256; llid++) begin
      llid_ready[llid] = count_q[llid] != 2'd0 && !pending_q[llid];
      llid_loading[llid] = count_q[llid] != 2'd0 && pending_q[llid];
    end
  end

  assign llid_class = class_q;
  assign llid_channels = channels_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_queued_q <= 1'b0;
    end else begin
      any_queued_q <= count_q != '0;
    end
  end

  assign any_queued = any_queued_q;

endmodule
