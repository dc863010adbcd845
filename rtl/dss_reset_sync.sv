// Reset synchronizer with asynchronous assertion and two-flop release.
module dss_reset_sync #(
  parameter bit PORT_COPY = 1'b0
) (
  input  logic clk,
  input  logic rst_port_n,
  input  logic test_mode,
  output logic rst_n_sync,
  output logic rst_n_ports
);

  logic stage1_q;
  logic stage2_q;

  // The only asynchronous reset in the block. These flops stay out of the scan chains.
  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  dss_test_mux u_bypass (
    .test_mode  (test_mode),
    .test_value (rst_port_n),
    .func_value (stage2_q),
    .out        (rst_n_sync)
  );

  // PORT COPY
  // A flop behind stage2_q that gates only the ready outputs. Its clear reaches those pins without the reset tree
  // behind rst_n_sync, and it releases one edge after stage2_q, so the readies never rise before the logic behind
  // them has left reset. It takes stage2_q rather than stage1_q, because the first stage may feed only the second.
  if (PORT_COPY) begin : g_port_copy
    logic stage2_copy_q;

    always_ff @(posedge clk or negedge rst_port_n) begin
      if (!rst_port_n)
        stage2_copy_q <= 1'b0;
      else
        stage2_copy_q <= stage2_q;
    end

    dss_test_mux u_bypass (
      .test_mode  (test_mode),
      .test_value (rst_port_n),
      .func_value (stage2_copy_q),
      .out        (rst_n_ports)
    );
  end else begin : g_no_copy
    assign rst_n_ports = rst_n_sync;
  end

endmodule
