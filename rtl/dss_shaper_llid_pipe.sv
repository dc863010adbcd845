// Committed and peak bucket macros with their read-modify-write pipeline.
module dss_shaper_llid_pipe (
  input  logic              clk,
  input  logic              rst_n,

  // INITIALISATION
  input  logic              init_write,
  input  logic [6:0]        init_index,

  // ISSUE
  input  logic              issue_valid,
  input  logic              issue_refill,
  input  logic              issue_charge,
  input  logic [6:0]        issue_word,
  input  logic [1:0]        issue_lanes,
  input  logic [10:0]       issue_length,
  input  logic [1:0][61:0]  issue_config,   // rate words of the two LLIDs

  // COMPUTE STAGE
  output logic              compute_valid,
  output logic              compute_refill,
  output logic              compute_charge,
  output logic [6:0]        compute_word,
  output logic [1:0]        compute_lanes,
  output logic [1:0][5:0]   compute_group,
  output logic [1:0][31:0]  compute_committed,
  output logic [1:0][31:0]  compute_peak,
  output logic [1:0][31:0]  compute_committed_next,
  output logic [1:0][31:0]  compute_peak_next,
  output logic [1:0]        compute_moves,    // a refill changes the lane
  input  logic [1:0]        compute_write_committed,
  input  logic [1:0]        compute_write_peak,

  output logic              active
);

  // STAGE REGISTERS
  logic              read_valid_q;
  logic              read_refill_q;
  logic              read_charge_q;
  logic [6:0]        read_word_q;
  logic [1:0]        read_lanes_q;
  logic [10:0]       read_length_q;
  logic [1:0][61:0]  read_config_q;

  logic              compute_valid_q;
  logic              compute_refill_q;
  logic              compute_charge_q;
  logic [6:0]        compute_word_q;
  logic [1:0]        compute_lanes_q;
  logic [10:0]       compute_length_q;
  logic [1:0][61:0]  compute_config_q;
  logic [1:0][31:0]  compute_committed_q;
  logic [1:0][31:0]  compute_peak_q;
  logic [1:0]        forward_committed_q;     // op ahead writes this lane now
  logic [1:0]        forward_peak_q;

  logic              write_valid_q;
  logic [6:0]        write_word_q;
  logic [1:0]        write_committed_q;
  logic [1:0]        write_peak_q;
  logic [1:0][31:0]  write_committed_data_q;
  logic [1:0][31:0]  write_peak_data_q;

  logic              last_valid_q;            // write of the previous cycle
  logic [6:0]        last_word_q;
  logic [1:0]        last_committed_q;
  logic [1:0]        last_peak_q;
  logic [1:0][31:0]  last_committed_data_q;
  logic [1:0][31:0]  last_peak_data_q;

  // MACROS
  logic [63:0] committed_rdata;
  logic [63:0] peak_rdata;
  logic        committed_wen;
  logic        peak_wen;
  logic [6:0]  waddr;
  logic [63:0] committed_wdata;
  logic [63:0] peak_wdata;
  logic [63:0] committed_wmask;
  logic [63:0] peak_wmask;

  assign committed_wen = init_write || (write_valid_q && write_committed_q != 2'b00);
  assign peak_wen = init_write || (write_valid_q && write_peak_q != 2'b00);
  assign waddr = init_write ? init_index : write_word_q;
  assign committed_wdata = init_write ? 64'd0 : write_committed_data_q;
  assign peak_wdata = init_write ? 64'd0 : write_peak_data_q;
  assign committed_wmask = init_write ? {64{1'b1}} : {{32{write_committed_q[1]}}, {32{write_committed_q[0]}}};
  assign peak_wmask = init_write ? {64{1'b1}} : {{32{write_peak_q[1]}}, {32{write_peak_q[0]}}};

  dss_rf_128x64 u_committed (
    .clk   (clk),
    .ren   (issue_valid),
    .raddr (issue_word),
    .rdata (committed_rdata),
    .wen   (committed_wen),
    .waddr (waddr),
    .wdata (committed_wdata),
    .wmask (committed_wmask)
  );

  dss_rf_128x64 u_peak (
    .clk   (clk),
    .ren   (issue_valid),
    .raddr (issue_word),
    .rdata (peak_rdata),
    .wen   (peak_wen),
    .waddr (waddr),
    .wdata (peak_wdata),
    .wmask (peak_wmask)
  );

  // READ STAGE
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid_q <= 1'b0;
    else
      read_valid_q <= issue_valid;
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      read_refill_q <= issue_refill;
      read_charge_q <= issue_charge;
      read_word_q <= issue_word;
      read_lanes_q <= issue_lanes;
      read_length_q <= issue_length;
      read_config_q <= issue_config;
    end
  end

  // CAPTURE WITH FORWARDING
  // The read missed the write of its own cycle (now in last_*) and the write of this cycle.
  logic [1:0][31:0] captured_committed;
  logic [1:0][31:0] captured_peak;
  logic             hit_write;
  logic             hit_last;

  assign hit_write = write_valid_q && write_word_q == read_word_q;
  assign hit_last = last_valid_q && last_word_q == read_word_q;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (hit_write && write_committed_q[lane])
        captured_committed[lane] = write_committed_data_q[lane];
      else if (hit_last && last_committed_q[lane])
        captured_committed[lane] = last_committed_data_q[lane];
      else
        captured_committed[lane] = committed_rdata[32*lane +: 32];

      if (hit_write && write_peak_q[lane])
        captured_peak[lane] = write_peak_data_q[lane];
      else if (hit_last && last_peak_q[lane])
        captured_peak[lane] = last_peak_data_q[lane];
      else
        captured_peak[lane] = peak_rdata[32*lane +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      compute_valid_q <= 1'b0;
    else
      compute_valid_q <= read_valid_q;
  end

  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      compute_refill_q <= read_refill_q;
      compute_charge_q <= read_charge_q;
      compute_word_q <= read_word_q;
      compute_lanes_q <= read_lanes_q;
      compute_length_q <= read_length_q;
      compute_config_q <= read_config_q;
      compute_committed_q <= captured_committed;
      compute_peak_q <= captured_peak;
      forward_committed_q <= compute_write_committed & {2{compute_valid_q && compute_word_q == read_word_q}};
      forward_peak_q <= compute_write_peak & {2{compute_valid_q && compute_word_q == read_word_q}};
    end
  end

  // COMPUTE STAGE
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (forward_committed_q[lane])
        compute_committed[lane] = write_committed_data_q[lane];
      else
        compute_committed[lane] = compute_committed_q[lane];

      if (forward_peak_q[lane])
        compute_peak[lane] = write_peak_data_q[lane];
      else
        compute_peak[lane] = compute_peak_q[lane];

      compute_group[lane] = compute_config_q[lane][61:56];
    end
  end

  logic [1:0] committed_moves;
  logic [1:0] peak_moves;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    dss_shaper_update u_committed_update (
      .refill       (compute_refill_q),
      .level        (compute_committed[lane]),
      .rate         (compute_config_q[lane][15:0]),
      .burst        (compute_config_q[lane][43:32]),
      .length       (compute_length_q),
      .level_next   (compute_committed_next[lane]),
      .refill_moves (committed_moves[lane])
    );

    dss_shaper_update u_peak_update (
      .refill       (compute_refill_q),
      .level        (compute_peak[lane]),
      .rate         (compute_config_q[lane][31:16]),
      .burst        (compute_config_q[lane][55:44]),
      .length       (compute_length_q),
      .level_next   (compute_peak_next[lane]),
      .refill_moves (peak_moves[lane])
    );
  end

  assign compute_valid = compute_valid_q;
  assign compute_refill = compute_refill_q;
  assign compute_charge = compute_charge_q;
  assign compute_word = compute_word_q;
  assign compute_lanes = compute_lanes_q;
  assign compute_moves = compute_lanes_q & (committed_moves | peak_moves);

  // WRITE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      last_valid_q <= 1'b0;
    end else begin
      write_valid_q <= compute_valid_q;
      last_valid_q <= write_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (compute_valid_q) begin
      write_word_q <= compute_word_q;
      write_committed_q <= compute_write_committed;
      write_peak_q <= compute_write_peak;
      write_committed_data_q <= compute_committed_next;
      write_peak_data_q <= compute_peak_next;
    end
    if (write_valid_q) begin
      last_word_q <= write_word_q;
      last_committed_q <= write_committed_q;
      last_peak_q <= write_peak_q;
      last_committed_data_q <= write_committed_data_q;
      last_peak_data_q <= write_peak_data_q;
    end
  end

  assign active = read_valid_q || compute_valid_q || write_valid_q;

endmodule
