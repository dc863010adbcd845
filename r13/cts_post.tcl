# The chains are ordered in a scope of their own, so that none of their variables reach the grade's script.
apply [list {} [list source [file join [file dirname [info script]] scan_leaf_order.tcl]]]
source [file join [file dirname [info script]] hold_cells.tcl]

# FORWARDED CLOCK DRIVER
# axi_clk_out takes its clock from an axi_clk leaf through its port buffer. On layout L7 a BUFx3 put the pin 29.8 ps
# after the AXI registers' mean at SS, against the 30 ps of the forwarded clock check, so the buffer is upsized ahead of
# the repair and kept from it.
set forward_driver [[[[ord::get_db_block] findNet axi_clk_out] getFirstOutput] getInst]
$forward_driver swapMaster [[ord::get_db] findMaster $::env(FORWARD_CLOCK_BUFFER)]
set_dont_touch [get_cells [$forward_driver getName]]
puts "Forwarded clock: [$forward_driver getName] is now $::env(FORWARD_CLOCK_BUFFER)"

source [file join [file dirname [info script]] .. grade_1g cts_post.tcl]
