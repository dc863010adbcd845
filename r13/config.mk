# RELEASE 1.3: THE 1 GHZ GRADE RECOVERED, WITH SPARE CELLS
# The grade's settings of release 1.2 (grade_1g/config.mk), then this release's own. The RTL, bench and constraints
# are release 1.2's, and so is the synthesized netlist (r13/r13.mk).
R13_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(R13_DIR)/../grade_1g/config.mk

# PLACEMENT
# Spare cells go in after global placement, ahead of the released scan stitch (r13/spares.tcl).
export POST_GLOBAL_PLACE_TCL = $(R13_DIR)/global_place_post.tcl

# CLOCK TREES
# The scan chains are ordered leaf by leaf once the tree is built, before the grade's steps after the tree.
export POST_CTS_TCL = $(R13_DIR)/cts_post.tcl

# At the 12 ps hold margin one LVT buffer behind the axi_clk divider gives axi_clk_out 15.8 ps of hold in shift at FF
# (run H1, as run S17 read 15.9 ps on L5). The SLVT buffer that release 1.2 added for its 20 ps margin goes.
export AXI_CLOCK_DELAY_CELLS = BUFx2_ASAP7_75t_L

# Driver of axi_clk_out, whose pin must stay within 30 ps of the AXI registers' mean clock (r13/cts_post.tcl)
export FORWARD_CLOCK_BUFFER = BUFx6f_ASAP7_75t_SL

# TIMING REPAIR
# The hold margin is derived in the flow note (section Hold margin of release 1.3): 11.76 ps on layout L6 against
# run S22, rounded up.
export HOLD_SLACK_MARGIN = 12

# The hold repair after the tree and after global routing may use the kit's hold buffers (r13/hold_cells.tcl).
export HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(R13_DIR)/route_pre.tcl
