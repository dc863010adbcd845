Release 1.1: per-channel underrun counters CNT_UNDERRUN0 (0x06C) and CNT_UNDERRUN1 (0x070).
Reason: the interface note, section Packet buffer read port, said that no register counts the underrun; a late packet
buffer cut frames on a channel and software could not see it. Each channel flips a toggle on a frame cut by a missing
word; the toggle is cleared only by the channel's copy of the core reset. The register file synchronizes each toggle
(dss_event_sync) and counts on the counters' clock gate, whose enable gains both events. During a core reset and for
15 core cycles after it the synchronized toggle is taken without a count.
Applied by make (patch -p1) to a copy of the repository under build/eco/src.

diff -ruN a/rtl/dss_channel_tx.sv b/rtl/dss_channel_tx.sv
--- a/rtl/dss_channel_tx.sv
+++ b/rtl/dss_channel_tx.sv
@@ -21,7 +21,8 @@
   input  logic        time_valid,
 
   output logic [63:0] txd,
-  output logic [7:0]  txc
+  output logic [7:0]  txc,
+  output logic        underrun_toggle      // flips on each frame cut by a missing word
 );
 
   localparam logic [63:0] IDLE_WORD  = {8{8'h07}};
@@ -436,6 +437,24 @@
     end
   end
 
+  // UNDERRUN
+  // A frame cut because its next word was missing, not by a reset. The toggle is cleared only by this channel's copy
+  // of the core reset, so a channel reset neither adds nor drops a count.
+  logic underrun;
+  logic underrun_toggle_q;
+
+  assign underrun = (state_q == STATE_DATA) && core_ok && !(word_index_q == full_words_q && tail_q == 3'd0)
+                    && !data_pending_q;
+
+  always_ff @(posedge clk) begin
+    if (!core_ok) begin
+      underrun_toggle_q <= 1'b0;
+    end else if (underrun) begin
+      underrun_toggle_q <= !underrun_toggle_q;
+    end
+  end
+
+  assign underrun_toggle = underrun_toggle_q;
   assign txd        = txd_q;
   assign txc        = txc_q;
   assign grant_take = take_q;
diff -ruN a/rtl/dss_event_sync.sv b/rtl/dss_event_sync.sv
--- a/rtl/dss_event_sync.sv
+++ b/rtl/dss_event_sync.sv
@@ -0,0 +1,39 @@
+// Event toggle from another clock domain into a one-cycle pulse on clk. The toggle flips once per event, and events are
+// at least a frame apart. The other side clears its toggle on its copy of this side's reset, so during a reset and for
+// HOLD_CYCLES after it the synchronized toggle is taken without a pulse: that covers the copy's assertion, the cleared
+// toggle's way back and the synchronizer.
+module dss_event_sync #(
+  parameter int HOLD_CYCLES = 15
+) (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic toggle,
+  output logic event_pulse
+);
+
+  logic       toggle_sync;
+  logic       toggle_seen_q;
+  logic [3:0] hold_q;
+
+  dss_sync #(.WIDTH(1)) u_sync (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (toggle),
+    .q     (toggle_sync)
+  );
+
+  always_ff @(posedge clk) begin
+    toggle_seen_q <= toggle_sync;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      hold_q <= 4'(HOLD_CYCLES);
+    end else if (hold_q != 4'd0) begin
+      hold_q <= hold_q - 4'd1;
+    end
+  end
+
+  assign event_pulse = (toggle_sync != toggle_seen_q) && (hold_q == 4'd0);
+
+endmodule
diff -ruN a/rtl/dss_regfile.sv b/rtl/dss_regfile.sv
--- a/rtl/dss_regfile.sv
+++ b/rtl/dss_regfile.sv
@@ -57,6 +57,8 @@
   input  logic        event_decision_allow,
   input  logic        event_decision_deny,
   input  logic        event_grant_accepted,
+  input  logic        underrun0_toggle,    // tx0_clk
+  input  logic        underrun1_toggle,    // tx1_clk
 
   // MPCP TIME
   output logic [31:0] time_load_value,
@@ -91,6 +93,8 @@
   localparam logic [11:0] ADDR_CNT_DENY      = 12'h058;
   localparam logic [11:0] ADDR_CNT_GRANT     = 12'h05C;
   localparam logic [11:0] ADDR_CNT_DROP      = 12'h060;
+  localparam logic [11:0] ADDR_CNT_UNDERRUN0 = 12'h06C;
+  localparam logic [11:0] ADDR_CNT_UNDERRUN1 = 12'h070;
   localparam logic [11:0] ADDR_QSTAT_SEL     = 12'h064;
   localparam logic [11:0] ADDR_QSTAT_DEPTH   = 12'h068;
 
@@ -115,6 +119,10 @@
   logic [31:0] cnt_deny_q;
   logic [31:0] cnt_grant_q;
   logic [31:0] cnt_drop_q;
+  logic [31:0] cnt_underrun0_q;
+  logic [31:0] cnt_underrun1_q;
+  logic        event_underrun0;
+  logic        event_underrun1;
   logic [7:0]  qstat_sel_q;
 
   // REQUEST DECODE
@@ -162,6 +170,8 @@
       ADDR_CNT_DENY:      read_value = cnt_deny_q;
       ADDR_CNT_GRANT:     read_value = cnt_grant_q;
       ADDR_CNT_DROP:      read_value = cnt_drop_q;
+      ADDR_CNT_UNDERRUN0: read_value = cnt_underrun0_q;
+      ADDR_CNT_UNDERRUN1: read_value = cnt_underrun1_q;
       ADDR_QSTAT_SEL:     read_value = {24'd0, qstat_sel_q};
       ADDR_QSTAT_DEPTH:   read_value = {21'd0, qstat_depth};
       default:            addr_hit = 1'b0;
@@ -178,7 +188,7 @@
 
   assign access_clock_on = access | ~rst_n | ~core_sees_ref_rst_n | (table_rsp_wait_q & tbl_rsp_valid);
   assign count_clock_on = event_desc_accepted | event_decision_allow | event_decision_deny | event_grant_accepted
-                          | event_desc_dropped | ~rst_n;
+                          | event_desc_dropped | event_underrun0 | event_underrun1 | ~rst_n;
 
   dss_clock_gate u_gate_access (
     .clk         (clk),
@@ -345,6 +355,21 @@
   assign cfg_llid_group    = table_data_q[61:56];
   assign cfg_llid_channels = table_data_q[63:62];
 
+  // UNDERRUN EVENTS
+  dss_event_sync u_underrun0 (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .toggle      (underrun0_toggle),
+    .event_pulse (event_underrun0)
+  );
+
+  dss_event_sync u_underrun1 (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .toggle      (underrun1_toggle),
+    .event_pulse (event_underrun1)
+  );
+
   // COUNTERS
   always_ff @(posedge count_clk) begin
     if (!rst_n) begin
@@ -353,12 +378,20 @@
       cnt_deny_q  <= '0;
       cnt_grant_q <= '0;
       cnt_drop_q  <= '0;
+      cnt_underrun0_q <= '0;
+      cnt_underrun1_q <= '0;
     end else begin
       cnt_desc_q  <= cnt_desc_q  + 32'(event_desc_accepted);
       cnt_allow_q <= cnt_allow_q + 32'(event_decision_allow);
       cnt_deny_q  <= cnt_deny_q  + 32'(event_decision_deny);
       cnt_grant_q <= cnt_grant_q + 32'(event_grant_accepted);
       cnt_drop_q  <= cnt_drop_q  + 32'(event_desc_dropped);
+      if (event_underrun0) begin
+        cnt_underrun0_q <= cnt_underrun0_q + 32'd1;
+      end
+      if (event_underrun1) begin
+        cnt_underrun1_q <= cnt_underrun1_q + 32'd1;
+      end
     end
   end
 
diff -ruN a/rtl/harwich_dss.sv b/rtl/harwich_dss.sv
--- a/rtl/harwich_dss.sv
+++ b/rtl/harwich_dss.sv
@@ -209,6 +209,9 @@
   logic [31:0] core_time_now;
   logic        core_time_valid;
 
+  logic ch0_underrun_toggle;
+  logic ch1_underrun_toggle;
+
   dss_regfile #(
     .NUM_LLID (NUM_LLID)
   ) u_regfile (
@@ -257,6 +260,8 @@
     .event_decision_allow (event_decision_allow),
     .event_decision_deny  (event_decision_deny),
     .event_grant_accepted (event_grant_accepted),
+    .underrun0_toggle     (ch0_underrun_toggle),
+    .underrun1_toggle     (ch1_underrun_toggle),
     .time_load_value      (time_load_value),
     .time_load_toggle     (time_load_toggle),
     .time_now             (core_time_now),
@@ -582,7 +587,8 @@
     .time_now     (ch0_time_now),
     .time_valid   (ch0_time_valid),
     .txd          (ch0_txd),
-    .txc          (ch0_txc)
+    .txc          (ch0_txc),
+    .underrun_toggle (ch0_underrun_toggle)
   );
 
   dss_channel_tx u_chan1 (
@@ -603,7 +609,8 @@
     .time_now     (ch1_time_now),
     .time_valid   (ch1_time_valid),
     .txd          (ch1_txd),
-    .txc          (ch1_txc)
+    .txc          (ch1_txc),
+    .underrun_toggle (ch1_underrun_toggle)
   );
 
 endmodule
