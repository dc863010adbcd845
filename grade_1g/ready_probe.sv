// Descriptor port edges after a core reset, after an idle gap and back to back, bound into the bench.
module ready_probe (
  input logic core_clk,
  input logic core_rst_n,
  input logic desc_valid,
  input logic desc_ready,
  input logic gate_enable                  // enable flop of the queues clock gate
);

  int since_release = -1;                  // core edges after core_rst_n rose, -1 before the first release
  bit held_across;
  bit ready_seen;
  bit taken_seen;
  int ready_edge;
  int ready_edges;
  bit counting_ready;
  bit valid_before;
  bit taken_before;
  bit offer_open;
  string offer_kind;
  int offer_edges;
  int idle_edges;
  int idle_ready_edges;

  always @(posedge core_rst_n) begin
    since_release = 0;
    held_across = desc_valid === 1'b1;
    ready_seen = 0;
    taken_seen = 0;
    counting_ready = 0;
  end

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      valid_before = 0;
      taken_before = 0;
      offer_open = 0;
    end else if (since_release >= 0) begin
      since_release++;

      // FIRST READY AFTER THE RELEASE
      if (counting_ready) begin
        if (desc_ready === 1'b1 && desc_valid !== 1'b1) begin
          ready_edges++;
        end else begin
          counting_ready = 0;
          $display("PROBE reset: ready high from edge %0d for %0d edges with valid low, then %s", ready_edge,
                   ready_edges, desc_valid === 1'b1 ? "valid rose" : "ready fell");
        end
      end
      if (desc_ready === 1'b1 && !ready_seen) begin
        ready_seen = 1;
        ready_edge = since_release;
        ready_edges = 1;
        counting_ready = desc_valid !== 1'b1;
        $display("PROBE reset: first ready at edge %0d after the release, valid %s", since_release,
                 desc_valid === 1'b1 ? "high" : "low");
      end

      // OFFERS
      // An offer starts at the first edge that samples valid high for a new descriptor. Its kind is taken there:
      // right after a transfer, to a closed gate, or to an open one.
      if (desc_valid === 1'b1 && (!valid_before || taken_before)) begin
        offer_open = 1;
        offer_edges = 0;
        if (taken_before)
          offer_kind = "back to back";
        else if (gate_enable !== 1'b1)
          offer_kind = "gate closed";
        else
          offer_kind = "gate open";
      end
      if (desc_valid === 1'b1 && offer_open) begin
        offer_edges++;
        if (desc_ready === 1'b1) begin
          offer_open = 0;
          if (!taken_seen && held_across)
            $display("PROBE reset: first descriptor taken at edge %0d after the release, valid held across it",
                     since_release);
          else if (taken_seen)
            $display("PROBE offer %s: taken at edge %0d of the offer", offer_kind, offer_edges);
          taken_seen = 1;
        end
      end

      if (desc_valid !== 1'b1 && ready_seen) begin
        idle_edges++;
        if (desc_ready === 1'b1)
          idle_ready_edges++;
      end
      taken_before = desc_valid === 1'b1 && desc_ready === 1'b1;
      valid_before = desc_valid === 1'b1;
    end
  end

  final
    $display("PROBE idle: %0d of %0d edges with valid low have ready high", idle_ready_edges, idle_edges);

endmodule

bind harwich_dss_tb ready_probe u_ready_probe (
  .core_clk    (core_clk),
  .core_rst_n  (core_rst_n),
  .desc_valid  (desc_valid),
  .desc_ready  (desc_ready),
  .gate_enable (dut.u_clock_reset.queues_enable_q)
);
