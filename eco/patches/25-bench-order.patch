Release 1.1, bench: the order case and the power-up of the bench (review finding on the gate-level order failure).
Reason: the order check failed once on the final netlist from random start 2 with "three frames in a row read for
channel 0 while both channels had work". The block keeps to the interface note (Packet buffer read port): a channel
issues a request only while its FIFO has room for all of it, and requests alternate between the channels that can
issue one. The check counted a channel with a full FIFO as having work. It now runs on frames that always fit, and a
second check at request level fails a read that passes over a channel with room. The bench also releases every reset
port from a falling edge, so that a random power-up value of a reset port cannot skip the asynchronous clear, and the
packet buffer model takes no request before the first core reset ends, so that RTL and netlist runs of one seed see
the same traffic.
Applied by make (patch -p1) to the copy under build/eco/src, after 10-underrun-counters.patch.

diff -ruN a/tb/harwich_dss_tb.sv b/tb/harwich_dss_tb.sv
--- a/tb/harwich_dss_tb.sv
+++ b/tb/harwich_dss_tb.sv
@@ -128,6 +128,7 @@
 
   tb_packet_buffer u_buffer (
     .core_clk          (core_clk),
+    .core_rst_n        (core_rst_n),
     .fetch_req_valid   (fetch_req_valid),
     .fetch_req_ready   (fetch_req_ready),
     .fetch_req_address (fetch_req_address),
@@ -794,11 +795,11 @@
   endtask
 
   // ORDER
-  task automatic load_then_enable(input int llids[$], input int counts[$]);
+  task automatic load_then_enable(input int llids[$], input int counts[$], input int longest = 300);
     set_control(0);
     foreach (llids[i]) begin
       for (int n = 0; n < counts[i]; n++)
-        queue_frame(llids[i], random_length(64, 300), 0);
+        queue_frame(llids[i], random_length(64, longest), 0);
     end
     wait_source_empty();
     wait_cycles(4);
@@ -889,13 +890,28 @@
     end
 
     // frame-start reads alternate while both channels have work
-    first = read_channels.size();
-    load_then_enable({5, 9}, {4, 4});
-    for (int i = first + 2; i < first + 8; i++) begin
-      if (read_channels[i] == read_channels[i - 1] && read_channels[i] == read_channels[i - 2])
-        bench::fail($sformatf("three frames in a row read for channel %0d while both channels had work",
-                              read_channels[i]));
+    // Reads alternate only between channels whose FIFO has room for the next request. Frames of at most 100 bytes
+    // take one read each, and four of them fit a 64-word FIFO with their headers, so room never holds a channel
+    // back here and every read starts a frame. Longer frames let a full FIFO pass its turn, as the note allows.
+    for (int round = 0; round < 4; round++) begin
+      first = read_channels.size();
+      load_then_enable({5, 9}, {4, 4}, 100);
+      for (int i = first + 2; i < first + 8; i++) begin
+        if (read_channels[i] == read_channels[i - 1] && read_channels[i] == read_channels[i - 2])
+          bench::fail($sformatf("three frames in a row read for channel %0d while both channels had work",
+                                read_channels[i]));
+      end
+    end
+
+    // reads alternate while both channels are inside a frame with room for the next read
+    // The packet buffer takes a request in 40% of the cycles, so both channels wait inside a frame at once.
+    u_buffer.request_ready_percent = 40;
+    for (int round = 0; round < 4; round++) begin
+      bench::start_turns();
+      load_then_enable({5, 9}, {4, 4});
+      check_turns = 0;
     end
+    u_buffer.request_ready_percent = 100;
 
     // round robin over LLIDs in the upper half of a pick group
     for (int llid = 25; llid < 30; llid++)
diff -ruN a/tb/tb_clock_reset.sv b/tb/tb_clock_reset.sv
--- a/tb/tb_clock_reset.sv
+++ b/tb/tb_clock_reset.sv
@@ -20,6 +20,16 @@
     tx0_clk = 1'b0;
     tx1_clk = 1'b0;
     ref_clk = 1'b0;
+
+    // Every reset port falls once, before the first clock edge. The simulator may start a port at a random 0, and
+    // an asynchronous clear that sees no falling edge leaves its synchronizer at a random value. The axi_clk
+    // synchronizers have no clock during the power-on reset, so they would release the AXI slave at once.
+    core_rst_n = 1'b1;
+    axi_rst_n = 1'b1;
+    tx0_rst_n = 1'b1;
+    tx1_rst_n = 1'b1;
+    ref_rst_n = 1'b1;
+    #0.1;
     core_rst_n = 1'b0;
     axi_rst_n = 1'b0;
     tx0_rst_n = 1'b0;
diff -ruN a/tb/tb_packet_buffer.sv b/tb/tb_packet_buffer.sv
--- a/tb/tb_packet_buffer.sv
+++ b/tb/tb_packet_buffer.sv
@@ -1,5 +1,6 @@
 module tb_packet_buffer (
   input  logic         core_clk,
+  input  logic         core_rst_n,
   input  logic         fetch_req_valid,
   output logic         fetch_req_ready,
   input  logic [31:0]  fetch_req_address,
@@ -39,6 +40,7 @@
   beat_t  beats[$];        // every channel, in request order
   beat_t  offered;
   longint cycle = 0;
+  bit     powered_up = 0;   // core_rst_n seen high at a core edge
   longint ready_cycles = 0;
   int     requests[2] = '{0, 0};
 
@@ -136,7 +138,12 @@
     end
 
     // REQUEST TAKEN
-    if (fetch_req_valid === 1'b1 && fetch_req_ready)
+    // Requests before the first release of the core reset are ignored. The request register holds its random
+    // start value until the first core edge, and taking that request would draw random bytes for its beats and
+    // shift every later draw, so a netlist run of a seed would see other traffic than the RTL run of that seed.
+    if (core_rst_n === 1'b1)
+      powered_up = 1;
+    if (fetch_req_valid === 1'b1 && fetch_req_ready && powered_up)
       take_request(int'(fetch_req_channel), fetch_req_address, int'(fetch_req_length));
 
     // NEXT BEAT
diff -ruN a/tb/tb_pkg.sv b/tb/tb_pkg.sv
--- a/tb/tb_pkg.sv
+++ b/tb/tb_pkg.sv
@@ -78,6 +78,10 @@
   realtime abort_until;
   int     fetch_frame[2];
   int     fetch_offset[2];
+  bit     check_turns;            // both FIFOs were empty when the counts below were cleared
+  int     words_claimed[2];       // FIFO words of the reads since then, headers included
+  int     reads_claimed[2];
+  int     last_read_channel;
 
   grant_t grants[2][$];
   grant_t abort_grants[2][$];
@@ -337,11 +341,40 @@
         fail($sformatf("channel %0d read %h length %0d, expected %h length %0d (frame %0d, LLID %0d, length %0d)",
                        channel, address, length, expected_address, expected_length, id, frames[id].llid,
                        frames[id].length));
+      if (check_turns)
+        check_turn(channel, expected_length, fetch_offset[channel] == 0);
       fetch_offset[channel] += expected_length;
       if (fetch_offset[channel] >= frames[id].length)
         fetch_frame[channel] = -1;
     endfunction
 
+    // A channel inside a frame is eligible while its next read fits its FIFO. Reads since the FIFOs were empty
+    // bound the words in use from above, so a channel that passed over the other one while that bound left room
+    // broke the alternation. Six reads or fewer also keep the other channel's request tracking below its limit.
+    static function void check_turn(int channel, int bytes, bit first);
+      int other;
+      int other_bytes;
+      other = 1 - channel;
+      if (channel == last_read_channel && fetch_frame[other] >= 0 && reads_claimed[other] <= 6) begin
+        other_bytes = frames[fetch_frame[other]].length - fetch_offset[other];
+        if (other_bytes > 128)
+          other_bytes = 128;
+        if (words_claimed[other] + (other_bytes + 7) / 8 <= 64)
+          fail($sformatf("channel %0d read twice in a row while channel %0d was inside a frame with room for its next read (%0d words claimed)",
+                         channel, other, words_claimed[other]));
+      end
+      words_claimed[channel] += (bytes + 7) / 8 + int'(first);
+      reads_claimed[channel]++;
+      last_read_channel = channel;
+    endfunction
+
+    static function void start_turns();
+      check_turns = 1;
+      words_claimed = '{0, 0};
+      reads_claimed = '{0, 0};
+      last_read_channel = -1;
+    endfunction
+
     // FRAMES ON THE CHANNELS
     static function void frame_sent(int id);
       int llid;
@@ -625,6 +658,7 @@
         sent_order[channel].delete();
       end
       read_channels.delete();
+      check_turns = 0;
       abort_until = -1.0;
       olt_mac = '0;
       phy_offset = '0;
