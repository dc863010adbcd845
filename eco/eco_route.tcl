# Routing of the functional patch: the nets that the patch touched lose their wires and are routed again, in the
# global router's incremental mode and then by the detailed router. tx1_clk is routed again too, clear of the east die
# edge. The stage fails on router violations, unrouted nets or antenna violations.
source $::env(SCRIPTS_DIR)/util.tcl
if {[info exists ::env(PLATFORM_TCL)]} {
    source $::env(PLATFORM_TCL)
}
read_db $::env(ECO_IN_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
source $::env(FASTROUTE_TCL)

proc fail {text} {
    error "eco_route: $text"
}

set handle [open $::env(ECO_TOUCHED)]
set touched [split [string trim [read $handle]] \n]
close $handle

# EDGE KEEP-OUT
# The east edge abuts the next block's west edge in the chip. The nets that run along it on ECO_EDGE_LAYERS within
# ECO_EDGE_KEEPOUT um (ECO_EDGE_NETS, found in the start DEF) are routed again with those layers blocked there, so
# that only the pins and their stubs on M4 reach the edge. The blockage is removed after routing.
set keepout [expr {round($::env(ECO_EDGE_KEEPOUT) * $dbu)}]
lassign [list [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]] \
    die_x0 die_y0 die_x1 die_y1
set blockages {}
foreach layer $::env(ECO_EDGE_LAYERS) {
    set routing_layer [$tech findLayer $layer]
    if {$routing_layer eq "NULL"} { fail "no layer $layer" }
    lappend blockages [odb::dbObstruction_create $block $routing_layer [expr {$die_x1 - $keepout}] $die_y0 $die_x1 $die_y1]
}
foreach name $::env(ECO_EDGE_NETS) {
    if {$name ni $touched} { lappend touched $name }
}

# INCREMENTAL ROUTING
# A net becomes new work for the global router when one of its pins is taken off and put back.
global_route -start_incremental
set rerouted {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set iterms [$net getITerms]
    if {[llength $iterms] > 0} {
        set iterm [lindex $iterms 0]
        $iterm disconnect
        $iterm connect $net
    }
    lappend rerouted $name
}
global_route -end_incremental
set route_args [expr {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ? $::env(DETAILED_ROUTE_ARGS) : "-verbose 1"}]
detailed_route -output_drc $::env(ECO_ROUTE_DRC) {*}$route_args

foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}
if {![file exists $::env(ECO_ROUTE_DRC)]} {
    fail "the router wrote no violation report"
}
set report [open $::env(ECO_ROUTE_DRC)]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
if {$violations > 0} {
    fail "the router left $violations violations, listed in [file tail $::env(ECO_ROUTE_DRC)]"
}
if {![design_is_routed]} {
    fail "nets left unrouted"
}
set antennas [check_antennas]
if {$antennas > 0} {
    fail "$antennas antenna violations"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set out [open $::env(ECO_ROUTE_REPORT) w]
puts $out "Patch routing on [file tail $::env(ECO_IN_DB)]: [llength $rerouted] nets routed again, router violations\
 $violations, antenna violations $antennas"
puts $out "East edge keep-out of $::env(ECO_EDGE_KEEPOUT) um on $::env(ECO_EDGE_LAYERS) while routing $::env(ECO_EDGE_NETS)"
foreach name $rerouted {
    puts $out "  rerouted $name"
}
close $out
orfs_write_db $::env(ECO_ROUTED_DB)
