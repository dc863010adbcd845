// Copy of MPCP time in one clock domain, taken from the Gray bus and the held base.
module dss_time_rx #(
  parameter bit REGISTER_COUNT = 1'b0   // decode and add in separate cycles, for core_clk
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,   // test_mode | scan_en
  input  logic [31:0] time_gray,
  input  logic [31:0] time_base,
  input  logic        time_ready,
  output logic [31:0] time_now,
  output logic        time_valid
);

  logic [31:0] gray_sync;
  logic        ready_sync;
  logic [31:0] count;
  logic [31:0] count_used;
  logic [31:0] base_q;
  logic        armed_q;
  logic        valid_q;
  logic [31:0] time_q;

  // SYNCHRONIZERS
  dss_sync #(.WIDTH(32)) u_sync_gray (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (time_gray),
    .q     (gray_sync)
  );

  dss_sync #(.WIDTH(1)) u_sync_ready (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (time_ready),
    .q     (ready_sync)
  );

  // GRAY DECODE
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      count[i] = ^(gray_sync >> i);
    end
  end

  // The core copy has half the tx cycle for the decode and the add, so it registers the decoded count first. The
  // channel copies keep the shorter latency that the timestamp budget counts on.
  if (REGISTER_COUNT) begin : g_count_stage
    logic [31:0] count_q;

    always_ff @(posedge clk) begin
      count_q <= count;
    end

    assign count_used = count_q;
  end else begin : g_count_direct
    assign count_used = count;
  end

  // BASE CAPTURE
  // time_base is held data. It is taken in the first cycle that time_ready is seen high, and the time
  // unit changes it only three ref cycles or more before time_ready rises.
  logic base_clk;

  dss_clock_gate u_gate_base (
    .clk         (clk),
    .enable      (ready_sync && !armed_q),
    .test_enable (test_enable),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (ready_sync && !armed_q) begin
      base_q <= time_base;
    end
  end

  // TIME AND VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      valid_q <= 1'b0;
      time_q  <= '0;
    end else if (!ready_sync) begin
      armed_q <= 1'b0;
      valid_q <= 1'b0;
    end else if (!armed_q) begin
      armed_q <= 1'b1;
    end else begin
      valid_q <= 1'b1;
      time_q  <= count_used + base_q;
    end
  end

  assign time_now   = time_q;
  assign time_valid = valid_q;

endmodule
