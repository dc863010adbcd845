source $::env(KIT_VIEWS_SCRIPT)
set mode $::env(READBACK_MODE)

# LIBRARIES, one scene per corner as in the hand-off session, since the port budgets take the reference pin nearest
# the mean clock arrival at all three corners
read_kit_lefs
set corners {slow SS typ TT fast FF}
define_corners {*}[dict keys $corners]
dict for {name tag} $corners {
    foreach library [kit_liberty $tag] { read_liberty -corner $name $library }
}
read_def $::env(READBACK_DEF)

# PARASITICS, extracted anew with the kit's rules
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef $::env(READBACK_WORK)/fresh_${mode}.spef
write_spef $spef
foreach name [dict keys $corners] {
    read_spef -corner $name $spef
}

# CONSTRAINTS, the repository's own, sourced at the top level as the hand-off script does
set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/$mode.sdc
set_propagated_clock [all_clocks]

# TIMING VIEWS
# The netlist, parasitics and constraints are timed by the same timer as the views' read-back, because this
# session's timer gives the generated axi_clk another insertion delay.
set stem $::env(READBACK_WORK)/fresh_${mode}
write_verilog $stem.v
write_sdc -no_timestamp $stem.sdc
puts "views_fresh $mode wrote $stem.v $spef $stem.sdc"
