# AXI CLOCK BRANCH
# In shift, axi_clk_out is an output of core_clk, and its hold is its arrival less the core_clk mean. The whole
# axi_clk branch is therefore delayed behind the divider gate by the buffers of AXI_CLOCK_DELAY_CELLS, so that it runs
# about 10 ps after the core_clk mean at FF. The pin keeps its place against the axi_clk registers, from which the AXI
# budgets count.
set block [ord::get_db_block]
set divider [$block findInst u_clock_reset.u_gate_axi.u_icg]
set index 0
foreach cell $::env(AXI_CLOCK_DELAY_CELLS) {
    set net [[$divider findITerm GCLK] getNet]
    set delay [insert_buffer -net [$net getName] -buffer_cell $cell -location [lmap value [$divider getLocation] \
        {expr {double($value) / [$block getDbUnitsPerMicron]}}] -buffer_name axi_clk_delay_$index -net_name axi_clk_delayed_$index]
    set_dont_touch [get_cells [get_name $delay]]
    incr index
}
puts "AXI clock branch: $index delay buffers behind [$divider getName]"

source [file join [file dirname [info script]] .. flow cts_post.tcl]
