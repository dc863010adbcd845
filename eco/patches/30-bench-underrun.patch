Release 1.1: testbench cases for CNT_UNDERRUN0 (0x06C) and CNT_UNDERRUN1 (0x070).
Reason: the release adds both counters, which the bench of 1.0 took for holes in the register map. The bench reads
them in every run, holds every read to the edge at which the interface note lets a cut frame show, and ends latency
with cut frames on both channels, a reset of each channel and two core resets, with both toggles at 1 before each.
Applied with patch -p1 after 25-bench-order.patch, to a copy of the repository under build/eco/src.

diff -ruN a/tb/harwich_dss_tb.sv b/tb/harwich_dss_tb.sv
--- a/tb/harwich_dss_tb.sv
+++ b/tb/harwich_dss_tb.sv
@@ -248,7 +248,8 @@
     .axi_arready       (axi_arready),
     .axi_araddr        (axi_araddr),
     .axi_rvalid        (axi_rvalid),
-    .axi_rdata         (axi_rdata)
+    .axi_rdata         (axi_rdata),
+    .axi_rresp         (axi_rresp)
   );
 
   // RUN SETTINGS
@@ -654,6 +655,13 @@
       u_axi.read_expect(ADDR_CNT_ALLOW, frames_started, '1);
     u_axi.read_expect(ADDR_CNT_GRANT, grants_taken, '1);
     u_axi.read_expect(ADDR_CNT_DROP, descriptors_dropped, '1);
+    check_underrun_counters();
+  endtask
+
+  // Only the underrun cases of latency make late reads, so every other run expects both counters at 0.
+  task automatic check_underrun_counters();
+    u_axi.read_expect(ADDR_CNT_UNDERRUN0, underruns_counted[0], '1);
+    u_axi.read_expect(ADDR_CNT_UNDERRUN1, underruns_counted[1], '1);
   endtask
 
   task automatic finish_run();
@@ -1378,7 +1386,7 @@
     keep_backlog(llids, 64, 128, 2, $realtime + 3000.0);
     u_buffer.request_ready_percent = 100;
     wait_drain();
-    underrun_case();
+    underrun_cases();
     check_counters();
   endtask
 
@@ -1781,7 +1789,7 @@
     logic [63:0] word;
     logic [63:0] words[5];
     int          indices[5];
-    logic [11:0] holes[8] = '{12'h028, 12'h02C, 12'h04C, 12'h06C, 12'h070, 12'h0FC, 12'h400, 12'hFFC};
+    logic [11:0] holes[8] = '{12'h028, 12'h02C, 12'h04C, 12'h074, 12'h078, 12'h0FC, 12'h400, 12'hFFC};
     realtime     configured;
     int          sweeps_low;
     int          sweeps_high;
@@ -1809,6 +1817,8 @@
       u_axi.read_expect(address, 32'd0, '1);
     u_axi.read_expect(ADDR_QSTAT_SEL, 32'd0, 32'hFF);
     u_axi.read_expect(ADDR_QSTAT_DEPTH, 32'd0, 32'h7FF);
+    u_axi.read_expect(ADDR_CNT_UNDERRUN0, 32'd0, '1);
+    u_axi.read_expect(ADDR_CNT_UNDERRUN1, 32'd0, '1);
 
     // read-write fields
     check_read_write(ADDR_PHY_OFFSET, 32'hFFFF);
@@ -1842,6 +1852,10 @@
     u_axi.read_expect(ADDR_CNT_DESC, 32'd0, '1);
     u_axi.write_ok(ADDR_QSTAT_DEPTH, 32'h55);
     u_axi.read_expect(ADDR_QSTAT_DEPTH, 32'd0, 32'h7FF);
+    u_axi.write_ok(ADDR_CNT_UNDERRUN0, 32'hFFFF_FFFF);
+    u_axi.write_ok(ADDR_CNT_UNDERRUN1, 32'h0000_0001);
+    u_axi.read_expect(ADDR_CNT_UNDERRUN0, 32'd0, '1);
+    u_axi.read_expect(ADDR_CNT_UNDERRUN1, 32'd0, '1);
 
     // addresses without a register
     foreach (holes[i])
@@ -1920,41 +1934,220 @@
   endtask
 
   // UNDERRUN
-  // The second read of a lone 600-byte frame on channel 0 is answered 200 cycles past the latency bound. The frame
-  // must end with the error word in place of byte 128, the channel sends idle while it drops the rest, and the next
-  // frame leaves complete.
-  task automatic underrun_case();
-    int id;
-    int sent_before;
+  // The second read of a lone 600-byte frame is answered 200 cycles past the latency bound. The frame must end with
+  // the error word in place of byte 128, the channel sends idle while it drops the rest, the next frame leaves
+  // complete, and the channel's underrun counter counts the cut frame. tb_reset_timing checks every read of the
+  // counters against the edge at which the cut frame must show.
+  bit      polling = 0;
+  int      aimed_reads = 0;
+  realtime core_rise_at = 0.0;
+  realtime axi_rise_at = 0.0;
+
+  always @(posedge core_clk)
+    core_rise_at = $realtime;
+
+  always @(posedge axi_clk_out)
+    axi_rise_at = $realtime;
+
+  task automatic poll_counter(input int channel);
+    logic [31:0] data;
+    while (polling)
+      u_axi.read_ok(channel == 0 ? ADDR_CNT_UNDERRUN0 : ADDR_CNT_UNDERRUN1, data);
+  endtask
+
+  // A read address taken at core edge E samples the registers after edge E + 2, so a read taken at the first core
+  // edge after the error word samples at the third, the first at which the count must show. Read addresses are
+  // taken only where axi_clk_out rises, at every second core edge, so the read falls on the fourth edge when the
+  // third is not one of them. The master takes a queued read at the second axi_clk_out edge.
+  task automatic aimed_read(input int channel, input realtime word_at);
+    realtime take_at;
+    logic [31:0] data;
+    take_at = core_rise_at + $ceil((word_at - core_rise_at) / core_period) * core_period;
+    if ((int'($floor((take_at - axi_rise_at) / core_period + 0.5)) % 2) != 0)
+      take_at += core_period;
+    if (take_at - 3.0 * core_period < $realtime) begin
+      bench::fail($sformatf("underrun case: the error word on channel %0d comes too soon for the aimed read", channel));
+      return;
+    end
+    #(take_at - 3.0 * core_period - $realtime);
+    u_axi.read_ok(channel == 0 ? ADDR_CNT_UNDERRUN0 : ADDR_CNT_UNDERRUN1, data);
+    aimed_reads++;
+  endtask
+
+  function automatic int channel_llid(int channel);
+    return channel == 0 ? 0 : 5;
+  endfunction
+
+  function automatic int frames_on(int channel);
+    return channel == 0 ? u_monitor0.data_frames : u_monitor1.data_frames;
+  endfunction
+
+  task automatic underrun_case(input int channel);
+    int      id;
+    int      sent_before;
+    int      cut_before;
+    int      cut;
+    int      cut_byte;
+    realtime deadline;
+    realtime start_at;
     u_buffer.latency_mode = u_buffer.FIXED;
     u_buffer.latency = LATENCY_LIMIT;
-    queue_frame(0, 600);
+    queue_frame(channel_llid(channel), 600);
     wait_source_empty();
+    deadline = $realtime + 700.0;
     id = frames.size() - 1;
-    if (frames[id].llid != 0 || frames[id].length != 600) begin
-      bench::fail("underrun case: the 600-byte frame of LLID 0 was not the last descriptor taken");
+    if (frames[id].llid != channel_llid(channel) || frames[id].length != 600) begin
+      bench::fail($sformatf("underrun case: the 600-byte frame of LLID %0d was not the last descriptor taken",
+                            channel_llid(channel)));
       return;
     end
-    u_buffer.late_address = frames[id].pointer + 32'd128;
+    u_buffer.late_addresses.push_back(frames[id].pointer + 32'd128);
     u_buffer.late_cycles = 200;
-    u_monitor0.late_pointer = frames[id].pointer;
-    sent_before = u_monitor0.data_frames;
-    #1000.0;
-    if (u_buffer.late_address != '1 || u_buffer.late_pending != 0)
-      bench::fail("underrun case: the late read was not issued or has not returned after 1 us");
-    if (u_monitor0.underruns != 1 || u_monitor0.underrun_byte != 128)
-      bench::fail($sformatf("underrun case: %0d error words on channel 0, the last in place of byte %0d, expected one at byte 128",
-                            u_monitor0.underruns, u_monitor0.underrun_byte));
-    if (u_monitor0.data_frames != sent_before || !frames[id].lost)
+    if (channel == 0)
+      u_monitor0.late_pointer = frames[id].pointer;
+    else
+      u_monitor1.late_pointer = frames[id].pointer;
+    sent_before = frames_on(channel);
+    cut_before = channel == 0 ? u_monitor0.underruns : u_monitor1.underruns;
+
+    // polled reads up to the start word, one aimed read, polled reads again
+    polling = 1;
+    fork
+      poll_counter(channel);
+      begin
+        while ($realtime < deadline && !(channel == 0 ? u_monitor0.in_data_frame() && u_monitor0.frame_id == id
+                                                      : u_monitor1.in_data_frame() && u_monitor1.frame_id == id))
+          @(posedge core_clk);
+        polling = 0;
+      end
+    join
+    start_at = channel == 0 ? u_monitor0.start_launched : u_monitor1.start_launched;
+    if ($realtime < deadline)
+      aimed_read(channel, start_at + 17.0 * (channel == 0 ? u_clocks.tx0_period : u_clocks.tx1_period));
+    polling = 1;
+    fork
+      poll_counter(channel);
+      begin
+        #(deadline - $realtime);
+        polling = 0;
+      end
+    join
+
+    cut = (channel == 0 ? u_monitor0.underruns : u_monitor1.underruns) - cut_before;
+    cut_byte = channel == 0 ? u_monitor0.underrun_byte : u_monitor1.underrun_byte;
+    if (u_buffer.late_addresses.size() != 0 || u_buffer.late_pending != 0)
+      bench::fail("underrun case: the late read was not issued or has not returned after 700 ns");
+    if (cut != 1 || cut_byte != 128)
+      bench::fail($sformatf("underrun case: %0d error words on channel %0d, the last in place of byte %0d, expected one at byte 128",
+                            cut, channel, cut_byte));
+    if (frames_on(channel) != sent_before || !frames[id].lost)
       bench::fail("underrun case: the frame with the late read was not discarded");
 
-    queue_frame(0, 300);
+    queue_frame(channel_llid(channel), 300);
     wait_drain();
-    if (u_monitor0.data_frames != sent_before + 1)
-      bench::fail("underrun case: the next frame on channel 0 did not leave");
-    u_monitor0.late_pointer = '1;
-    bench::note($sformatf("underrun case: error word in place of byte %0d, %0d beats later than %0d cycles",
-                          u_monitor0.underrun_byte, u_buffer.late_beats, LATENCY_LIMIT));
+    if (frames_on(channel) != sent_before + 1)
+      bench::fail($sformatf("underrun case: the next frame on channel %0d did not leave", channel));
+    if (channel == 0)
+      u_monitor0.late_pointer = '1;
+    else
+      u_monitor1.late_pointer = '1;
+    check_underrun_counters();
+    bench::note($sformatf("underrun case on channel %0d: error word in place of byte %0d, %0d beats later than %0d cycles so far",
+                          channel, cut_byte, u_buffer.late_beats, LATENCY_LIMIT));
+  endtask
+
+  // A channel reset ends a long frame. Both counters keep their values, read at once after the release and 1 us
+  // later, since AXI needs no wait after a channel reset.
+  task automatic underrun_channel_reset(input int channel);
+    queue_frame(channel_llid(channel), 2000);
+    wait_data_frame(channel);
+    if (!(channel == 0 ? u_monitor0.in_data_frame() : u_monitor1.in_data_frame()))
+      bench::fail($sformatf("underrun case: no data frame on channel %0d for its reset", channel));
+    pulse_reset(channel == 0 ? "tx0" : "tx1", 20.0);
+    check_underrun_counters();
+    #1000.0;
+    check_underrun_counters();
+    wait_drain();
+  endtask
+
+  // A read held across a core reset is taken at the first edge that the note allows and must see both counters
+  // at 0, and so must the reads 1 us later.
+  task automatic read_through_core_reset(input int channel);
+    logic [31:0] data;
+    logic [1:0]  resp;
+    u_axi.read(channel == 0 ? ADDR_CNT_UNDERRUN0 : ADDR_CNT_UNDERRUN1, data, resp);
+    if (resp !== RESP_OKAY || data !== 32'd0)
+      bench::fail($sformatf("CNT_UNDERRUN%0d read across a core reset answered %0d with %h, expected OKAY and 0",
+                            channel, resp, data));
+    u_axi.read_expect(channel == 0 ? ADDR_CNT_UNDERRUN1 : ADDR_CNT_UNDERRUN0, 32'd0, '1);
+  endtask
+
+  task automatic underrun_core_reset_in_frame();
+    int aborted_before[2];
+    queue_frame(channel_llid(0), 2000);
+    queue_frame(channel_llid(1), 2000);
+    for (int i = 0; i < 4000 && !(u_monitor0.in_data_frame() && u_monitor1.in_data_frame()); i++)
+      @(posedge core_clk);
+    if (!(u_monitor0.in_data_frame() && u_monitor1.in_data_frame()))
+      bench::fail("underrun case: no data frame on both channels for the core reset");
+    aborted_before = '{u_monitor0.aborted_frames, u_monitor1.aborted_frames};
+    u_timing.expect_read_after_core_reset();
+    fork
+      core_reset_pulse(20.0);
+      begin
+        #5.0;
+        read_through_core_reset(1);
+      end
+    join
+    if (u_monitor0.aborted_frames == aborted_before[0] || u_monitor1.aborted_frames == aborted_before[1])
+      bench::fail("underrun case: the core reset cut no frame on one of the channels");
+    #1000.0;
+    check_underrun_counters();
+    wait_initialised();
+  endtask
+
+  // The read is offered before the reset and the port falls before the next axi_clk_out edge, so the read waits
+  // across a core reset of two core cycles.
+  task automatic underrun_short_core_reset();
+    fork
+      read_through_core_reset(0);
+      begin
+        wait (axi_arvalid === 1'b1);
+        u_timing.expect_read_after_core_reset();
+        core_reset_pulse(1.5);
+      end
+    join
+    #1000.0;
+    check_underrun_counters();
+  endtask
+
+  task automatic underrun_cases();
+    // one cut frame on each channel, which leaves both toggles at 1
+    underrun_case(0);
+    underrun_case(1);
+
+    // each channel reset alone, then a core reset, each inside data frames
+    underrun_channel_reset(0);
+    underrun_channel_reset(1);
+    underrun_core_reset_in_frame();
+
+    // counting again, then the shortest core reset of a quiet block
+    configure_common();
+    open_llid(channel_llid(0), 2'b01);
+    open_llid(channel_llid(1), 2'b10);
+    set_control(1);
+    wait_sweeps(2);
+    underrun_case(0);
+    underrun_case(1);
+    underrun_short_core_reset();
+    bench::note($sformatf("CNT_UNDERRUN reads by core edge 0 to 7 after the newest error word: channel 0 %p, channel 1 %p",
+                          u_timing.reads_after_word[0], u_timing.reads_after_word[1]));
+    if (aimed_reads != 4 || u_timing.reads_after_word[0][3] + u_timing.reads_after_word[0][4] < 2
+        || u_timing.reads_after_word[1][3] + u_timing.reads_after_word[1][4] < 2)
+      bench::fail($sformatf("%0d aimed reads of the underrun counters, expected four at the third or fourth core edge after the error word",
+                            aimed_reads));
+    if (u_timing.reads_after_word[0][3] + u_timing.reads_after_word[1][3] == 0)
+      bench::fail("no read of an underrun counter at the third core edge after the error word");
   endtask
 
   // CHANNEL RESET AROUND A PICK
@@ -2231,6 +2424,7 @@
       "regs":          run_regs();
       default:         bench::fail($sformatf("unknown run %s", test_name));
     endcase
+    check_underrun_counters();
     finish_run();
   end
 
diff -ruN a/tb/tb_channel_monitor.sv b/tb/tb_channel_monitor.sv
--- a/tb/tb_channel_monitor.sv
+++ b/tb/tb_channel_monitor.sv
@@ -237,6 +237,8 @@
     end else if (frames[frame_id].pointer == late_pointer && data === UNDERRUN_WORD && control === 8'hFF) begin
       underruns++;
       underrun_byte = byte_index;
+      underruns_counted[CHANNEL]++;
+      underrun_word_at[CHANNEL] = time_at_edge;
       cut_frame();
       end_frame();
     end else begin
diff -ruN a/tb/tb_packet_buffer.sv b/tb/tb_packet_buffer.sv
--- a/tb/tb_packet_buffer.sv
+++ b/tb/tb_packet_buffer.sv
@@ -32,8 +32,8 @@
   int            late_beats = 0;
   int            beats_returned = 0;
 
-  // A request at late_address is answered late_cycles past its latency, once, beyond the 64-cycle bound.
-  logic [31:0]   late_address = '1;
+  // A request at one of late_addresses is answered late_cycles past its latency, once, beyond the 64-cycle bound.
+  logic [31:0]   late_addresses[$];
   int            late_cycles = 0;
   int            late_pending = 0;
 
@@ -85,11 +85,17 @@
     count = (length + 15) / 16;
     target = request_latency(channel);
     requests[channel]++;
-    beat.late = address == late_address;
+    beat.late = 0;
+    foreach (late_addresses[i]) begin
+      if (late_addresses[i] == address) begin
+        beat.late = 1;
+        late_addresses.delete(i);
+        break;
+      end
+    end
     if (beat.late) begin
       target += late_cycles;
-      late_address = '1;
-      late_pending = count;
+      late_pending += count;
     end
     for (int j = 0; j < count; j++) begin
       beat.address = address + 32'(16 * j);
diff -ruN a/tb/tb_pkg.sv b/tb/tb_pkg.sv
--- a/tb/tb_pkg.sv
+++ b/tb/tb_pkg.sv
@@ -25,6 +25,8 @@
   localparam logic [11:0] ADDR_CNT_DROP    = 12'h060;
   localparam logic [11:0] ADDR_QSTAT_SEL   = 12'h064;
   localparam logic [11:0] ADDR_QSTAT_DEPTH = 12'h068;
+  localparam logic [11:0] ADDR_CNT_UNDERRUN0 = 12'h06C;
+  localparam logic [11:0] ADDR_CNT_UNDERRUN1 = 12'h070;
 
   localparam logic [1:0] RESP_OKAY   = 2'd0;
   localparam logic [1:0] RESP_SLVERR = 2'd2;
@@ -109,6 +111,8 @@
   int     descriptors_stored;
   int     frames_started;
   int     grants_taken;
+  int     underruns_counted[2];   // frames cut by a late read since the last core reset
+  realtime underrun_word_at[2];   // tx edge that sent the last counted error word
   int     gates_sent[2];
   int     sent_order[2][$];
   int     read_channels[$];       // channel of every frame-start read, in order
@@ -444,6 +448,7 @@
       descriptors_dropped = 0;
       frames_started = 0;
       grants_taken = 0;
+      underruns_counted = '{0, 0};
       olt_mac = '0;
       phy_offset = '0;
       sync_time = '0;
@@ -668,6 +673,8 @@
       descriptors_stored = 0;
       frames_started = 0;
       grants_taken = 0;
+      underruns_counted = '{0, 0};
+      underrun_word_at = '{-1.0, -1.0};
       time_base = 0;
       pattern_phase = 0;
       sync_edges = 0;
diff -ruN a/tb/tb_reset_timing.sv b/tb/tb_reset_timing.sv
--- a/tb/tb_reset_timing.sv
+++ b/tb/tb_reset_timing.sv
@@ -31,7 +31,8 @@
   input logic        axi_arready,
   input logic [11:0] axi_araddr,
   input logic        axi_rvalid,
-  input logic [31:0] axi_rdata
+  input logic [31:0] axi_rdata,
+  input logic [1:0]  axi_rresp
 );
   import tb_pkg::*;
 
@@ -48,6 +49,7 @@
   localparam int SEEN_AFTER_RELEASE  = 2;     // core edges from the channel's second tx edge to the core's view
   localparam int CHANNEL_HOLD        = 128;   // core cycles
   localparam int FIRST_READ_AFTER    = 17;    // core edges from the end of the hold to the earliest first read
+  localparam int COUNT_AFTER_WORD    = 3;     // core edges from the tx edge of an error word to its count
 
   bit enabled = 0;
 
@@ -81,6 +83,59 @@
   int          status_reads[2] = '{0, 0};   // reads checked while bit 2 is expected low and high
   realtime     core_edge_times[$];
 
+  function automatic longint core_edges_before(realtime at);
+    longint count;
+    count = core_edge - core_edge_times.size();
+    foreach (core_edge_times[i])
+      if (core_edge_times[i] < at)
+        count++;
+    return count;
+  endfunction
+
+  // UNDERRUN COUNTS
+  // Every OKAY read of CNT_UNDERRUN0 or CNT_UNDERRUN1 is held to the bench's count of cut frames. The newest cut
+  // frame of a channel must show from the third core edge after the tx edge that sent its error word, and may not
+  // show at or before that tx edge. Reads in between may see either value.
+  int     read_counter = -1;
+  int     counts_known[2] = '{0, 0};
+  longint word_edge[2] = '{-1000, -1000};    // core edges up to the tx edge of the newest error word
+  int     counter_reads = 0;
+  int     reads_after_word[2][0:7];          // reads of a counter by sampled core edge after its newest error word
+
+  function automatic void follow_underruns();
+    for (int channel = 0; channel < 2; channel++) begin
+      if (underruns_counted[channel] > counts_known[channel])
+        word_edge[channel] = core_edges_before(underrun_word_at[channel]);
+      else if (underruns_counted[channel] < counts_known[channel])
+        word_edge[channel] = -1000;
+      counts_known[channel] = underruns_counted[channel];
+    end
+  endfunction
+
+  function automatic void check_counter_read(int channel, longint sampled, logic [31:0] data);
+    longint after;
+    bit     newest_shows;
+    bit     newest_missing;
+    counter_reads++;
+    after = sampled - word_edge[channel];
+    if (after >= 0 && after < 8)
+      reads_after_word[channel][after]++;
+    newest_shows = data === 32'(counts_known[channel]);
+    newest_missing = counts_known[channel] > 0 && word_edge[channel] >= 0 && data === 32'(counts_known[channel] - 1);
+    if (word_edge[channel] < 0 && !newest_shows)
+      bench::fail($sformatf("CNT_UNDERRUN%0d reads %0d, expected %0d cut frames since the last core reset",
+                            channel, data, counts_known[channel]));
+    else if (after >= COUNT_AFTER_WORD && !newest_shows)
+      bench::fail($sformatf("CNT_UNDERRUN%0d reads %0d at core edge %0d after the error word, expected %0d",
+                            channel, data, after, counts_known[channel]));
+    else if (after <= 0 && !newest_missing)
+      bench::fail($sformatf("CNT_UNDERRUN%0d reads %0d at core edge %0d after the error word, expected %0d",
+                            channel, data, after, counts_known[channel] - 1));
+    else if (after > 0 && after < COUNT_AFTER_WORD && !newest_shows && !newest_missing)
+      bench::fail($sformatf("CNT_UNDERRUN%0d reads %0d at core edge %0d after the error word, expected %0d or %0d",
+                            channel, data, after, counts_known[channel] - 1, counts_known[channel]));
+  endfunction
+
   function automatic void new_event(string cause);
     event_cause = cause;
     fall_ref_edge = -1;
@@ -314,6 +369,15 @@
     arm_core_reset = 1;
   endfunction
 
+  // Only a read held across the release is timed. This runs outside the timing cases too.
+  bit arm_read_only = 0;
+  bit read_only = 0;
+
+  function automatic void expect_read_after_core_reset();
+    arm_core_reset = 1;
+    arm_read_only = 1;
+  endfunction
+
   always @(posedge axi_rst_n)
     if (arm_axi_reset) begin
       arm_axi_reset = 0;
@@ -331,8 +395,10 @@
       core_edges_since = 0;
       axi_edges_after_seen = 0;
       core_seen_at = -1.0;
+      read_only = arm_read_only;
+      arm_read_only = 0;
       for (int i = 0; i < 5; i++)
-        port_pending[i] = 1;
+        port_pending[i] = !read_only || i == 0;
     end
 
   function automatic void check_port(int port, logic valid, logic ready, bit at_edge, string position);
@@ -393,6 +459,9 @@
         end
       end
     end
+    follow_underruns();
+    if (axi_rvalid === 1'b1 && !rvalid_before && read_counter >= 0 && axi_rresp === RESP_OKAY)
+      check_counter_read(read_counter, core_edge - 2 - RVALID_AFTER_READ, axi_rdata);
     rvalid_before = axi_rvalid === 1'b1;
 
     // first reads and the first transfers after a core reset
@@ -400,7 +469,7 @@
       check_read(int'(fetch_req_channel));
     if (enabled)
       check_read_missing();
-    if (enabled && core_wait) begin
+    if ((enabled || read_only) && core_wait) begin
       core_edges_since++;
       if (core_edges_since == AXI_AFTER_CORE_RELEASE)
         core_seen_at = $realtime;
@@ -408,7 +477,7 @@
                  $sformatf("core edge %0d after the core reset", core_edges_since));
       check_port(4, desc_valid, desc_ready, core_edges_since == DESCRIPTOR_AFTER_RELEASE,
                  $sformatf("core edge %0d after the core reset", core_edges_since));
-      core_wait = port_pending[3] || port_pending[4];
+      core_wait = port_pending[3] || port_pending[4] || core_edges_since < AXI_AFTER_CORE_RELEASE;
     end
   end
 
@@ -425,8 +494,9 @@
     if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
       read_is_status = axi_araddr == ADDR_STATUS;
       read_is_time = axi_araddr == ADDR_TIME_NOW;
+      read_counter = (axi_araddr == ADDR_CNT_UNDERRUN0) ? 0 : (axi_araddr == ADDR_CNT_UNDERRUN1) ? 1 : -1;
     end
-    if (enabled && axi_wait != WAIT_NONE) begin
+    if ((enabled || read_only) && axi_wait != WAIT_NONE) begin
       if (axi_wait == WAIT_AXI_RESET) begin
         axi_edges_since++;
         at_edge = axi_edges_since == AXI_AFTER_AXI_RELEASE;
@@ -441,8 +511,10 @@
       check_port(0, axi_arvalid, axi_arready, at_edge, position);
       check_port(1, axi_awvalid, axi_awready, at_edge, position);
       check_port(2, axi_wvalid, axi_wready, at_edge, position);
-      if (!port_pending[0] && !port_pending[1] && !port_pending[2])
+      if (!port_pending[0] && !port_pending[1] && !port_pending[2]) begin
         axi_wait = WAIT_NONE;
+        read_only = 0;
+      end
     end
   end
 
