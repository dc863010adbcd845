# Hand-off views of the routed block at one corner. Each corner is written in a session of its own, because with
# several corners loaded the fast view takes the slow clock-to-output delays.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# CONSTRAINTS
# The hand-off func constraints without the driving cell on the inputs, since the timing model would add its delay
# to every arc. The parasitics are the hand-off extraction, as sign-off reads them.
read_sdc $::env(VIEWS_SDC)
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# TIMING MODEL
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib

# ABSTRACT AND NETLIST
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
    write_verilog $::env(VIEWS_DIR)/$::env(DESIGN_NAME).v
}
