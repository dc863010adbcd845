// Reset synchronizers, cross-domain reset copies, the axi_clk divider and the regional clock gates.
module dss_clock_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic axi_rst_n,
  input  logic tx0_clk,
  input  logic tx0_rst_n,
  input  logic tx1_clk,
  input  logic tx1_rst_n,
  input  logic ref_clk,
  input  logic ref_rst_n,
  input  logic test_mode,
  input  logic scan_en,

  // REGION BUSY
  input  logic queues_busy,
  input  logic shaper_busy,
  input  logic sched_busy,
  input  logic fetch_busy,

  // CLOCKS
  output logic axi_clk,
  output logic axi_clk_out,
  output logic queues_clk,
  output logic shaper_clk,
  output logic sched_clk,
  output logic fetch_clk,

  // SYNCHRONIZED RESETS
  output logic core_rst_n_sync,
  output logic core_rst_n_ports,        // the same reset, for the west readies alone
  output logic axi_rst_n_sync,
  output logic core_rst_n_axi,          // core reset on axi_clk, for the AXI readies
  output logic tx0_rst_n_sync,
  output logic tx1_rst_n_sync,
  output logic ref_rst_n_sync,

  // CROSS-DOMAIN RESET COPIES
  output logic core_sees_tx0_rst_n,
  output logic core_sees_tx1_rst_n,
  output logic core_sees_ref_rst_n,
  output logic tx0_sees_core_rst_n,
  output logic tx1_sees_core_rst_n
);

  logic gate_test_enable;

  assign gate_test_enable = test_mode | scan_en;

  // RESET SYNCHRONIZERS
  dss_reset_sync #(.PORT_COPY(1'b1)) u_rst_core (
    .clk         (core_clk),
    .rst_port_n  (core_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_rst_n_sync),
    .rst_n_ports (core_rst_n_ports)
  );

  // Only the core synchronizer has a port copy.
  /* verilator lint_off PINCONNECTEMPTY */
  dss_reset_sync u_rst_axi (
    .clk         (axi_clk),
    .rst_port_n  (axi_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (axi_rst_n_sync),
    .rst_n_ports ()
  );

  // The AXI readies are timed against axi_clk_out with half of an axi_clk cycle outside, so the core reset that
  // gates them must come from an axi_clk register rather than from core_clk.
  dss_reset_sync u_rst_core_axi (
    .clk         (axi_clk),
    .rst_port_n  (core_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_rst_n_axi),
    .rst_n_ports ()
  );

  dss_reset_sync u_rst_tx0 (
    .clk         (tx0_clk),
    .rst_port_n  (tx0_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (tx0_rst_n_sync),
    .rst_n_ports ()
  );

  dss_reset_sync u_rst_tx1 (
    .clk         (tx1_clk),
    .rst_port_n  (tx1_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (tx1_rst_n_sync),
    .rst_n_ports ()
  );

  dss_reset_sync u_rst_ref (
    .clk         (ref_clk),
    .rst_port_n  (ref_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (ref_rst_n_sync),
    .rst_n_ports ()
  );

  // AXI_CLK DIVIDER
  // The divider is reset only while core and axi are both in reset, so a core reset alone keeps axi_clk and
  // axi_clk_out running. The axi reset is taken here through its own synchronizer on core_clk, because
  // axi_rst_n_sync needs axi_clk to settle and would hold the divider at power-on.
  logic axi_rst_n_core;
  logic divider_rst;
  logic divider_q;

  dss_reset_sync u_rst_axi_core (
    .clk         (core_clk),
    .rst_port_n  (axi_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (axi_rst_n_core),
    .rst_n_ports ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign divider_rst = ~core_rst_n_sync & ~axi_rst_n_core;

  always_ff @(posedge core_clk) begin
    if (divider_rst)
      divider_q <= 1'b0;
    else
      divider_q <= ~divider_q;
  end

  dss_clock_gate u_gate_axi (
    .clk         (core_clk),
    .enable      (divider_q),
    .test_enable (gate_test_enable),
    .gated_clk   (axi_clk)
  );

  assign axi_clk_out = axi_clk;

  // CROSS-DOMAIN RESET COPIES
  // The copies carry no reset of their own domain, so each one reports the other domain's reset state and nothing else.
  // A core reset alone must not look like a ref reset to the time load handshake.
  logic core_tx0_synced;
  logic core_tx1_synced;
  logic core_ref_synced;
  logic tx0_core_synced;
  logic tx1_core_synced;

  dss_sync u_sync_core_tx0 (.clk(core_clk), .rst_n(1'b1), .d(tx0_rst_n_sync),  .q(core_tx0_synced));
  dss_sync u_sync_core_tx1 (.clk(core_clk), .rst_n(1'b1), .d(tx1_rst_n_sync),  .q(core_tx1_synced));
  dss_sync u_sync_core_ref (.clk(core_clk), .rst_n(1'b1), .d(ref_rst_n_sync),  .q(core_ref_synced));
  dss_sync u_sync_tx0_core (.clk(tx0_clk),  .rst_n(1'b1), .d(core_rst_n_sync), .q(tx0_core_synced));
  dss_sync u_sync_tx1_core (.clk(tx1_clk),  .rst_n(1'b1), .d(core_rst_n_sync), .q(tx1_core_synced));

  dss_test_mux u_bypass_core_tx0 (.test_mode(test_mode), .test_value(tx0_rst_n), .func_value(core_tx0_synced), .out(core_sees_tx0_rst_n));
  dss_test_mux u_bypass_core_tx1 (.test_mode(test_mode), .test_value(tx1_rst_n), .func_value(core_tx1_synced), .out(core_sees_tx1_rst_n));
  dss_test_mux u_bypass_core_ref (.test_mode(test_mode), .test_value(ref_rst_n), .func_value(core_ref_synced), .out(core_sees_ref_rst_n));
  dss_test_mux u_bypass_tx0_core (.test_mode(test_mode), .test_value(core_rst_n), .func_value(tx0_core_synced), .out(tx0_sees_core_rst_n));
  dss_test_mux u_bypass_tx1_core (.test_mode(test_mode), .test_value(core_rst_n), .func_value(tx1_core_synced), .out(tx1_sees_core_rst_n));

  // REGIONAL CLOCK GATES
  // Each enable flop is a balanced sink placed beside its gate. Its region's reset is ORed in so that the
  // synchronous resets of the region see clock edges. The fetch region also stays clocked while either channel
  // is in reset, to flush its half of the frame FIFO.
  logic fetch_rst_n;
  logic queues_enable_q;
  logic shaper_enable_q;
  logic sched_enable_q;
  logic fetch_enable_q;

  assign fetch_rst_n = core_rst_n_sync & core_sees_tx0_rst_n & core_sees_tx1_rst_n;

  always_ff @(posedge core_clk) begin
    queues_enable_q <= queues_busy | ~core_rst_n_sync;
    shaper_enable_q <= shaper_busy | sched_busy | ~core_rst_n_sync;
    sched_enable_q  <= sched_busy  | ~core_rst_n_sync;
    fetch_enable_q  <= fetch_busy  | ~fetch_rst_n;
  end

  dss_clock_gate u_gate_queues (
    .clk         (core_clk),
    .enable      (queues_enable_q),
    .test_enable (gate_test_enable),
    .gated_clk   (queues_clk)
  );

  dss_clock_gate u_gate_shaper (
    .clk         (core_clk),
    .enable      (shaper_enable_q),
    .test_enable (gate_test_enable),
    .gated_clk   (shaper_clk)
  );

  dss_clock_gate u_gate_sched (
    .clk         (core_clk),
    .enable      (sched_enable_q),
    .test_enable (gate_test_enable),
    .gated_clk   (sched_clk)
  );

  dss_clock_gate u_gate_fetch (
    .clk         (core_clk),
    .enable      (fetch_enable_q),
    .test_enable (gate_test_enable),
    .gated_clk   (fetch_clk)
  );

endmodule
