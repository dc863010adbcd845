// Reset synchronizer with asynchronous assertion and two-flop release.
module dss_reset_sync (
  input  logic clk,
  input  logic rst_port_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1_q;
  logic stage2_q;

  // The only asynchronous reset in the block. These two flops stay out of the scan chains.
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

endmodule
