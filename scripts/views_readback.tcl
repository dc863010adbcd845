source $::env(KIT_VIEWS_SCRIPT)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)

foreach library [kit_liberty $corner] { read_liberty $library }
read_verilog [expr {[info exists ::env(READBACK_NETLIST)] ? $::env(READBACK_NETLIST) : "$views/$design.v"}]
link_design $design
read_spef $::env(READBACK_SPEF)
read_sdc [expr {[info exists ::env(READBACK_SDC)] ? $::env(READBACK_SDC) : "$views/${design}_$mode.sdc"}]

# Ties and unconnected outputs have no wires, about 1% of the drivers. Many more mean that the SPEF belongs to
# another netlist.
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> missing]} { error "views_readback: no annotation count" }
if {$missing > 0.05 * [llength [get_nets *]]} { error "views_readback: $missing drivers without parasitics" }

# SLACK, in the libraries' ps
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "views_readback %s %s setup_ns %.6f hold_ns %.6f unannotated %d" $mode $corner \
    [expr {$setup / 1000.0}] [expr {$hold / 1000.0}] $missing]
