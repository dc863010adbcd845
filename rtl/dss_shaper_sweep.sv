// Refill sweep over the rate macro, with the reserved table cycle.
module dss_shaper_sweep #(
  parameter int NUM_LLID = 256
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,   // test_mode | scan_en

  // INITIALISATION
  input  logic              init_write,
  input  logic [7:0]        init_index,

  input  logic              run,

  // TABLE 0
  input  logic              table_valid,
  input  logic              table_write,
  input  logic [7:0]        table_index,
  input  logic [63:0]       table_wdata,
  output logic              table_issue,
  output logic              table_done,
  output logic [63:0]       table_rdata,

  // LLID VISITS, TWO LLIDS PER BUCKET WORD
  output logic              op_valid,
  output logic [6:0]        op_word,
  output logic [1:0]        op_lanes,
  output logic [1:0][61:0]  op_config,
  input  logic              op_taken,

  // GROUP VISITS
  output logic              visit_valid,
  output logic [5:0]        visit_group,
  input  logic              visit_taken,

  output logic              period_end,
  output logic              active
);

  localparam int SLOTS = (NUM_LLID + 2) / 3;
  localparam logic [6:0] LAST_SLOT = 7'(SLOTS - 1);
  localparam logic [8:0] LAST_LLID = 9'(NUM_LLID - 1);
  localparam logic [6:0] LONE_WORD = 7'((NUM_LLID - 1) / 2);

  // SLOT COUNTERS
  logic [1:0] phase_q;   // cycles 0 to 2 read rates, 3 is the table cycle
  logic [6:0] slot_q;
  logic [8:0] base_q;    // first LLID of the slot

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 2'd0;
      slot_q <= 7'd0;
      base_q <= 9'd0;
    end else if (run) begin
      phase_q <= phase_q + 2'd1;
      if (phase_q == 2'd3) begin
        if (slot_q == LAST_SLOT) begin
          slot_q <= 7'd0;
          base_q <= 9'd0;
        end else begin
          slot_q <= slot_q + 7'd1;
          base_q <= base_q + 9'd3;
        end
      end
    end
  end

  assign period_end = run && phase_q == 2'd3 && slot_q == LAST_SLOT;

  // RATE MACRO
  logic [8:0]  sweep_llid;
  logic        sweep_read;
  logic        ce;
  logic        we;
  logic [7:0]  addr;
  logic [63:0] wdata;
  logic [63:0] rdata;

  assign sweep_llid = base_q + {7'd0, phase_q};
  assign sweep_read = run && phase_q != 2'd3 && sweep_llid <= LAST_LLID;
  assign table_issue = run && phase_q == 2'd3 && table_valid;

  assign ce = init_write || sweep_read || table_issue;
  assign we = init_write || (table_issue && table_write);
  assign addr = init_write ? init_index : (table_issue ? table_index : sweep_llid[7:0]);
  assign wdata = init_write ? 64'd0 : table_wdata;

  dss_sram_256x64 u_rates (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  // READ RETURN
  logic        sweep_read_q;
  logic [8:0]  sweep_llid_q;
  logic        table_issue_q;
  logic        lone_q;
  logic [61:0] hold_q;   // even LLID waiting for its odd partner

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_read_q <= 1'b0;
      table_issue_q <= 1'b0;
      lone_q <= 1'b0;
    end else begin
      sweep_read_q <= sweep_read;
      table_issue_q <= table_issue;
      lone_q <= sweep_read_q && sweep_llid_q == LAST_LLID && !sweep_llid_q[0];
    end
  end

  // The rate words are held only in the cycles that load them.
  logic hold_clk;
  logic op_clk;

  dss_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (sweep_read_q && !sweep_llid_q[0]),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  dss_clock_gate u_gate_op (
    .clk         (clk),
    .enable      ((sweep_read_q && sweep_llid_q[0]) || lone_q),
    .test_enable (test_enable),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge clk) begin
    if (sweep_read)
      sweep_llid_q <= sweep_llid;
  end

  always_ff @(posedge hold_clk) begin
    if (sweep_read_q && !sweep_llid_q[0])
      hold_q <= rdata[61:0];
  end

  assign table_done = table_issue_q;
  assign table_rdata = rdata;

  // WORD OPERATION
  // A word is formed once both rate words are in. With an odd NUM_LLID the last LLID goes
  // alone one cycle later, so that it never lands on an operation still waiting for its turn.
  logic op_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      op_valid_q <= 1'b0;
    else if ((sweep_read_q && sweep_llid_q[0]) || lone_q)
      op_valid_q <= 1'b1;
    else if (op_taken)
      op_valid_q <= 1'b0;
  end

  always_ff @(posedge op_clk) begin
    if (sweep_read_q && sweep_llid_q[0]) begin
      op_word <= sweep_llid_q[7:1];
      op_lanes <= 2'b11;
      op_config <= {rdata[61:0], hold_q};
    end else if (lone_q) begin
      op_word <= LONE_WORD;
      op_lanes <= 2'b01;
      op_config <= {62'd0, hold_q};
    end
  end

  assign op_valid = op_valid_q;

  // GROUP VISIT
  // Two groups in each of the first 32 slots; NUM_LLID >= 128 gives at least 43 slots.
  logic visit_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      visit_valid_q <= 1'b0;
    else if (run && phase_q[0] && slot_q < 7'd32)
      visit_valid_q <= 1'b1;
    else if (visit_taken)
      visit_valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (run && phase_q[0] && slot_q < 7'd32)
      visit_group <= {slot_q[4:0], phase_q[1]};
  end

  assign visit_valid = visit_valid_q;

  assign active = sweep_read_q || table_issue_q || lone_q || op_valid_q || visit_valid_q;

endmodule
