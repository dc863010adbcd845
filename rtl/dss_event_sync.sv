// Event toggle from another clock domain into a one-cycle pulse on clk. The toggle flips once per event, and events are
// at least a frame apart. The other side clears its toggle on its copy of this side's reset, so during a reset and for
// HOLD_CYCLES after it the synchronized toggle is taken without a pulse: that covers the copy's assertion, the cleared
// toggle's way back and the synchronizer.
module dss_event_sync #(
  parameter int HOLD_CYCLES = 15
) (
  input  logic clk,
  input  logic rst_n,
  input  logic toggle,
  output logic event_pulse
);

  logic       toggle_sync;
  logic       toggle_seen_q;
  logic [3:0] hold_q;

  dss_sync #(.WIDTH(1)) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (toggle),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk) begin
    toggle_seen_q <= toggle_sync;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 4'(HOLD_CYCLES);
    end else if (hold_q != 4'd0) begin
      hold_q <= hold_q - 4'd1;
    end
  end

  assign event_pulse = (toggle_sync != toggle_seen_q) && (hold_q == 4'd0);

endmodule
