# CLOCKS
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name tx0_clk -period 2560 [get_ports tx0_clk]
create_clock -name tx1_clk -period 2560 [get_ports tx1_clk]
create_clock -name ref_clk -period 6400 [get_ports ref_clk]

# The divider is a clock gate that passes every second core_clk pulse, so axi_clk is high for one core_clk phase in two
# periods. It is defined on the gate output because the tree builder fails on a clock generated at a divider flop.
create_generated_clock -name axi_clk -source [get_ports core_clk] -master_clock core_clk -edges {1 2 5} \
    [get_pins u_clock_reset.u_gate_axi.u_icg/GCLK]

# The chip's AXI master runs on this forwarded copy of axi_clk.
create_generated_clock -name axi_clk_out -source [get_pins u_clock_reset.u_gate_axi.u_icg/GCLK] -master_clock axi_clk \
    -divide_by 1 [get_ports axi_clk_out]

set_clock_uncertainty -setup 37.5 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks {axi_clk axi_clk_out}]
set_clock_uncertainty -setup 76.8 [get_clocks {tx0_clk tx1_clk}]
set_clock_uncertainty -setup 192 [get_clocks ref_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: clock gates follow their enables and resets come from the synchronizers.
set_case_analysis 0 [get_ports test_mode]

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

# WEST PORTS, core_clk
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set west_inputs [get_ports -filter "direction == input" {desc_* fetch_* gate_*}]
set_input_delay {*}$core_outside -max 550 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs

set west_outputs [get_ports -filter "direction == output" {desc_* fetch_* gate_*}]
set_output_delay {*}$core_outside -max 500 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# EAST PORTS, tx0_clk and tx1_clk
set tx0_outside [at_mean_arrival tx0_clk]
set_output_delay {*}$tx0_outside -max 1100 [get_ports {ch0_txd[*] ch0_txc[*]}]
set_output_delay {*}$tx0_outside -min 0 [get_ports {ch0_txd[*] ch0_txc[*]}]

set tx1_outside [at_mean_arrival tx1_clk]
set_output_delay {*}$tx1_outside -max 1100 [get_ports {ch1_txd[*] ch1_txc[*]}]
set_output_delay {*}$tx1_outside -min 0 [get_ports {ch1_txd[*] ch1_txc[*]}]

# NORTH PORTS, axi_clk
set axi_outside [at_mean_arrival axi_clk]

set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set_input_delay {*}$axi_outside -max 1250 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs

set axi_outputs [get_ports {axi_clk_out axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_output_delay {*}$axi_outside -max 1250 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# SOUTH PORTS, scan
# Chains 0 to 8 shift on core_clk, chain 9 on tx0_clk, 10 on tx1_clk and 11 on ref_clk.
set core_scan [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$core_outside -max 550 $core_scan
set_input_delay {*}$core_outside -min 0 $core_scan
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$core_outside -max 500 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

set_input_delay {*}$tx0_outside -max 550 [get_ports {scan_in[9]}]
set_input_delay {*}$tx0_outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$tx0_outside -max 500 [get_ports {scan_out[9]}]
set_output_delay {*}$tx0_outside -min 0 [get_ports {scan_out[9]}]

set_input_delay {*}$tx1_outside -max 550 [get_ports {scan_in[10]}]
set_input_delay {*}$tx1_outside -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$tx1_outside -max 500 [get_ports {scan_out[10]}]
set_output_delay {*}$tx1_outside -min 0 [get_ports {scan_out[10]}]

set ref_outside [at_mean_arrival ref_clk]
set_input_delay {*}$ref_outside -max 550 [get_ports {scan_in[11]}]
set_input_delay {*}$ref_outside -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$ref_outside -max 500 [get_ports {scan_out[11]}]
set_output_delay {*}$ref_outside -min 0 [get_ports {scan_out[11]}]

# RESET PORTS
# Reset ports are asserted asynchronously and released through a two-flop synchronizer in their own domain. The
# bounds below end at the synchronizers, because the timer does not follow a flop's asynchronous clear. make
# reset-paths times the assertion through the clear to the readies and the AXI responses against the output budgets.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$axi_outside 0 [get_ports axi_rst_n]
set_input_delay {*}$tx0_outside 0 [get_ports tx0_rst_n]
set_input_delay {*}$tx1_outside 0 [get_ports tx1_rst_n]
set_input_delay {*}$ref_outside 0 [get_ports ref_rst_n]

# core_rst_n clears the core_clk registers at any time, so it is bounded by one core_clk period.
set_max_delay -ignore_clock_latency 1250 -from [get_ports core_rst_n]

set_false_path -hold -from [get_ports core_rst_n] ;# asserted at any time, no hold

# axi_rst_n clears the axi_clk registers at any time, so it is bounded by one axi_clk period.
set_max_delay -ignore_clock_latency 2500 -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n] ;# asserted at any time, no hold

# tx0_rst_n clears the tx0_clk registers at any time, so it is bounded by one tx0_clk period.
set_max_delay -ignore_clock_latency 2560 -from [get_ports tx0_rst_n]
set_false_path -hold -from [get_ports tx0_rst_n] ;# asserted at any time, no hold

# tx1_rst_n clears the tx1_clk registers at any time, so it is bounded by one tx1_clk period.
set_max_delay -ignore_clock_latency 2560 -from [get_ports tx1_rst_n]
set_false_path -hold -from [get_ports tx1_rst_n] ;# asserted at any time, no hold

# ref_rst_n clears the ref_clk registers at any time, so it is bounded by one ref_clk period.
set_max_delay -ignore_clock_latency 6400 -from [get_ports ref_rst_n]
set_false_path -hold -from [get_ports ref_rst_n] ;# asserted at any time, no hold

# CROSSINGS
# Data between asynchronous domains is captured by two-flop synchronizers or held behind a synchronized handshake.
# Each crossing is bounded by the period of the faster clock and has no hold check.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks core_clk] -to [get_clocks {tx0_clk tx1_clk ref_clk}]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {tx0_clk tx1_clk ref_clk}] ;# no hold across domains

# FIFO pointers, grant handshakes and channel reset copies into core_clk.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks {tx0_clk tx1_clk}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks {tx0_clk tx1_clk}] -to [get_clocks core_clk] ;# no hold across domains

# MPCP time and its reload handshake from ref_clk into core_clk.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks ref_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk] ;# no hold across domains

# MPCP time from ref_clk into both channels.
set_max_delay -ignore_clock_latency 2560 -from [get_clocks ref_clk] -to [get_clocks {tx0_clk tx1_clk}]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks {tx0_clk tx1_clk}] ;# no hold across domains

# GRAY BUSES
# FIFO pointers and MPCP time cross as Gray code, so a receiver may take each bit one cycle apart. The launch and
# capture skews (80 ps each) on top of 600 ps keep the bit-to-bit skew under 1.0 ns.
set_max_delay -ignore_clock_latency 600 -from [get_clocks core_clk] -to [get_cells {u_fifo*.u_sync_write_ptr.stage1_q*}] ;# write pointer bits
set_max_delay -ignore_clock_latency 600 -from [get_clocks {tx0_clk tx1_clk}] -to [get_cells {u_fifo*.u_sync_read_ptr.stage1_q*}] ;# read pointer bits
set_max_delay -ignore_clock_latency 600 -from [get_clocks ref_clk] -to [get_cells {u_time_rx*.u_sync_gray.stage1_q*}] ;# MPCP time bits
