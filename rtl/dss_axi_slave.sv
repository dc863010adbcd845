// AXI4-Lite slave on axi_clk that passes one access at a time to the register file.
module dss_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        core_rst_n_axi,   // the same reset released on axi_clk
  input  logic        test_enable,      // test_mode | scan_en

  // AXI4-LITE
  input  logic        awvalid,
  output logic        awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] awaddr,           // bits 1:0 unused, every register is a whole word
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        wvalid,
  output logic        wready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp,
  input  logic        arvalid,
  output logic        arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rvalid,
  input  logic        rready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,

  // REGISTER FILE
  output logic        req_toggle,
  output logic        req_write,
  output logic [11:2] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        rsp_toggle,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        aw_held_q;
  logic [11:2] aw_addr_q;
  logic        w_held_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        ar_held_q;
  logic [11:2] ar_addr_q;
  logic        write_abort_q;    // taken before or during a core reset
  logic        read_abort_q;
  logic        in_flight_q;
  logic        prefer_write_q;

  logic write_ready_to_issue;
  logic read_ready_to_issue;
  logic issue_write;
  logic issue_read;
  logic response_back;

  // HANDSHAKES
  assign awready = ~aw_held_q & rst_n & core_rst_n_axi;
  assign wready  = ~w_held_q  & rst_n & core_rst_n_axi;
  assign arready = ~ar_held_q & rst_n & core_rst_n_axi;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held_q <= 1'b0;
      w_held_q  <= 1'b0;
      ar_held_q <= 1'b0;
    end else begin
      if (awvalid && awready)
        aw_held_q <= 1'b1;
      else if (bvalid && bready)
        aw_held_q <= 1'b0;

      if (wvalid && wready)
        w_held_q <= 1'b1;
      else if (bvalid && bready)
        w_held_q <= 1'b0;

      if (arvalid && arready)
        ar_held_q <= 1'b1;
      else if (rvalid && rready)
        ar_held_q <= 1'b0;
    end
  end

  // DATA CLOCKS
  // Address, data and request registers are clocked only in the cycle that loads them.
  logic capture_clk;
  logic request_clk;

  dss_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      ((awvalid && awready) || (wvalid && wready) || (arvalid && arready)),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  dss_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (issue_write || issue_read),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (awvalid && awready)
      aw_addr_q <= awaddr[11:2];
    if (wvalid && wready) begin
      w_data_q <= wdata;
      w_strb_q <= wstrb;
    end
    if (arvalid && arready)
      ar_addr_q <= araddr[11:2];
  end

  // ISSUE TO THE CORE
  assign write_ready_to_issue = aw_held_q & w_held_q & ~bvalid & ~write_abort_q;
  assign read_ready_to_issue  = ar_held_q & ~rvalid & ~read_abort_q;
  assign issue_write = ~in_flight_q & core_rst_n & write_ready_to_issue & (prefer_write_q | ~read_ready_to_issue);
  assign issue_read  = ~in_flight_q & core_rst_n & read_ready_to_issue & ~issue_write;
  assign response_back = in_flight_q & core_rst_n & (rsp_toggle == req_toggle);

  // The toggle is cleared while the core is in reset, because the core side clears its own copy then.
  always_ff @(posedge clk) begin
    if (!rst_n || !core_rst_n) begin
      req_toggle  <= 1'b0;
      in_flight_q <= 1'b0;
    end else if (issue_write || issue_read) begin
      req_toggle  <= ~req_toggle;
      in_flight_q <= 1'b1;
    end else if (response_back) begin
      in_flight_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      prefer_write_q <= 1'b0;
    else if (issue_write || issue_read)
      prefer_write_q <= issue_read;
  end

  always_ff @(posedge request_clk) begin
    if (issue_write) begin
      req_write <= 1'b1;
      req_addr  <= aw_addr_q;
      req_wdata <= w_data_q;
      req_wstrb <= w_strb_q;
    end else if (issue_read) begin
      req_write <= 1'b0;
      req_addr  <= ar_addr_q;
    end
  end

  // CORE RESET ABORT
  // An access taken before the core reset, or still in flight when it comes, is answered with SLVERR once the
  // master has supplied both halves of it. Readies stay low during the reset, so nothing new is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_abort_q <= 1'b0;
      read_abort_q  <= 1'b0;
    end else begin
      if (!core_rst_n && (aw_held_q || w_held_q) && !bvalid)
        write_abort_q <= 1'b1;
      else if (bvalid && bready)
        write_abort_q <= 1'b0;

      if (!core_rst_n && ar_held_q && !rvalid)
        read_abort_q <= 1'b1;
      else if (rvalid && rready)
        read_abort_q <= 1'b0;
    end
  end

  // RESPONSES
  // The responses are forced low while the axi reset is asserted, because axi_clk does not run during a power-on
  // reset and the response flops would otherwise stay unknown until the first edge.
  logic       bvalid_q;
  logic [1:0] bresp_q;
  logic       rvalid_q;
  logic [1:0] rresp_q;

  assign bvalid = bvalid_q & rst_n;
  assign bresp  = bresp_q & {2{rst_n}};
  assign rvalid = rvalid_q & rst_n;
  assign rresp  = rresp_q & {2{rst_n}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end else if (bvalid_q) begin
      if (bready)
        bvalid_q <= 1'b0;
    end else if (response_back && req_write) begin
      bvalid_q <= 1'b1;
      bresp_q <= rsp_error ? RESP_SLVERR : RESP_OKAY;
    end else if (write_abort_q && aw_held_q && w_held_q && !in_flight_q) begin
      bvalid_q <= 1'b1;
      bresp_q <= RESP_SLVERR;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
    end else if (rvalid_q) begin
      if (rready)
        rvalid_q <= 1'b0;
    end else if (response_back && !req_write) begin
      rvalid_q <= 1'b1;
      rresp_q <= rsp_error ? RESP_SLVERR : RESP_OKAY;
    end else if (read_abort_q && ar_held_q && !in_flight_q) begin
      rvalid_q <= 1'b1;
      rresp_q <= RESP_SLVERR;
    end
  end

  // The read data is clocked only when it loads and in reset.
  logic read_data_clk;
  logic read_data_load;

  assign read_data_load = !rvalid_q && ((response_back && !req_write) || (read_abort_q && ar_held_q && !in_flight_q));

  dss_clock_gate u_gate_read_data (
    .clk         (clk),
    .enable      (!rst_n || read_data_load),
    .test_enable (test_enable),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!rst_n)
      rdata <= '0;
    else if (read_data_load)
      rdata <= (response_back && !req_write && !rsp_error) ? rsp_rdata : '0;
  end

endmodule
