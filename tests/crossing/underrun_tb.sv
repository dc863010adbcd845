`timescale 1ns / 1ps

module underrun_tb #(
  parameter bit CLEAR_ON_TX_RESET = 1'b0,   // the channel's own reset also clears the toggle
  parameter int SEGMENTS = 240
);

  localparam realtime CORE_PERIOD = 1.25;
  localparam realtime TX_PERIOD   = 2.56;

  // Closest spacing of two frames cut on one channel, in tx cycles: the error word, the one idle word that the FEC
  // idle rule requires after it, and the start word of the next frame, whose first data word can be the next
  // missing one.
  localparam int CLOSEST_SPACING = 3;
  localparam int STRESS_SPACING  = 2;

  localparam int LEAVES_RESET = 2;    // core edges after core_rst_n rises
  localparam int HOLD_OFF     = 16;   // core cycles out of reset before the counter counts again
  localparam int COUNT_EDGE   = 3;    // core edges after the flip by which the count shows, without delays

  // CLOCKS
  // Each segment starts with the low phase of tx_clk stretched by a random fraction of its period, so the phase
  // against core_clk is drawn afresh. Within a segment it drifts by 0.06 ns per tx cycle.
  logic    core_clk = 1'b0;
  logic    tx_clk = 1'b0;
  realtime tx_stretch = 0.0;

  initial begin
    #($urandom_range(1249) / 1000.0);
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #($urandom_range(2559) / 1000.0);
    forever begin
      #(TX_PERIOD / 2.0 + tx_stretch);
      tx_stretch = 0.0;
      tx_clk = 1'b1;
      #(TX_PERIOD / 2.0);
      tx_clk = 1'b0;
    end
  end

  // RESETS
  // Both ports are asserted asynchronously and released through two flops of their own clock, as every reset port
  // of the block. The channel sees the core reset through a two-flop copy on tx_clk.
  logic       core_rst_n = 1'b0;
  logic       tx_rst_n = 1'b0;
  logic [1:0] core_release_q;
  logic [1:0] tx_release_q;
  logic       rst_n;
  logic       tx_rst_n_sync;
  logic       core_ok;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      core_release_q <= 2'b00;
    else
      core_release_q <= {core_release_q[0], 1'b1};
  end

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n)
      tx_release_q <= 2'b00;
    else
      tx_release_q <= {tx_release_q[0], 1'b1};
  end

  assign rst_n = core_release_q[1];
  assign tx_rst_n_sync = tx_release_q[1];

  dss_sync #(.WIDTH(1)) u_core_copy (
    .clk   (tx_clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_ok)
  );

  // CHANNEL TOGGLE
  // A channel cuts frames only while it and the core are out of reset, and flips the toggle once per cut frame.
  logic event_due = 1'b0;
  logic toggle_q = 1'b0;

  always_ff @(posedge tx_clk) begin
    if (!core_ok || (CLEAR_ON_TX_RESET && !tx_rst_n_sync))
      toggle_q <= 1'b0;
    else if (event_due && tx_rst_n_sync)
      toggle_q <= !toggle_q;
  end

  // UNIT UNDER TEST
  logic        event_pulse;
  logic [31:0] count_q;

  dss_event_sync u_event_sync (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .toggle      (toggle_q),
    .event_pulse (event_pulse)
  );

  // Counter as in the register file, on a clock gate opened by the event or the reset
  always_ff @(posedge core_clk) begin
    if (event_pulse || !rst_n) begin
      if (!rst_n)
        count_q <= '0;
      else
        count_q <= count_q + 32'(event_pulse);
    end
  end

  // EVENT SOURCE
  bit events_on = 0;
  int spacing = CLOSEST_SPACING;
  bit random_spacing = 0;
  int since_due = 0;

  always @(posedge tx_clk) begin
    since_due++;
    if (events_on && since_due >= spacing) begin
      event_due <= 1'b1;
      since_due = 0;
      if (random_spacing)
        spacing = $urandom_range(12, CLOSEST_SPACING);
    end else begin
      event_due <= 1'b0;
    end
  end

  // BOOKKEEPING
  // An event is a flip of the toggle at a tx edge. It must count when it falls after the core has been out of
  // reset for HOLD_OFF cycles, and it must not count when core_rst_n is low at the flip. Between the two it may
  // count or not. The tallies start again when core_rst_n falls, since the reset clears the counter.
  int      failures = 0;
  int      core_edges_since_rise = 0;
  bit      core_in_reset = 1;
  bit      clear_pending = 0;
  int      must_count = 0;
  int      may_count = 0;
  int      due_count = 0;
  realtime pending_flip[$];
  int      pending_edges[$];

  // coverage
  int      must_by_spacing[3] = '{0, 0, 0};   // closest, stress, random
  int      events_in_reset = 0;
  int      events_in_window = 0;
  int      events_near_hold_end = 0;          // must count, within 8 core edges of the end of the hold-off
  int      clears_at_one = 0;                 // core resets that cleared a toggle at 1
  int      short_clears_at_one = 0;           // the same for resets of 4 core cycles or less
  int      tx_resets_at_one = 0;
  int      core_resets = 0;
  int      tx_resets = 0;
  int      window_counted = 0;
  int      reset_cycles = 0;
  int      mode = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("UNDERRUN CROSSING at %0.3f ns: %s", $realtime, message);
  endfunction

  always @(posedge tx_clk) begin
    if (event_due && tx_rst_n_sync && core_ok) begin
      if (core_in_reset) begin
        events_in_reset++;
      end else if (core_edges_since_rise >= LEAVES_RESET + HOLD_OFF) begin
        must_count++;
        must_by_spacing[mode]++;
        pending_flip.push_back($realtime);
        pending_edges.push_back(COUNT_EDGE);
        if (core_edges_since_rise < LEAVES_RESET + HOLD_OFF + 8)
          events_near_hold_end++;
      end else begin
        may_count++;
        events_in_window++;
      end
    end
    if (toggle_q && !core_ok)
      clears_at_one++;
    if (toggle_q && !core_ok && reset_cycles <= 4)
      short_clears_at_one++;
  end

  always @(negedge core_rst_n) begin
    core_in_reset = 1;
    clear_pending = 1;
    must_count = 0;
    may_count = 0;
    due_count = 0;
    pending_flip.delete();
    pending_edges.delete();
  end

  always @(posedge core_rst_n) begin
    core_in_reset = 0;
    core_edges_since_rise = 0;
  end

  always @(negedge tx_rst_n)
    if (toggle_q)
      tx_resets_at_one++;

  always @(posedge core_clk) begin
    if (!core_in_reset)
      core_edges_since_rise++;
    clear_pending = 0;
    for (int i = 0; i < pending_edges.size(); i++) begin
      if (pending_flip[i] < $realtime)
        pending_edges[i]--;
    end
    while (pending_edges.size() > 0 && pending_edges[0] == 0) begin
      void'(pending_edges.pop_front());
      void'(pending_flip.pop_front());
      due_count++;
    end
  end

  // The counter is read between edges. It must hold every event that must count from the third core edge after
  // its flip on, and no more than the events since the reset that may count.
  always @(negedge core_clk) begin
    if (!clear_pending) begin
      if (count_q < 32'(due_count))
        fail($sformatf("count %0d, but %0d events must have counted by now", count_q, due_count));
      if (count_q > 32'(must_count + may_count))
        fail($sformatf("count %0d, but only %0d events since the reset may count (%0d must)", count_q,
                       must_count + may_count, must_count));
    end
  end

  // STIMULUS
  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    #(0.05 + $urandom_range(500) / 1000.0);
    reset_cycles = cycles;
    core_rst_n = 1'b0;
    core_resets++;
    #(cycles * CORE_PERIOD);
    core_rst_n = 1'b1;
  endtask

  task automatic tx_reset(input int cycles);
    @(negedge tx_clk);
    #(0.05 + $urandom_range(1150) / 1000.0);
    tx_rst_n = 1'b0;
    tx_resets++;
    #(cycles * TX_PERIOD);
    tx_rst_n = 1'b1;
  endtask

  task automatic run_segment(input int number);
    realtime length;
    mode = number % 3;
    spacing = (mode == 1) ? STRESS_SPACING : CLOSEST_SPACING;
    random_spacing = mode == 2;
    @(negedge tx_clk);
    tx_stretch = $urandom_range(2559) / 1000.0;
    length = 300.0 + $urandom_range(700);
    events_on = 1;
    fork
      if ($urandom_range(9) < 7) begin
        #($urandom_range(int'(length) - 100));
        core_reset(($urandom_range(1) == 1) ? $urandom_range(4, 1) : $urandom_range(40, 1));
      end
      if ($urandom_range(9) < 7) begin
        #($urandom_range(int'(length) - 50));
        tx_reset($urandom_range(16, 2));
      end
      #(length);
    join
    events_on = 0;
    #(40.0 * CORE_PERIOD);
    window_counted += int'(count_q) - must_count;
    if (count_q < 32'(must_count) || count_q > 32'(must_count + may_count))
      fail($sformatf("segment %0d ends with count %0d, %0d events must count and %0d more may", number, count_q,
                     must_count, may_count));
  endtask

  initial begin
    int total;
    #20.0;
    tx_rst_n = 1'b1;
    #5.0;
    core_rst_n = 1'b1;
    #50.0;
    for (int number = 0; number < SEGMENTS; number++)
      run_segment(number);

    // every case above must have occurred
    total = must_by_spacing[0] + must_by_spacing[1] + must_by_spacing[2];
    $display("UNDERRUN CROSSING events that must count: %0d at %0d tx cycles, %0d at %0d, %0d at random spacing",
             must_by_spacing[0], CLOSEST_SPACING, must_by_spacing[1], STRESS_SPACING, must_by_spacing[2]);
    $display("UNDERRUN CROSSING %0d core resets, %0d clearing a toggle at 1 (%0d of 4 cycles or less), %0d tx resets with the toggle at 1 of %0d",
             core_resets, clears_at_one, short_clears_at_one, tx_resets_at_one, tx_resets);
    $display("UNDERRUN CROSSING %0d events in a core reset, %0d between the release and the end of the hold-off (%0d of them counted), %0d within 8 edges after it",
             events_in_reset, events_in_window, window_counted, events_near_hold_end);
    if (must_by_spacing[0] < 1000 || must_by_spacing[1] < 1000 || must_by_spacing[2] < 200)
      fail("too few events that must count at some spacing");
    if (short_clears_at_one < 5 || clears_at_one < 20 || tx_resets_at_one < 20)
      fail("too few resets with a toggle at 1");
    if (events_in_reset == 0 || events_in_window == 0 || events_near_hold_end < 20)
      fail("too few events near a core reset");
    if (failures == 0) begin
      $display("UNDERRUN CROSSING PASS");
    end else begin
      $display("UNDERRUN CROSSING FAIL (%0d checks failed)", failures);
      $fatal(1, "underrun crossing failed");
    end
    $finish;
  end

endmodule
