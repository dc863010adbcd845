module power_tb;
  import tb_pkg::*;

  harwich_dss_tb bench ();

  // RUN SETTINGS
  string   test_name = "workload";
  string   dump_file = "activity.vcd";
  realtime settle_ns = 2000.0;
  realtime window_ns = 4000.0;

  // WINDOW MARKS
  // workload: the first 1518-byte descriptor, which starts the sustained phase
  // idle: the CTRL write that enables the scheduler, after which nothing is queued
  event mark;
  bit   marked = 1'b0;
  bit   control_address = 1'b0;

  always @(posedge bench.core_clk) begin
    if (!marked && test_name == "workload" && bench.desc_valid && bench.desc_ready
        && bench.desc_data[42:32] == 11'd1518) begin
      marked = 1'b1;
      ->mark;
    end
  end

  always @(posedge bench.axi_clk_out) begin
    if (bench.axi_awvalid && bench.axi_awready)
      control_address = bench.axi_awaddr == ADDR_CTRL;
    if (!marked && test_name == "idle" && control_address && bench.axi_wvalid && bench.axi_wready
        && bench.axi_wdata[0]) begin
      marked = 1'b1;
      ->mark;
    end
  end

  // DUMP
  // Only the nets of the design's own level are dumped. The cell models' inner wires would multiply the file.
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("activity_vcd=%s", dump_file));
    void'($value$plusargs("settle_ns=%f", settle_ns));
    void'($value$plusargs("window_ns=%f", window_ns));
    @(mark);
    $display("POWER MARK %s at %0.3f ns", test_name, $realtime);
    #(settle_ns);
    $dumpfile(dump_file);
    $dumpvars(1, bench.dut);
    $display("POWER WINDOW opens at %0.3f ns", $realtime);
    #(window_ns);
    $display("POWER WINDOW closes at %0.3f ns", $realtime);
    $finish;
  end

endmodule
