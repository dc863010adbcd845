FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
export DESIGN_NAME     = harwich_dss
export DESIGN_NICKNAME = harwich_dss
export PLATFORM        = asap7
export SDC_FILE        = $(PROJECT_DIR)/constraints/func.sdc
export NUM_CORES       = 8

# LIBRARIES
# The first Vt gives the clock buffers, taps and fill. SLVT must stay under a quarter of the cells.
export ASAP7_USE_VT = LVT RVT SLVT
MACROS = fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner serves only the hand-off views.
export TYP_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin. The platform sets this list after this file, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFLQN* DHLx* DLLx*

# FLOORPLAN
# The outline was fixed at RTL freeze and is derived in the specification's floorplan section. The floorplan check
# holds the frozen netlist to 54% of this core.
export DIE_AREA            = 0 0 196.83 131.22
export CORE_AREA           = 1.62 1.08 195.21 130.14
export OUTLINE_UTILIZATION = 54
export MACRO_CHANNEL       = 18
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/check_grid.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# POWER GRID
# The straps below the M9 pins (flow/pdn.tcl) as released, each an add_pdn_stripe option list. A speed grade sets
# its own in a make include, and PDN_EXTRA_TCL may name a script of further grid rules.
export PDN_M5_STRAPS = -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
export PDN_M6_STRAPS = -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
export PDN_M7_STRAPS = -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
export PDN_M8_STRAPS = -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
export PDN_EXTRA_TCL =

# Synchronizer flops stay plain flops and out of the scan chains.
export SCAN_EXCLUDE = *.stage1_q* *.stage2_q* u_clock_reset.u_rst_*

# PARASITICS, every stage from placement on
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# PLACEMENT
# Wide logic of the scheduler gathers in the LLID state region, so the placer spreads cells more and aims at 80% of
# the routing capacity. At 0.65 and the default aim, global routing ended 566 tracks over its capacity there.
export PLACE_DENSITY         = 0.60
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.8
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/clock_gates.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/check_place.tcl

# SCAN STITCH
export SCAN_BUFFER     = BUFx2_ASAP7_75t_L
export SCAN_CHAIN_FILE = $(WORK_HOME)/scan_chains.tsv

# CLOCK TREES
# The repair after the tree runs in POST_CTS_TCL, once the constraints are read with the tree built.
# The trunk and the trees take SLVT buffers, since LVT with the macros on the nearest leaves gave 353 ps of insertion.
export TRUNK_BUFFER           = BUFx12f_ASAP7_75t_SL
export CTS_BUFFERS            = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ROOT_BUFFER        = BUFx16f_ASAP7_75t_SL
export MACRO_CLOCK_BUFFER     = BUFx12f_ASAP7_75t_SL
export CTS_TREE_ARGS         ?=
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export FORWARD_CLOCK_BUFFER   = BUFx12f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC               = $(PROJECT_DIR)/constraints/func.sdc

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl
# The kit's fakeram and fakeregfile macros have no layout, so they stay empty cells in the GDS.
export GDS_ALLOW_EMPTY = fake.*

# TIMING REPAIR
export HOLD_SLACK_MARGIN  = 20
export SETUP_SLACK_MARGIN = 0

# POST-ROUTE ECO
# Forwarded clock ports are not padded, and their slack is left to sign-off. The hold repair's further options are
# set with the tools.
export SHIFT_SDC            = $(PROJECT_DIR)/constraints/shift.sdc
export ECO_FORWARDED_CLOCKS = axi_clk_out
export ECO_HOLD_ARGS       ?=
