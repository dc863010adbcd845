// Per-LLID descriptor lists in four link banks, with heads and tails in two register files.
module dss_queue_mgr #(
  parameter int NUM_LLID = 256
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   phase,
  input  logic         awake,
  input  logic         shaper_ready,     // shaper tables cleared
  output logic         init_done,

  // DESCRIPTOR PORT
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,
  output logic         event_desc_accepted,
  output logic         event_desc_dropped,

  // ENQUEUE, PHASE 0
  output logic         enq_valid,
  output logic [7:0]   enq_llid,
  output logic [1:0]   enq_class,

  // HEAD AND TAIL WORDS, PHASE 2
  input  logic         head_read,
  input  logic [7:0]   head_llid,
  output logic [9:0]   head_slot,
  output logic [10:0]  head_count,
  output logic [5:0]   head_group,
  output logic [10:0]  tail_count,

  // LINK WORD READS
  input  logic         link_head_read,
  input  logic [9:0]   link_head_slot,
  input  logic         link_look_read,
  input  logic [9:0]   link_look_slot,
  output logic [27:0]  link_pointer,
  output logic [10:0]  link_length,
  output logic [1:0]   link_class,
  output logic [9:0]   link_next,

  // COMMIT, PHASE 1
  input  logic         commit_valid,
  input  logic [7:0]   commit_llid,
  input  logic [9:0]   commit_head,
  input  logic [10:0]  commit_count,
  input  logic         release_valid,
  input  logic [9:0]   release_slot,

  // CONFIGURATION
  input  logic         cfg_llid_valid,
  input  logic [7:0]   cfg_llid_index,
  input  logic [5:0]   cfg_llid_group,
  output logic         cfg_llid_ready,

  // QUEUE DEPTH READ
  input  logic [7:0]   qstat_llid,
  output logic [10:0]  qstat_depth,
  output logic         qstat_changed,

  output logic         busy
);

  // Link word: 27:0 pointer bits 31:4, 38:28 length, 40:39 class, 50:41 next slot.
  // Head half-word: 9:0 head slot, 20:10 dequeue count, 26:21 ONU group.
  // Tail half-word: 9:0 tail slot, 20:10 enqueue count.

  // INITIALISATION
  // Both register files are written twice, so that the queues are ready at the same edge as the shaper's tables.
  // The intake also waits for shaper_ready, so the two counts need not agree.
  logic       init_done_q;
  logic [7:0] init_count_q;
  logic [6:0] init_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done_q <= 1'b0;
      init_count_q <= 8'd0;
    end else if (!init_done_q) begin
      init_count_q <= init_count_q + 8'd1;
      if (init_count_q == 8'd255) begin
        init_done_q <= 1'b1;
      end
    end
  end

  assign init_address = init_count_q[6:0];
  assign init_done = init_done_q;

  // Each LLID starts with its own spare slot, slot number equal to the LLID.
  logic [63:0] init_word;
  assign init_word = {24'd0, init_address, 1'b1, 24'd0, init_address, 1'b0};

  // DESCRIPTOR INTAKE
  logic        desc_taken;
  logic        desc_dropped;
  logic        intake_valid_q;
  logic [7:0]  intake_llid_q;
  logic [1:0]  intake_class_q;
  logic [10:0] intake_length_q;
  logic [27:0] intake_pointer_q;
  logic        enq_go;
  logic        enq_go_q;
  logic [7:0]  desc_llid_q;                   // enqueue copy, used in phase 0
  logic [1:0]  desc_class_q;
  logic [10:0] desc_length_q;
  logic [27:0] desc_pointer_q;
  logic        slot_available;
  logic [9:0]  free_slot;
  logic        room;

  // The intake register hands its descriptor to the enqueue copy at the end of phase 3 and can take the next one
  // at that same edge, so the port takes one descriptor in every slot whatever the phase of its arrival.
  assign enq_go = phase == 2'd3 && intake_valid_q && slot_available;

  // Ready is high whenever the store has room, also with the gate closed. An offered descriptor then pulls
  // ready low until the gate has opened, because the edge that takes it must reach the intake register.
  assign desc_ready = (awake || !desc_valid) && init_done_q && shaper_ready && (!intake_valid_q || enq_go) && room;
  assign desc_taken = desc_valid && desc_ready;
  assign desc_dropped = desc_taken && 32'(desc_data[63:56]) >= NUM_LLID;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_valid_q <= 1'b0;
      enq_go_q <= 1'b0;
      event_desc_accepted <= 1'b0;
      event_desc_dropped <= 1'b0;
    end else begin
      event_desc_accepted <= desc_taken;
      event_desc_dropped <= desc_dropped;
      enq_go_q <= enq_go;
      if (desc_taken && !desc_dropped) begin
        intake_valid_q <= 1'b1;
      end else if (enq_go) begin
        intake_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (desc_taken) begin
      intake_llid_q <= desc_data[63:56];
      intake_class_q <= desc_data[49:48];
      intake_length_q <= desc_data[42:32];
      intake_pointer_q <= desc_data[31:4];
    end
    if (enq_go) begin
      desc_llid_q <= intake_llid_q;
      desc_class_q <= intake_class_q;
      desc_length_q <= intake_length_q;
      desc_pointer_q <= intake_pointer_q;
    end
  end

  // TAIL REGISTER FILE
  logic        tail_ren;
  logic [6:0]  tail_raddr;
  logic [63:0] tail_rdata;
  logic        tail_wen;
  logic [6:0]  tail_waddr;
  logic [63:0] tail_wdata;
  logic [63:0] tail_wmask;
  logic [9:0]  enq_tail_slot;
  logic [10:0] enq_tail_count;
  logic        head_odd_q;
  logic        qstat_read_q;
  logic [7:0]  qstat_llid_q;

  // Phase 3 serves the enqueue, phase 2 the decision and phase 0 the depth read.
  always_comb begin
    tail_ren = 1'b0;
    tail_raddr = qstat_llid_q[7:1];
    if (enq_go) begin
      tail_ren = 1'b1;
      tail_raddr = intake_llid_q[7:1];
    end else if (head_read) begin
      tail_ren = 1'b1;
      tail_raddr = head_llid[7:1];
    end else if (phase == 2'd0 && init_done_q) begin
      tail_ren = 1'b1;
    end
  end

  assign enq_tail_slot = desc_llid_q[0] ? tail_rdata[41:32] : tail_rdata[9:0];
  assign enq_tail_count = desc_llid_q[0] ? tail_rdata[52:42] : tail_rdata[20:10];

  always_comb begin
    if (!init_done_q) begin
      tail_wen = 1'b1;
      tail_waddr = init_address;
      tail_wdata = init_word;
      tail_wmask = '1;
    end else begin
      tail_wen = enq_go_q;
      tail_waddr = desc_llid_q[7:1];
      tail_wdata = {2{11'd0, enq_tail_count + 11'd1, free_slot}};
      tail_wmask = desc_llid_q[0] ? {32'h001f_ffff, 32'd0} : {32'd0, 32'h001f_ffff};
    end
  end

  dss_rf_128x64 u_tail (
    .clk   (clk),
    .ren   (tail_ren),
    .raddr (tail_raddr),
    .rdata (tail_rdata),
    .wen   (tail_wen),
    .waddr (tail_waddr),
    .wdata (tail_wdata),
    .wmask (tail_wmask)
  );

  // HEAD REGISTER FILE
  logic        head_ren;
  logic [6:0]  head_raddr;
  logic [63:0] head_rdata;
  logic        head_wen;
  logic [6:0]  head_waddr;
  logic [63:0] head_wdata;
  logic [63:0] head_wmask;
  logic        cfg_write;

  assign head_ren = head_read || (phase == 2'd0 && init_done_q);
  assign head_raddr = head_read ? head_llid[7:1] : qstat_llid_q[7:1];

  always_ff @(posedge clk) begin
    if (head_read) begin
      head_odd_q <= head_llid[0];
    end
  end

  assign head_slot = head_odd_q ? head_rdata[41:32] : head_rdata[9:0];
  assign head_count = head_odd_q ? head_rdata[52:42] : head_rdata[20:10];
  assign head_group = head_odd_q ? head_rdata[58:53] : head_rdata[26:21];
  assign tail_count = head_odd_q ? tail_rdata[52:42] : tail_rdata[20:10];

  assign cfg_llid_ready = awake && init_done_q && phase == 2'd3;
  assign cfg_write = cfg_llid_valid && cfg_llid_ready;

  always_comb begin
    if (!init_done_q) begin
      head_wen = 1'b1;
      head_waddr = init_address;
      head_wdata = init_word;
      head_wmask = '1;
    end else if (cfg_write) begin
      head_wen = 1'b1;
      head_waddr = cfg_llid_index[7:1];
      head_wdata = {2{5'd0, cfg_llid_group, 21'd0}};
      head_wmask = cfg_llid_index[0] ? {32'h07e0_0000, 32'd0} : {32'd0, 32'h07e0_0000};
    end else begin
      head_wen = commit_valid;
      head_waddr = commit_llid[7:1];
      head_wdata = {2{11'd0, commit_count, commit_head}};
      head_wmask = commit_llid[0] ? {32'h001f_ffff, 32'd0} : {32'd0, 32'h001f_ffff};
    end
  end

  dss_rf_128x64 u_head (
    .clk   (clk),
    .ren   (head_ren),
    .raddr (head_raddr),
    .rdata (head_rdata),
    .wen   (head_wen),
    .waddr (head_waddr),
    .wdata (head_wdata),
    .wmask (head_wmask)
  );

  // QUEUE DEPTH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qstat_read_q <= 1'b0;
      qstat_llid_q <= 8'd0;
      qstat_depth <= 11'd0;
    end else begin
      qstat_read_q <= phase == 2'd0 && init_done_q;
      if (phase == 2'd3) begin
        qstat_llid_q <= qstat_llid;
      end
      if (qstat_read_q) begin
        qstat_depth <= (qstat_llid_q[0] ? tail_rdata[52:42] - head_rdata[52:42]
                                        : tail_rdata[20:10] - head_rdata[20:10]);
      end
    end
  end

  // FREE SLOTS
  logic       free_link_valid;
  logic       free_link_write;
  logic [9:0] free_link_slot;
  logic [9:0] free_link_next;
  logic       free_busy;

  dss_free_list #(
    .NUM_LLID (NUM_LLID)
  ) u_free_list (
    .clk            (clk),
    .rst_n          (rst_n),
    .phase          (phase),
    .claim          (desc_taken && !desc_dropped),
    .room           (room),
    .slot_available (slot_available),
    .slot           (free_slot),
    .take           (enq_go_q),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .link_valid     (free_link_valid),
    .link_write     (free_link_write),
    .link_slot      (free_link_slot),
    .link_next      (free_link_next),
    .link_read_next (link_next),
    .busy           (free_busy)
  );

  // LINK BANKS
  // Every phase of a slot owns at most one link-bank access: 0 enqueue write, 1 lookahead read,
  // 2 free-list write or read, 3 head read.
  logic              link_access;
  logic              link_we;
  logic [9:0]        link_slot;
  logic [63:0]       link_wdata;
  logic [3:0][63:0]  bank_rdata;
  logic [1:0]        read_bank_q;
  logic [50:0]       link_word;

  always_comb begin
    link_access = 1'b0;
    link_we = 1'b0;
    link_slot = link_head_slot;
    link_wdata = {13'd0, free_link_next, 41'd0};
    unique case (phase)
      2'd0: begin
        link_access = enq_go_q;
        link_we = 1'b1;
        link_slot = enq_tail_slot;
        link_wdata = {13'd0, free_slot, desc_class_q, desc_length_q, desc_pointer_q};
      end
      2'd1: begin
        link_access = link_look_read;
        link_slot = link_look_slot;
      end
      2'd2: begin
        link_access = free_link_valid;
        link_we = free_link_write;
        link_slot = free_link_slot;
      end
      default: begin
        link_access = link_head_read;
      end
    endcase
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    dss_sram_256x64 u_link (
      .clk   (clk),
      .ce    (link_access && link_slot[1:0] == 2'(bank)),
      .we    (link_we),
      .addr  (link_slot[9:2]),
      .wdata (link_wdata),
      .rdata (bank_rdata[bank])
    );
  end

  always_ff @(posedge clk) begin
    read_bank_q <= link_slot[1:0];
  end

  assign link_word = bank_rdata[read_bank_q][50:0];
  assign link_pointer = link_word[27:0];
  assign link_length = link_word[38:28];
  assign link_class = link_word[40:39];
  assign link_next = link_word[50:41];

  // ENQUEUE TO THE PICK STATE
  assign enq_valid = enq_go_q;
  assign enq_llid = desc_llid_q;
  assign enq_class = desc_class_q;

  assign qstat_changed = qstat_llid != qstat_llid_q;
  assign busy = !init_done_q || intake_valid_q || enq_go_q || free_busy;

endmodule
