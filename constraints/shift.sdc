# CLOCKS
# Every clock port runs at the tester's 100 MHz. The clock gates are open, so axi_clk is core_clk and has no
# clock of its own here.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name tx0_clk -period 10000 [get_ports tx0_clk]
create_clock -name tx1_clk -period 10000 [get_ports tx1_clk]
create_clock -name ref_clk -period 10000 [get_ports ref_clk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Test mode: test_mode opens every clock gate and takes the resets straight from their ports.
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free, so the shift paths into SI and the capture paths into D are timed together at 100 MHz.

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they get twice the derate of the cells.
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# PORTS, 3.0 ns of tester timing each way
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports -filter "direction == input" {desc_* fetch_* gate_* axi_* core_rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports -filter "direction == output" {desc_* fetch_* gate_* axi_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set tx0_outside [at_mean_arrival tx0_clk]
set_input_delay {*}$tx0_outside -max 3000 [get_ports {tx0_rst_n scan_in[9]}]
set_input_delay {*}$tx0_outside -min 0 [get_ports {tx0_rst_n scan_in[9]}]
set_output_delay {*}$tx0_outside -max 3000 [get_ports {ch0_txd[*] ch0_txc[*] scan_out[9]}]
set_output_delay {*}$tx0_outside -min 0 [get_ports {ch0_txd[*] ch0_txc[*] scan_out[9]}]

set tx1_outside [at_mean_arrival tx1_clk]
set_input_delay {*}$tx1_outside -max 3000 [get_ports {tx1_rst_n scan_in[10]}]
set_input_delay {*}$tx1_outside -min 0 [get_ports {tx1_rst_n scan_in[10]}]
set_output_delay {*}$tx1_outside -max 3000 [get_ports {ch1_txd[*] ch1_txc[*] scan_out[10]}]
set_output_delay {*}$tx1_outside -min 0 [get_ports {ch1_txd[*] ch1_txc[*] scan_out[10]}]

set ref_outside [at_mean_arrival ref_clk]
set_input_delay {*}$ref_outside -max 3000 [get_ports {ref_rst_n scan_in[11]}]
set_input_delay {*}$ref_outside -min 0 [get_ports {ref_rst_n scan_in[11]}]
set_output_delay {*}$ref_outside -max 3000 [get_ports {scan_out[11]}]
set_output_delay {*}$ref_outside -min 0 [get_ports {scan_out[11]}]

# SCAN ENABLE
# scan_en reaches the SE pins of every domain, but its core_clk budget alone leaves those of tx0_clk, tx1_clk and
# ref_clk under the core_clk crossings, with no hold check. It therefore gets the same budget against the clock of
# each chain as well.
set_input_delay {*}$tx0_outside -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$tx0_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$tx1_outside -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$tx1_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$ref_outside -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$ref_outside -min 0 -add_delay [get_ports scan_en]

# Each added budget is the tester's timing at the flops of its own clock. Into the other domains it is bounded by one
# shift period and has no hold check, as every crossing of the test mode is.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks tx0_clk] -through [get_ports scan_en] -to [get_clocks {core_clk tx1_clk ref_clk}]
set_false_path -hold -from [get_clocks tx0_clk] -through [get_ports scan_en] -to [get_clocks {core_clk tx1_clk ref_clk}] ;# tx0_clk budget, other domains, no hold
set_max_delay -ignore_clock_latency 10000 -from [get_clocks tx1_clk] -through [get_ports scan_en] -to [get_clocks {core_clk tx0_clk ref_clk}]
set_false_path -hold -from [get_clocks tx1_clk] -through [get_ports scan_en] -to [get_clocks {core_clk tx0_clk ref_clk}] ;# tx1_clk budget, other domains, no hold
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ref_clk] -through [get_ports scan_en] -to [get_clocks {core_clk tx0_clk tx1_clk}]
set_false_path -hold -from [get_clocks ref_clk] -through [get_ports scan_en] -to [get_clocks {core_clk tx0_clk tx1_clk}] ;# ref_clk budget, other domains, no hold

# CROSSINGS
# The synchronizer flops stay out of the chains and keep sampling the other domain while the chains shift. In
# capture the tester pulses one domain at a time. These paths are bounded by one shift period and have no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks {tx0_clk tx1_clk ref_clk}]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {tx0_clk tx1_clk ref_clk}] ;# no hold across domains

# Pointer returns, handshakes, reset copies and MPCP time into core_clk.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks {tx0_clk tx1_clk ref_clk}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks {tx0_clk tx1_clk ref_clk}] -to [get_clocks core_clk] ;# no hold across domains

# MPCP time from ref_clk into both channels.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ref_clk] -to [get_clocks {tx0_clk tx1_clk}]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks {tx0_clk tx1_clk}] ;# no hold across domains

# RESET PORTS
# The tester holds every reset deasserted while the chains shift, and changes a reset port only while the clocks are
# stopped, also where a pattern uses it in capture. A reset is still asserted asynchronously at any time, so each
# reset port is bounded by one shift period and has no removal or hold check, as in functional mode.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {core_rst_n axi_rst_n tx0_rst_n tx1_rst_n ref_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n tx0_rst_n tx1_rst_n ref_rst_n}] ;# asserted at any time, no hold
