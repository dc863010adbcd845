`timescale 1ns / 1ps

module xprop_tb;

  localparam realtime RESET_NS  = 200.0;
  localparam realtime SETTLE_NS = 20.0;          // two ref_clk cycles of the slowest synchronizer, with margin
  localparam realtime RUN_NS    = 3000.0;

  // CLOCKS
  logic core_clk = 1'b0;
  logic tx0_clk  = 1'b0;
  logic tx1_clk  = 1'b0;
  logic ref_clk  = 1'b0;

  always #0.625 core_clk = ~core_clk;
  always #1.28 tx0_clk = ~tx0_clk;
  always #3.2 ref_clk = ~ref_clk;

  // The channels run at the same rate, so tx1 is started off phase to keep its edges apart from tx0.
  initial begin
    #0.37;
    forever #1.28 tx1_clk = ~tx1_clk;
  end

  // RESETS
  logic core_rst_n;
  logic axi_rst_n;
  logic tx0_rst_n;
  logic tx1_rst_n;
  logic ref_rst_n;
  string skipped_reset;

  // PORTS
  logic         desc_ready;
  logic         fetch_req_valid;
  logic [31:0]  fetch_req_address;
  logic [7:0]   fetch_req_length;
  logic         fetch_req_channel;
  logic         fetch_rsp_ready;
  logic         gate_req_ready;
  logic [63:0]  ch0_txd;
  logic [7:0]   ch0_txc;
  logic [63:0]  ch1_txd;
  logic [7:0]   ch1_txc;
  logic [11:0]  scan_out;
  logic         axi_clk_out;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  harwich_dss dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ref_clk           (ref_clk),
    .ref_rst_n         (ref_rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (12'd0),
    .scan_out          (scan_out),
    .desc_valid        (1'b0),
    .desc_ready        (desc_ready),
    .desc_data         (64'd0),
    .fetch_req_valid   (fetch_req_valid),
    .fetch_req_ready   (1'b0),
    .fetch_req_address (fetch_req_address),
    .fetch_req_length  (fetch_req_length),
    .fetch_req_channel (fetch_req_channel),
    .fetch_rsp_valid   (1'b0),
    .fetch_rsp_ready   (fetch_rsp_ready),
    .fetch_rsp_data    (128'd0),
    .fetch_rsp_channel (1'b0),
    .gate_req_valid    (1'b0),
    .gate_req_ready    (gate_req_ready),
    .gate_req_data     (64'd0),
    .tx0_clk           (tx0_clk),
    .tx0_rst_n         (tx0_rst_n),
    .ch0_txd           (ch0_txd),
    .ch0_txc           (ch0_txc),
    .tx1_clk           (tx1_clk),
    .tx1_rst_n         (tx1_rst_n),
    .ch1_txd           (ch1_txd),
    .ch1_txc           (ch1_txc),
    .axi_clk_out       (axi_clk_out),
    .axi_rst_n         (axi_rst_n),
    .axi_awvalid       (1'b0),
    .axi_awready       (axi_awready),
    .axi_awaddr        (12'd0),
    .axi_wvalid        (1'b0),
    .axi_wready        (axi_wready),
    .axi_wdata         (32'd0),
    .axi_wstrb         (4'd0),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (1'b1),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (1'b0),
    .axi_arready       (axi_arready),
    .axi_araddr        (12'd0),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (1'b1),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp)
  );

  // UNKNOWN CHECK
  // Outputs are also sampled while the resets are held. Those samples are listed but not judged, because the
  // axi_clk divider is held while core and axi are both in reset, so the AXI slave gets no edge before release.
  bit    checking;
  bit    judged;
  int    sample_count;
  int    unknown_count;
  int    axi_clock_rises;
  int    unknown_in_reset[string];
  int    unknown_after_reset[string];

  function automatic void check(string name, logic [7:0] value);
    if (judged)
      sample_count++;
    if (!$isunknown(value))
      return;
    if (!judged) begin
      if (!unknown_in_reset.exists(name))
        unknown_in_reset[name] = 0;
      unknown_in_reset[name]++;
      return;
    end
    unknown_count++;
    if (!unknown_after_reset.exists(name)) begin
      unknown_after_reset[name] = 0;
      $display("%0.3f ns: %s is unknown (%b) after reset", $realtime, name, value);
    end
    unknown_after_reset[name]++;
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      check("desc_ready", 8'(desc_ready));
      check("fetch_req_valid", 8'(fetch_req_valid));
      check("fetch_rsp_ready", 8'(fetch_rsp_ready));
      check("gate_req_ready", 8'(gate_req_ready));
      check("axi_awready", 8'(axi_awready));
      check("axi_wready", 8'(axi_wready));
      check("axi_arready", 8'(axi_arready));
      check("axi_bvalid", 8'(axi_bvalid));
      check("axi_bresp", 8'(axi_bresp));
      check("axi_rvalid", 8'(axi_rvalid));
      check("axi_rresp", 8'(axi_rresp));
    end
  end

  // The gated clock is low whenever core_clk is low, so it is sampled in the high phase.
  always @(posedge core_clk) begin
    #0.3;
    if (checking)
      check("axi_clk_out", 8'(axi_clk_out));
  end

  always @(posedge axi_clk_out) begin
    if (judged)
      axi_clock_rises++;
  end

  always @(negedge tx0_clk) begin
    if (checking)
      check("ch0_txc", ch0_txc);
  end

  always @(negedge tx1_clk) begin
    if (checking)
      check("ch1_txc", ch1_txc);
  end

  // SEQUENCE
  initial begin
    if (!$value$plusargs("skip_reset=%s", skipped_reset))
      skipped_reset = "";

    core_rst_n = skipped_reset == "core";
    axi_rst_n  = skipped_reset == "axi";
    tx0_rst_n  = skipped_reset == "tx0";
    tx1_rst_n  = skipped_reset == "tx1";
    ref_rst_n  = skipped_reset == "ref";
    if (skipped_reset != "")
      $display("%s reset left high", skipped_reset);

    #(RESET_NS / 2);
    checking = 1'b1;

    // Releases are spread over the domains, as from independent sources.
    #(RESET_NS / 2);
    ref_rst_n = 1'b1;
    #3.1;
    tx0_rst_n = 1'b1;
    #1.9;
    tx1_rst_n = 1'b1;
    #2.3;
    core_rst_n = 1'b1;
    #1.7;
    axi_rst_n = 1'b1;

    #(SETTLE_NS);
    judged = 1'b1;

    #(RUN_NS);
    checking = 1'b0;
    judged = 1'b0;

    foreach (unknown_in_reset[name])
      $display("%s unknown in %0d samples in reset, not judged", name, unknown_in_reset[name]);
    foreach (unknown_after_reset[name])
      $display("%s unknown in %0d samples after reset", name, unknown_after_reset[name]);
    if (sample_count == 0 || axi_clock_rises == 0) begin
      $display("XPROP FAIL: %0d samples, %0d rising edges of axi_clk_out", sample_count, axi_clock_rises);
      $error("no check ran on a live clock");
    end else if (unknown_count != 0) begin
      $display("XPROP FAIL: %0d of %0d samples unknown after reset", unknown_count, sample_count);
      $error("control outputs unknown after reset");
    end else begin
      $display("XPROP PASS: %0d samples after reset, no control output unknown", sample_count);
    end
    $finish;
  end

endmodule
