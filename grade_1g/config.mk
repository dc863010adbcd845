# The released flow settings, then the grade's own
GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_DIR)/../flow/config.mk

# CONSTRAINTS
# LAYOUT_CONSTRAINTS names the grade's patched copy (grade_1g/grade.mk).
export SDC_FILE  = $(abspath $(LAYOUT_CONSTRAINTS))/func.sdc
export FUNC_SDC  = $(abspath $(LAYOUT_CONSTRAINTS))/func.sdc
export SHIFT_SDC = $(abspath $(LAYOUT_CONSTRAINTS))/shift.sdc

# LIBRARIES
# An LVT base with SLVT where the paths need it. RVT stays loaded for the cells that the RTL instantiates (clock
# gates and the test mux), and nothing else may take it.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFLQN* DHLx* DLLx* *_ASAP7_75t_R
export PRE_FLOORPLAN_TCL = $(GRADE_DIR)/floorplan_pre.tcl

# PLACEMENT
# The tree and the hold repair add about 16% to the placed cells, and their wires, so global placement swells cells
# until routing demand is at most 80% of capacity, not the default 100%. At 90% one gcell edge still overflowed.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.8

# CLOCK TREES
# The axi_clk branch is delayed behind its divider gate (grade_1g/cts_post.tcl), see the flow note's section on
# axi_clk_out in shift.
export POST_CTS_TCL          = $(GRADE_DIR)/cts_post.tcl
export AXI_CLOCK_DELAY_CELLS = BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(GRADE_DIR)/route_pre.tcl

# POWER GRID
include $(GRADE_DIR)/pdn.mk
