`timescale 1ns / 1ps

// REGISTER CENSUS
// A probe is bound into every flip-flop cell that synthesis and the scan swap use. The probes report on request,
// under the register's RTL name, which is its instance name up to the "$_" suffix that synthesis appends.
package xprop_census;
  event take;
  bit   reset_register[string];                  // RTL names of the registers that a reset forces
  int   registers;
  int   reset_registers;
  int   unknown_other;
  string  unknown_names[$];
  longint unknown_edges[$];                      // last rising clock edge of each, in ps

  function automatic void clear();
    registers = 0;
    reset_registers = 0;
    unknown_other = 0;
    unknown_names.delete();
    unknown_edges.delete();
  endfunction
endpackage

module xprop_register_probe (
  input logic clk,
  input logic q
);
  string  rtl_name;
  longint last_edge_ps = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    rtl_name = path.substr(13, path.len() - 7);  // drop "xprop_tb.dut." and ".probe"
    for (int i = rtl_name.len() - 2; i > 0; i--)
      if (rtl_name[i] == "$" && rtl_name[i + 1] == "_") begin
        rtl_name = rtl_name.substr(0, i - 1);
        break;
      end
  end

  always @(posedge clk)
    last_edge_ps = longint'($realtime * 1000.0);

  always @(xprop_census::take) begin
    xprop_census::registers++;
    if (xprop_census::reset_register.exists(rtl_name)) begin
      xprop_census::reset_registers++;
      if ($isunknown(q)) begin
        xprop_census::unknown_names.push_back(rtl_name);
        xprop_census::unknown_edges.push_back(last_edge_ps);
      end
    end else if ($isunknown(q)) begin
      xprop_census::unknown_other++;
    end
  end
endmodule

bind DFFHQNx1_ASAP7_75t_R    xprop_register_probe probe (.clk(CLK), .q(QN));
bind DFFHQNx2_ASAP7_75t_R    xprop_register_probe probe (.clk(CLK), .q(QN));
bind DFFHQNx3_ASAP7_75t_R    xprop_register_probe probe (.clk(CLK), .q(QN));
bind DFFASRHQNx1_ASAP7_75t_R xprop_register_probe probe (.clk(CLK), .q(QN));
bind SDFHx1_ASAP7_75t_R      xprop_register_probe probe (.clk(CLK), .q(QN));
bind SDFHx2_ASAP7_75t_R      xprop_register_probe probe (.clk(CLK), .q(QN));
bind SDFHx3_ASAP7_75t_R      xprop_register_probe probe (.clk(CLK), .q(QN));
bind SDFHx4_ASAP7_75t_R      xprop_register_probe probe (.clk(CLK), .q(QN));

module xprop_tb;

  localparam realtime RESET_NS  = 200.0;
  localparam realtime SETTLE_NS = 20.0;          // two ref_clk cycles of the slowest synchronizer, with margin
  localparam realtime RUN_NS    = 3000.0;

  localparam realtime CORE_HALF_NS  = 0.625;
  localparam realtime TX_HALF_NS    = 1.28;
  localparam realtime TX1_OFFSET_NS = 0.37;
  localparam realtime REF_HALF_NS   = 3.2;

  // CLOCKS
  logic core_clk = 1'b0;
  logic tx0_clk  = 1'b0;
  logic tx1_clk  = 1'b0;
  logic ref_clk  = 1'b0;

  always #CORE_HALF_NS core_clk = ~core_clk;
  always #TX_HALF_NS tx0_clk = ~tx0_clk;
  always #REF_HALF_NS ref_clk = ~ref_clk;

  // The channels run at the same rate, so tx1 is started off phase to keep its edges apart from tx0.
  initial begin
    #TX1_OFFSET_NS;
    forever #TX_HALF_NS tx1_clk = ~tx1_clk;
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

  // REGISTER CHECK
  // Every register that a reset forces in the RTL must be known at the end of the run. The list comes from the RTL
  // (+reset_registers), and the number of flip-flops in the netlist (+registers) must match the probes. Registers
  // are judged at the end and not at release, because the time synchronizers in tx0, tx1 and core load unknown
  // stages until the ref domain publishes its first time. Without cell delays every register is clocked at the
  // instant of its source clock's edge, so its last edge names the clock. axi_clk and the gated clocks are cut
  // from core_clk and count under it.
  int    expected_registers;
  string reset_list;
  int    listed_names;
  int    failures;

  function automatic int read_reset_list(string file);
    int    fd;
    int    count;
    string line;
    fd = $fopen(file, "r");
    if (fd == 0)
      return 0;
    while ($fgets(line, fd)) begin
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == " "))
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0)
        continue;
      xprop_census::reset_register[line] = 1'b1;
      count++;
    end
    $fclose(fd);
    return count;
  endfunction

  function automatic bit on_edge_grid(longint edge_ps, realtime first_ns, realtime period_ns);
    longint first_ps  = longint'(first_ns * 1000.0);
    longint period_ps = longint'(period_ns * 1000.0);
    return edge_ps >= first_ps && (edge_ps - first_ps) % period_ps == 0;
  endfunction

  function automatic string clock_of(longint edge_ps);
    if (edge_ps < 0)
      return "no clock";
    if (on_edge_grid(edge_ps, CORE_HALF_NS, 2.0 * CORE_HALF_NS))
      return "core_clk";
    if (on_edge_grid(edge_ps, TX_HALF_NS, 2.0 * TX_HALF_NS))
      return "tx0_clk";
    if (on_edge_grid(edge_ps, TX1_OFFSET_NS + TX_HALF_NS, 2.0 * TX_HALF_NS))
      return "tx1_clk";
    if (on_edge_grid(edge_ps, REF_HALF_NS, 2.0 * REF_HALF_NS))
      return "ref_clk";
    return $sformatf("a clock with an edge at %0d ps", edge_ps);
  endfunction

  task automatic take_census();
    xprop_census::clear();
    -> xprop_census::take;
    #0.001;
  endtask

  function automatic void fail(string message);
    $display("XPROP FAIL: %s", message);
    failures++;
  endfunction

  function automatic void judge_registers();
    int    unknown_on[string];
    string first_on[string];
    foreach (xprop_census::unknown_names[i]) begin
      string clock_name = clock_of(xprop_census::unknown_edges[i]);
      if (!unknown_on.exists(clock_name)) begin
        unknown_on[clock_name] = 0;
        first_on[clock_name] = xprop_census::unknown_names[i];
      end
      unknown_on[clock_name]++;
    end
    $display("%0d registers, %0d of them reset in the RTL; %0d reset and %0d other registers unknown at the end",
             xprop_census::registers, xprop_census::reset_registers, xprop_census::unknown_names.size(),
             xprop_census::unknown_other);
    if (xprop_census::registers != expected_registers)
      fail($sformatf("%0d registers probed against %0d flip-flops in the netlist", xprop_census::registers,
                     expected_registers));
    if (xprop_census::reset_registers == 0)
      fail("no register of the reset list found in the netlist");
    foreach (unknown_on[clock_name])
      fail($sformatf("%0d reset registers unknown on %s at the end of the run, first %s", unknown_on[clock_name],
                     clock_name, first_on[clock_name]));
  endfunction

  // SEQUENCE
  initial begin
    if (!$value$plusargs("skip_reset=%s", skipped_reset))
      skipped_reset = "";
    if (!$value$plusargs("registers=%d", expected_registers))
      fail("no flip-flop count given (+registers)");
    if (!$value$plusargs("reset_registers=%s", reset_list))
      fail("no reset register list given (+reset_registers)");
    else begin
      listed_names = read_reset_list(reset_list);
      if (listed_names == 0)
        fail($sformatf("reset register list %s is missing or empty", reset_list));
    end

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
    take_census();
    $display("%0d reset registers unknown at %0.3f ns, after the last release, not judged",
             xprop_census::unknown_names.size(), $realtime);

    #(RUN_NS);
    checking = 1'b0;
    judged = 1'b0;

    foreach (unknown_in_reset[name])
      $display("%s unknown in %0d samples in reset, not judged", name, unknown_in_reset[name]);
    foreach (unknown_after_reset[name])
      $display("%s unknown in %0d samples after reset", name, unknown_after_reset[name]);
    if (sample_count == 0 || axi_clock_rises == 0)
      fail($sformatf("%0d samples, %0d rising edges of axi_clk_out", sample_count, axi_clock_rises));
    if (unknown_count != 0)
      fail($sformatf("%0d of %0d samples unknown after reset", unknown_count, sample_count));

    take_census();
    judge_registers();

    if (failures != 0)
      $error("%0d checks failed", failures);
    else
      $display("XPROP PASS: %0d samples after reset, no control output unknown, %0d reset registers known",
               sample_count, xprop_census::reset_registers);
    $finish;
  end

endmodule
