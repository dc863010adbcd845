--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -58,6 +58,23 @@
 set_output_delay {*}$ref_outside -max 3000 [get_ports {scan_out[11]}]
 set_output_delay {*}$ref_outside -min 0 [get_ports {scan_out[11]}]
 
+# SCAN ENABLE
+# scan_en reaches the SE pins of every domain, but its core_clk budget alone leaves those of tx0_clk, tx1_clk and
+# ref_clk under the core_clk crossings, with no hold check. It therefore gets the same budget against the clock of
+# each chain as well.
+set_input_delay {*}$tx0_outside -max 3000 -add_delay [get_ports scan_en]
+set_input_delay {*}$tx0_outside -min 0 -add_delay [get_ports scan_en]
+set_input_delay {*}$tx1_outside -max 3000 -add_delay [get_ports scan_en]
+set_input_delay {*}$tx1_outside -min 0 -add_delay [get_ports scan_en]
+set_input_delay {*}$ref_outside -max 3000 -add_delay [get_ports scan_en]
+set_input_delay {*}$ref_outside -min 0 -add_delay [get_ports scan_en]
+
+# Each added budget holds at the flops of its own clock only. The tester times scan_en against each clock at that
+# clock's flops, so a path from one of these budgets into another domain is no crossing of the chip and is cut.
+set_false_path -from [get_clocks tx0_clk] -through [get_ports scan_en] -to [get_clocks {core_clk tx1_clk ref_clk}] ;# tx0_clk budget, other domains
+set_false_path -from [get_clocks tx1_clk] -through [get_ports scan_en] -to [get_clocks {core_clk tx0_clk ref_clk}] ;# tx1_clk budget, other domains
+set_false_path -from [get_clocks ref_clk] -through [get_ports scan_en] -to [get_clocks {core_clk tx0_clk tx1_clk}] ;# ref_clk budget, other domains
+
 # CROSSINGS
 # The synchronizer flops stay out of the chains and keep sampling the other domain while the chains shift. In
 # capture the tester pulses one domain at a time. These paths are bounded by one shift period and have no hold check.
