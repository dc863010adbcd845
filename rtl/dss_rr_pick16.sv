// Round-robin choice of one of 16 requests, starting after the last grant.
module dss_rr_pick16 (
  input  logic [15:0] request,
  input  logic [3:0]  last,
  output logic        grant_valid,
  output logic [3:0]  grant_index
);

  logic [15:0] after_last;
  logic [15:0] masked;
  logic [15:0] candidates;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      after_last[i] = 4'(i) > last;
    end
  end

  assign masked = request & after_last;
  assign candidates = (masked != 16'd0) ? masked : request;
  assign grant_valid = request != 16'd0;

  // LOWEST CANDIDATE
  always_comb begin
    grant_index = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (candidates[i]) begin
        grant_index = 4'(i);
      end
    end
  end

endmodule
