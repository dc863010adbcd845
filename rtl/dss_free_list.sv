// Free descriptor slots, chained through the link words behind a few slot numbers in flops.
module dss_free_list #(
  parameter int NUM_LLID = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  phase,

  // STORE SPACE
  input  logic        claim,
  output logic        room,

  // SLOT FOR AN ENQUEUE
  output logic        slot_available,
  output logic [9:0]  slot,
  input  logic        take,

  // FREED SLOT
  input  logic        release_valid,
  input  logic [9:0]  release_slot,

  // LINK WORD ACCESS
  output logic        link_valid,
  output logic        link_write,
  output logic [9:0]  link_slot,
  output logic [9:0]  link_next,
  input  logic [9:0]  link_read_next,

  output logic        busy
);

  localparam int CAPACITY = 1024 - NUM_LLID;
  localparam int DEPTH = 4;

  logic [DEPTH-1:0][9:0] stack_q;
  logic [2:0]            stack_count_q;
  logic                  spill_valid_q;          // freed slot waiting for its LIFO write
  logic [9:0]            spill_slot_q;
  logic [9:0]            lifo_head_q;
  logic [9:0]            lifo_count_q;
  logic [10:0]           fresh_q;                // next slot never used since reset
  logic                  pop_pending_q;
  logic [9:0]            unclaimed_q;

  logic refill;
  logic refill_from_lifo;
  logic refill_fresh;

  assign refill = phase == 2'd2 && !spill_valid_q && stack_count_q < 3'd3;
  assign refill_from_lifo = refill && lifo_count_q != 10'd0;
  assign refill_fresh = refill && lifo_count_q == 10'd0 && fresh_q != 11'd1024;

  assign link_valid = phase == 2'd2 && (spill_valid_q || refill_from_lifo);
  assign link_write = spill_valid_q;
  assign link_slot = spill_valid_q ? spill_slot_q : lifo_head_q;
  assign link_next = lifo_head_q;

  assign slot_available = stack_count_q != 3'd0;
  assign slot = stack_q[stack_count_q[1:0] - 2'd1];

  // STACK AND LIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stack_count_q <= 3'd0;
      spill_valid_q <= 1'b0;
      lifo_count_q <= 10'd0;
      fresh_q <= 11'(NUM_LLID);
      pop_pending_q <= 1'b0;
    end else begin
      pop_pending_q <= refill_from_lifo;

      // phase 0
      if (take) begin
        stack_count_q <= stack_count_q - 3'd1;
      end

      // phase 1
      if (release_valid) begin
        if (stack_count_q == 3'(DEPTH)) begin
          spill_valid_q <= 1'b1;
          spill_slot_q <= release_slot;
        end else begin
          stack_q[stack_count_q[1:0]] <= release_slot;
          stack_count_q <= stack_count_q + 3'd1;
        end
      end

      // phase 2
      if (phase == 2'd2 && spill_valid_q) begin
        spill_valid_q <= 1'b0;
        lifo_head_q <= spill_slot_q;
        lifo_count_q <= lifo_count_q + 10'd1;
      end
      if (refill_fresh) begin
        stack_q[stack_count_q[1:0]] <= fresh_q[9:0];
        stack_count_q <= stack_count_q + 3'd1;
        fresh_q <= fresh_q + 11'd1;
      end

      // phase 3
      if (pop_pending_q) begin
        stack_q[stack_count_q[1:0]] <= lifo_head_q;
        stack_count_q <= stack_count_q + 3'd1;
        lifo_head_q <= link_read_next;
        lifo_count_q <= lifo_count_q - 10'd1;
      end
    end
  end

  // UNCLAIMED SLOTS
  // Both sums are formed from flops, so the late claim from desc_valid only selects between them.
  logic [9:0] unclaimed_kept;
  logic [9:0] unclaimed_taken;

  assign unclaimed_kept  = unclaimed_q + 10'(release_valid);
  assign unclaimed_taken = unclaimed_q - 10'(!release_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unclaimed_q <= 10'(CAPACITY);
    end else if (claim) begin
      unclaimed_q <= unclaimed_taken;
    end else begin
      unclaimed_q <= unclaimed_kept;
    end
  end

  assign room = unclaimed_q != 10'd0;
  assign busy = spill_valid_q || pop_pending_q || (stack_count_q < 3'd3 && (lifo_count_q != 10'd0 || fresh_q != 11'd1024));

endmodule
