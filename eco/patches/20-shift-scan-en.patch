Release 1.1, shift constraints: scan_en budgeted against every clock that shifts a chain (review finding on the SE pins).
Reason: scan_en had an input delay against core_clk only, so the SE pins of the tx0_clk, tx1_clk and ref_clk flops
lay under the core_clk crossing exceptions and had no hold check. Each chain's clock now times its own SE pins both
ways; into the other domains each added budget is bounded by one shift period with no hold check, as the crossings
of the test mode are.
Applied by make (patch -p1) to the copy under build/eco/src.

diff -ruN a/constraints/shift.sdc b/constraints/shift.sdc
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -58,6 +58,26 @@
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
+# Each added budget is the tester's timing at the flops of its own clock. Into the other domains it is bounded by one
+# shift period and has no hold check, as every crossing of the test mode is.
+set_max_delay -ignore_clock_latency 10000 -from [get_clocks tx0_clk] -through [get_ports scan_en] -to [get_clocks {core_clk tx1_clk ref_clk}]
+set_false_path -hold -from [get_clocks tx0_clk] -through [get_ports scan_en] -to [get_clocks {core_clk tx1_clk ref_clk}] ;# tx0_clk budget, other domains, no hold
+set_max_delay -ignore_clock_latency 10000 -from [get_clocks tx1_clk] -through [get_ports scan_en] -to [get_clocks {core_clk tx0_clk ref_clk}]
+set_false_path -hold -from [get_clocks tx1_clk] -through [get_ports scan_en] -to [get_clocks {core_clk tx0_clk ref_clk}] ;# tx1_clk budget, other domains, no hold
+set_max_delay -ignore_clock_latency 10000 -from [get_clocks ref_clk] -through [get_ports scan_en] -to [get_clocks {core_clk tx0_clk tx1_clk}]
+set_false_path -hold -from [get_clocks ref_clk] -through [get_ports scan_en] -to [get_clocks {core_clk tx0_clk tx1_clk}] ;# ref_clk budget, other domains, no hold
+
 # CROSSINGS
 # The synchronizer flops stay out of the chains and keep sampling the other domain while the chains shift. In
 # capture the tester pulses one domain at a time. These paths are bounded by one shift period and have no hold check.
