# HOLD CELLS
# The kit's hold buffers (HB1 to HB4) give more delay per area than BUFx2, but the stock don't-use list bars them with
# every weak cell, and freed for the whole flow they became port buffers (trial XD). The stock repair procedure, which
# repairs setup and hold in one call after the tree and after global routing, is therefore split: setup with them
# barred, then hold with them free, then barred again.
if {[info commands stock_repair_timing_helper] eq ""} {
    rename repair_timing_helper stock_repair_timing_helper
}

proc repair_timing_helper {args} {
    stock_repair_timing_helper -setup {*}$args
    unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
    stock_repair_timing_helper -hold {*}$args
    set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
}
