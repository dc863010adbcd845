// ONU group macro with its read-modify-write pipeline.
module dss_shaper_group_pipe (
  input  logic        clk,
  input  logic        rst_n,

  // INITIALISATION
  input  logic        init_write,
  input  logic [5:0]  init_index,

  // ISSUE
  input  logic        issue_valid,
  input  logic        issue_refill,
  input  logic        issue_charge,
  input  logic        issue_config,   // table write of rate and burst
  input  logic [5:0]  issue_group,
  input  logic [10:0] issue_length,
  input  logic [27:0] issue_wdata,

  // COMPUTE STAGE
  output logic        compute_valid,
  output logic        compute_refill,
  output logic        compute_charge,
  output logic        compute_config,
  output logic [5:0]  compute_group,
  output logic [27:0] compute_settings,   // rate and burst as read
  output logic [31:0] compute_bucket,
  output logic        compute_next_negative,
  output logic        compute_moves,
  input  logic        compute_write_bucket,

  output logic        active
);

  // STAGE REGISTERS
  logic        read_valid_q;
  logic        read_refill_q;
  logic        read_charge_q;
  logic        read_config_q;
  logic [5:0]  read_group_q;
  logic [10:0] read_length_q;
  logic [27:0] read_wdata_q;

  logic        compute_valid_q;
  logic        compute_refill_q;
  logic        compute_charge_q;
  logic        compute_config_q;
  logic [5:0]  compute_group_q;
  logic [10:0] compute_length_q;
  logic [27:0] compute_wdata_q;
  logic [27:0] compute_settings_q;
  logic [31:0] compute_bucket_q;
  logic        forward_q;   // op ahead writes this bucket now

  logic        write_valid_q;
  logic [5:0]  write_group_q;
  logic        write_bucket_q;
  logic        write_config_q;
  logic [31:0] write_bucket_data_q;
  logic [27:0] write_config_data_q;

  logic        last_valid_q;
  logic [5:0]  last_group_q;
  logic        last_bucket_q;
  logic [31:0] last_bucket_data_q;

  // MACRO
  // Word: 63:32 bucket, 27:16 burst, 15:0 rate.
  logic [63:0] rdata;
  logic        wen;
  logic [5:0]  waddr;
  logic [63:0] wdata;
  logic [63:0] wmask;

  assign wen = init_write || (write_valid_q && (write_bucket_q || write_config_q));
  assign waddr = init_write ? init_index : write_group_q;
  assign wdata = init_write ? 64'd0 : {write_bucket_data_q, 4'd0, write_config_data_q};
  assign wmask = init_write ? {64{1'b1}} : {{32{write_bucket_q}}, 4'd0, {28{write_config_q}}};

  logic unused_spare_bits;
  assign unused_spare_bits = ^rdata[31:28];

  dss_rf_64x64 u_groups (
    .clk   (clk),
    .ren   (issue_valid),
    .raddr (issue_group),
    .rdata (rdata),
    .wen   (wen),
    .waddr (waddr),
    .wdata (wdata),
    .wmask (wmask)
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
      read_config_q <= issue_config;
      read_group_q <= issue_group;
      read_length_q <= issue_length;
      read_wdata_q <= issue_wdata;
    end
  end

  // CAPTURE WITH FORWARDING
  logic [31:0] captured_bucket;

  always_comb begin
    if (write_valid_q && write_bucket_q && write_group_q == read_group_q)
      captured_bucket = write_bucket_data_q;
    else if (last_valid_q && last_bucket_q && last_group_q == read_group_q)
      captured_bucket = last_bucket_data_q;
    else
      captured_bucket = rdata[63:32];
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
      compute_config_q <= read_config_q;
      compute_group_q <= read_group_q;
      compute_length_q <= read_length_q;
      compute_wdata_q <= read_wdata_q;
      compute_settings_q <= rdata[27:0];
      compute_bucket_q <= captured_bucket;
      forward_q <= compute_valid_q && compute_write_bucket && compute_group_q == read_group_q;
    end
  end

  // COMPUTE STAGE
  logic [31:0] bucket_next;

  assign compute_bucket = forward_q ? write_bucket_data_q : compute_bucket_q;

  dss_shaper_update u_update (
    .refill       (compute_refill_q),
    .level        (compute_bucket),
    .rate         (compute_settings_q[15:0]),
    .burst        (compute_settings_q[27:16]),
    .length       (compute_length_q),
    .level_next   (bucket_next),
    .refill_moves (compute_moves)
  );

  assign compute_valid = compute_valid_q;
  assign compute_refill = compute_refill_q;
  assign compute_charge = compute_charge_q;
  assign compute_config = compute_config_q;
  assign compute_group = compute_group_q;
  assign compute_settings = compute_settings_q;

  assign compute_next_negative = bucket_next[31];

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
      write_group_q <= compute_group_q;
      write_bucket_q <= compute_write_bucket;
      write_config_q <= compute_config_q;
      write_bucket_data_q <= bucket_next;
      write_config_data_q <= compute_wdata_q;
    end
    if (write_valid_q) begin
      last_group_q <= write_group_q;
      last_bucket_q <= write_bucket_q;
      last_bucket_data_q <= write_bucket_data_q;
    end
  end

  assign active = read_valid_q || compute_valid_q || write_valid_q;

endmodule
