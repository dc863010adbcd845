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
  logic signed [25:0] charge_amount;
  logic signed [25:0] refill_less_charge_q;
  logic signed [25:0] ceiling_less_charge_q;
  logic signed [25:0] ceiling_less_rate_q;

  assign ceiling = $signed({2'd0, burst, 8'd0});
  assign charge_amount = charge ? $signed({7'd0, length, 8'd0}) : 26'sd0;

  // OPERANDS
  // The charge lands one cycle after its decision, so that the refill, the cap and the charge each come from a
  // register and the update has a single carry chain. The next charge is at least four cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_less_charge_q  <= '0;
      ceiling_less_charge_q <= '0;
      ceiling_less_rate_q   <= '0;
    end else begin
      refill_less_charge_q  <= $signed({10'd0, rate}) - charge_amount;
      ceiling_less_charge_q <= ceiling - charge_amount;
      ceiling_less_rate_q   <= ceiling - $signed({10'd0, rate});
    end
  end

  // LEVEL
  always_ff @(posedge clk) begin
    if (!rst_n)
      level_q <= '0;
    else if (level_q > ceiling_less_rate_q)
      level_q <= ceiling_less_charge_q;
    else
      level_q <= level_q + refill_less_charge_q;
  end

  // Moving feeds the gate enable, which has the least time, so it is taken from compares and not from the adder.
  // The last term catches a new burst while the clock is stopped, which would leave the operands stale.
  assign open = !level_q[25];
  assign moving = (level_q != ceiling && (rate != 16'd0 || level_q > ceiling))
                || refill_less_charge_q != $signed({10'd0, rate})
                || ceiling_less_charge_q != ceiling;

endmodule
