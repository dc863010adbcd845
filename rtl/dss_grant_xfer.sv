// Hand-over of one grant at a time from core_clk to a channel transmit clock.
module dss_grant_xfer (
  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_sees_tx_rst_n,
  input  logic        test_enable,        // test_mode | scan_en
  input  logic        load,
  input  logic [63:0] load_data,
  output logic        load_ready,

  // CHANNEL SIDE
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        tx_sees_core_rst_n,
  output logic        grant_valid,
  output logic [63:0] grant_data,
  input  logic        grant_take
);

  logic        core_reset;
  logic        request_q;
  logic [63:0] held_data_q;
  logic        acknowledge_sync;
  logic        tx_reset;
  logic        request_sync;
  logic        acknowledge_q;
  logic        valid_q;
  logic [63:0] grant_data_q;

  // CORE SIDE
  // Four-phase handshake: the request is raised with the data and dropped once the channel acknowledges. A reset
  // on either side can only lower a level, which the other side reads as a withdrawal, never as a new grant.
  assign core_reset = ~(core_rst_n & core_sees_tx_rst_n);
  assign load_ready = ~core_reset & ~request_q & ~acknowledge_sync;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      request_q <= 1'b0;
    else if (load & load_ready)
      request_q <= 1'b1;
    else if (acknowledge_sync)
      request_q <= 1'b0;
  end

  // The 64-bit data registers on both sides are clocked only when they load.
  logic core_data_clk;

  dss_clock_gate u_gate_held (
    .clk         (core_clk),
    .enable      (load & load_ready),
    .test_enable (test_enable),
    .gated_clk   (core_data_clk)
  );

  always_ff @(posedge core_data_clk) begin
    if (load & load_ready)
      held_data_q <= load_data;
  end

  dss_sync u_sync_acknowledge (
    .clk   (core_clk),
    .rst_n (~core_reset),
    .d     (acknowledge_q),
    .q     (acknowledge_sync)
  );

  // CHANNEL SIDE
  assign tx_reset = ~(tx_rst_n & tx_sees_core_rst_n);

  dss_sync u_sync_request (
    .clk   (tx_clk),
    .rst_n (~tx_reset),
    .d     (request_q),
    .q     (request_sync)
  );

  // held_data_q is stable for two tx cycles before request_sync rises, so it is sampled here without a synchronizer
  logic tx_data_clk;

  dss_clock_gate u_gate_grant (
    .clk         (tx_clk),
    .enable      (request_sync & ~acknowledge_q & ~valid_q),
    .test_enable (test_enable),
    .gated_clk   (tx_data_clk)
  );

  always_ff @(posedge tx_data_clk) begin
    if (request_sync & ~acknowledge_q & ~valid_q)
      grant_data_q <= held_data_q;
  end

  always_ff @(posedge tx_clk) begin
    if (tx_reset | ~request_sync) begin
      valid_q       <= 1'b0;
      acknowledge_q <= 1'b0;
    end else if (valid_q & grant_take) begin
      valid_q       <= 1'b0;
      acknowledge_q <= 1'b1;
    end else if (~acknowledge_q & ~valid_q) begin
      valid_q       <= 1'b1;
    end
  end

  assign grant_valid = valid_q;
  assign grant_data  = grant_data_q;

endmodule
