// Next level of one token bucket for a refill or a charge.
module dss_shaper_update (
  input  logic        refill,      // 1 adds the rate, 0 takes the length
  input  logic [31:0] level,       // signed bytes, 4 fraction bits
  input  logic [15:0] rate,        // 1/16 byte per sweep period
  input  logic [11:0] burst,       // 64-byte units
  input  logic [10:0] length,      // bytes
  output logic [31:0] level_next,
  output logic        refill_moves   // a refill would change the level
);

  localparam logic signed [31:0] FLOOR = -32'sd32768;

  logic signed [31:0] ceiling;
  logic signed [31:0] delta;
  logic signed [31:0] sum;

  assign ceiling = $signed({10'd0, burst, 10'd0});
  assign delta = refill ? $signed({16'd0, rate}) : -$signed({17'd0, length, 4'd0});
  assign sum = $signed(level) + delta;

  // Taken from compares on the old level, to keep the idle detection off the adder.
  assign refill_moves = $signed(level) != ceiling && (rate != 16'd0 || $signed(level) > ceiling);

  // SATURATE
  always_comb begin
    if (refill && sum > ceiling)
      level_next = ceiling;
    else if (!refill && sum < FLOOR)
      level_next = FLOOR;
    else
      level_next = sum;
  end

endmodule
