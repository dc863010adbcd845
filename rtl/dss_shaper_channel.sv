// Channel token bucket in flops, refilled every core cycle.
module dss_shaper_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] rate,      // 1/256 byte per core cycle
  input  logic [15:0] burst,     // bytes
  input  logic        charge,
  input  logic [10:0] length,
  output logic        open,
  output logic        moving
);

  logic signed [25:0] level_q;   // bytes, 8 fraction bits
  logic signed [25:0] ceiling;
  logic signed [25:0] filled;
  logic signed [25:0] capped;

  assign ceiling = $signed({2'd0, burst, 8'd0});
  assign filled = level_q + $signed({10'd0, rate});
  assign capped = (filled > ceiling) ? ceiling : filled;

  always_ff @(posedge clk) begin
    if (!rst_n)
      level_q <= '0;
    else if (charge)
      level_q <= capped - $signed({7'd0, length, 8'd0});
    else
      level_q <= capped;
  end

  // Moving feeds the gate enable, which has the least time, so it is taken from compares and not from the adder.
  assign open = !level_q[25];
  assign moving = level_q != ceiling && (rate != 16'd0 || level_q > ceiling);

endmodule
