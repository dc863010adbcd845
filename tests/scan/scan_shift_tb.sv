`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam realtime HALF_PERIOD = 5.0;
  localparam int EXTRA_CYCLES = 256;            // bits compared past the fill of the longest chain

  // CLOCKS
  // Every clock port runs at the shift rate and in phase. Chains never cross domains, so the phase is free.
  logic shift_clk = 1'b0;
  always #HALF_PERIOD shift_clk = ~shift_clk;

  // DESIGN
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  harwich_dss dut (
    .core_clk          (shift_clk),
    .core_rst_n        (1'b1),
    .ref_clk           (shift_clk),
    .ref_rst_n         (1'b1),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .desc_valid        (1'b0),
    .desc_ready        (),
    .desc_data         (64'd0),
    .fetch_req_valid   (),
    .fetch_req_ready   (1'b0),
    .fetch_req_address (),
    .fetch_req_length  (),
    .fetch_req_channel (),
    .fetch_rsp_valid   (1'b0),
    .fetch_rsp_ready   (),
    .fetch_rsp_data    (128'd0),
    .fetch_rsp_channel (1'b0),
    .gate_req_valid    (1'b0),
    .gate_req_ready    (),
    .gate_req_data     (64'd0),
    .tx0_clk           (shift_clk),
    .tx0_rst_n         (1'b1),
    .ch0_txd           (),
    .ch0_txc           (),
    .tx1_clk           (shift_clk),
    .tx1_rst_n         (1'b1),
    .ch1_txd           (),
    .ch1_txc           (),
    .axi_clk_out       (),
    .axi_rst_n         (1'b1),
    .axi_awvalid       (1'b0),
    .axi_awready       (),
    .axi_awaddr        (12'd0),
    .axi_wvalid        (1'b0),
    .axi_wready        (),
    .axi_wdata         (32'd0),
    .axi_wstrb         (4'd0),
    .axi_bvalid        (),
    .axi_bready        (1'b0),
    .axi_bresp         (),
    .axi_arvalid       (1'b0),
    .axi_arready       (),
    .axi_araddr        (12'd0),
    .axi_rvalid        (),
    .axi_rready        (1'b0),
    .axi_rdata         (),
    .axi_rresp         ()
  );

  // EXPECTED CHAINS
  int chain_length [CHAINS];
  bit chain_invert [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), chain_length[chain])
          || !$value$plusargs($sformatf("chain_invert%0d=%%d", chain), chain_invert[chain])
          || chain_length[chain] < 1) begin
        $error("SCAN FAIL: no length or polarity given for chain %0d", chain);
        $finish;
      end
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
  end

  // SHIFT AND COMPARE
  // pattern[k] is on scan_in before rising edge k + 1, so after k edges the last flop of a chain of length L holds
  // pattern[k - L]. scan_in changes and scan_out is sampled on the falling edge, away from the capture edge.
  logic [CHAINS-1:0] pattern [$];
  int edges = 0;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int failed_chains;

  initial begin
    int unsigned seed;
    logic expected;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    pattern.push_back(CHAINS'($urandom));
    scan_in = pattern[0];
    #(1.0);
    while (longest == 0)
      #(1.0);

    while (edges < longest + EXTRA_CYCLES) begin
      @(posedge shift_clk);
      edges++;
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= chain_length[chain]) begin
          expected = pattern[edges - chain_length[chain]][chain] ^ chain_invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0)
              first_mismatch[chain] = edges;
            mismatches[chain]++;
          end
        end
      end
      pattern.push_back(CHAINS'($urandom));
      scan_in = pattern[edges];
    end

    // REPORT
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || compared[chain] < EXTRA_CYCLES) begin
        failed_chains++;
        $display("chain %2d: length %4d, %s, %0d of %0d bits wrong, first after %0d shifts", chain,
                 chain_length[chain], chain_invert[chain] ? "inverted" : "true", mismatches[chain],
                 compared[chain], first_mismatch[chain]);
      end else begin
        $display("chain %2d: length %4d, %s, %0d bits through", chain, chain_length[chain],
                 chain_invert[chain] ? "inverted" : "true", compared[chain]);
      end
    end
    if (failed_chains != 0)
      $error("SCAN FAIL: %0d of %0d chains", failed_chains, CHAINS);
    else
      $display("SCAN PASS: %0d chains, %0d shifts", CHAINS, edges);
    $finish;
  end

endmodule
