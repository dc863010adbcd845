set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster $::env(TRUNK_BUFFER)]
set halo [expr {round(2.0 * $dbu)}]

# TRUNK ENDS
# The trunk runs straight north from the core_clk pin to the clock gates at the centre. Its first buffer stands just
# north of the macro that the pin lies over, since the stretch across the macro can only be routed above it.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

set gates {}
foreach inst [$block getInsts] {
    if {[string match {u_clock_reset.u_gate_*.u_icg} [$inst getName]]} {
        lappend gates $inst
    }
}
if {[llength $gates] != 5} {
    error "clock_trunk: found [llength $gates] clock gates, not the four regional gates and the axi_clk divider"
}
set gate_y [expr {[tcl::mathop::+ {*}[lmap gate $gates {lindex [$gate getLocation] 1}]] / 5}]
set gate_x [expr {[tcl::mathop::+ {*}[lmap gate $gates {lindex [$gate getLocation] 0}]] / 5}]

set south_y [expr {[[$block getCoreArea] yMin] + $halo}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] - $halo <= $pin_x && $pin_x <= [$box xMax] + $halo &&
        [$box yMin] <= $south_y} {
        set south_y [expr {max($south_y, [$box yMax] + $halo)}]
    }
}

# TRUNK
# Two buffers: one north of the macro and one beside the gates. Every load of core_clk moves behind the second,
# whose net is the root of the ungated branch and feeds the five gates.
set clock_net [$block findNet core_clk]
set loads [$clock_net getITerms]

set south_net [odb::dbNet_create $block core_clk_trunk_south]
set centre_net [odb::dbNet_create $block core_clk_trunk]
$south_net setSigType CLOCK
$centre_net setSigType CLOCK

set south [odb::dbInst_create $block $trunk_master core_clk_trunk_south_buffer]
set centre [odb::dbInst_create $block $trunk_master core_clk_trunk_buffer]
$south setLocation $pin_x $south_y
$centre setLocation $gate_x [expr {$gate_y - 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach buffer [list $south $centre] {
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
}

foreach iterm $loads {
    $iterm disconnect
    $iterm connect $centre_net
}
[$south findITerm A] connect $clock_net
[$south findITerm Y] connect $south_net
[$centre findITerm A] connect $south_net
[$centre findITerm Y] connect $centre_net
set_dont_touch [get_cells {core_clk_trunk_south_buffer core_clk_trunk_buffer}]

puts [format "Clock trunk: core_clk at %.2f um, buffers at %.2f %.2f and %.2f %.2f um, %d loads" \
    [expr {double($pin_x) / $dbu}] [expr {double($pin_x) / $dbu}] [expr {double($south_y) / $dbu}] \
    [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}] [llength $loads]]
detailed_placement

# MACRO CLOCK PINS
# The tree builder put the SRAMs on a branch of their own, about 140 ps ahead of the registers. Their clock pins are
# taken off before the tree is built, and POST_CTS_TCL gives each macro a leaf of the register tree.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[string match *clk [[$iterm getMTerm] getName]] && $net ne "NULL"} {
            lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
}
puts "Clock pins of [llength $::macro_clock_pins] macro ports held back from the tree"

# TREE
# The trees are built from the clock ports through the trunk, so that the branches behind the gates are balanced
# against the ungated branch. The trunk buffers are kept as placed.
set ::env(CTS_ARGS) [concat -sink_clustering_enable -repair_clock_nets -buf_list [list $::env(CTS_BUFFERS)] \
    -root_buf $::env(CTS_ROOT_BUFFER) $::env(CTS_TREE_ARGS)]
