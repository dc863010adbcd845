// MPCP time counter on ref_clk with a Gray-coded bus and a held base for loads and restarts.
module dss_mpcp_time (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load_toggle,         // core_clk, flips once per TIME_LOAD write
  input  logic [31:0] load_value,          // core_clk, held
  output logic [31:0] time_gray,
  output logic [31:0] time_base,
  output logic        time_ready
);

  localparam logic [2:0] SETTLE_PUBLISH = 3'd1;
  localparam logic [2:0] SETTLE_APPLY   = 3'd3;
  localparam logic [2:0] SETTLE_DONE    = 3'd7;

  logic        rst_q;
  logic        reset_held;
  logic        load_sync;
  logic [2:0]  phase_q;
  logic [31:0] tick_q;
  logic [31:0] tick_next;
  logic [31:0] gray_q;
  logic [31:0] base_q;
  logic [31:0] load_value_q;
  logic        seen_q;
  logic        restart_q;
  logic [2:0]  settle_q;
  logic        publish_q;
  logic        ready_q;
  logic        request;

  // RESET
  // Counting state takes the reset one edge late. An assertion inside the setup window of a ref edge
  // then disturbs only ready_q and publish_q, which go low in any case.
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign reset_held = !rst_n && !rst_q;

  // SYNCHRONIZER
  dss_sync #(.WIDTH(1)) u_sync_load (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (load_toggle),
    .q     (load_sync)
  );

  // TICKS
  assign tick_next = tick_q + {31'd0, (phase_q == 3'd0) || (phase_q == 3'd2)};

  always_ff @(posedge clk) begin
    if (reset_held) begin
      phase_q <= '0;
      tick_q  <= '0;
    end else begin
      phase_q <= (phase_q == 3'd4) ? 3'd0 : phase_q + 3'd1;
      tick_q  <= tick_next;
    end
  end

  // GRAY BUS
  // No reset. The bus freezes while publish_q is low and moves to the restarted count only after every
  // receiver has seen time_ready fall, so a ref reset never changes many bits under a reader.
  always_ff @(posedge clk) begin
    if (publish_q) begin
      gray_q <= tick_next ^ (tick_next >> 1);
    end
  end

  // LOAD AND RESTART SEQUENCE
  // A toggle change seen during a restart is tracked and dropped. The register file clears its toggle on a
  // ref reset, and this synchronizer is cleared with it, so the change says nothing about a new load.
  assign request = (load_sync != seen_q) && !restart_q;

  always_ff @(posedge clk) begin
    if (reset_held) begin
      seen_q    <= 1'b0;
      restart_q <= 1'b1;
      settle_q  <= '0;
    end else begin
      seen_q <= load_sync;

      if (request) begin
        load_value_q <= load_value;
        settle_q     <= '0;
      end else if (settle_q != SETTLE_DONE) begin
        settle_q <= settle_q + 3'd1;
      end

      if (!request && settle_q == SETTLE_DONE - 3'd1) begin
        restart_q <= 1'b0;
      end
    end
  end

  // HELD BASE
  // The base changes only at SETTLE_APPLY, four edges after time_ready fell and three before it rises.
  // load_value_q is taken at the request, so a second write during the sequence cannot change it mid-edge.
  always_ff @(posedge clk) begin
    if (!request && settle_q == SETTLE_APPLY) begin
      base_q <= restart_q ? 32'd0 : load_value_q - tick_next;
    end
  end

  // READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      publish_q <= 1'b0;
      ready_q   <= 1'b0;
    end else begin
      publish_q <= publish_q || (settle_q == SETTLE_PUBLISH);
      ready_q   <= !request && (settle_q[2:1] == 2'b11);
    end
  end

  assign time_gray  = gray_q;
  assign time_base  = base_q;
  assign time_ready = ready_q;

endmodule
