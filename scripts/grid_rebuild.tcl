source [file join [file dirname [info script]] .. flow kit_views.tcl]
read_kit_lefs
read_def $::env(GRID_START_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {text} {
    error "grid_rebuild: $text"
}

proc pin_shapes {block} {
    set shapes {}
    foreach net {VDD VSS} {
        foreach bterm [[$block findNet $net] getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend shapes [list $net [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return [lsort $shapes]
}

# Stripe shapes by net, layer and width, for the strap counts
proc strap_counts {block} {
    set counts [dict create]
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
                    continue
                }
                dict incr counts "$net [[$box getTechLayer] getName] [expr {min([$box getDX], [$box getDY])}]"
            }
        }
    }
    return $counts
}

# START LAYOUT
set pins_before [pin_shapes $block]
if {[llength $pins_before] == 0} {
    fail "the start layout has no supply pins"
}
set straps_before [strap_counts $block]

# SUPPLY WIRING AND PINS REMOVED
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    foreach wire [$supply getSWires] {
        odb::dbSWire_destroy $wire
    }
    foreach bterm [$supply getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}

# NEW GRID
source $::env(PDN_TCL)
pdngen

# The chip continues the M9 straps, so the pins must be exactly those of the start layout.
set pins_after [pin_shapes $block]
if {$pins_after ne $pins_before} {
    fail "the supply pins differ from the start layout's ([llength $pins_after] shapes against [llength $pins_before])"
}
puts "grid_rebuild: [llength $pins_after] supply pin shapes on M9, as in the start layout"

set straps_after [strap_counts $block]
foreach key [lsort [dict keys [dict merge $straps_before $straps_after]]] {
    lassign $key net layer width
    set before [expr {[dict exists $straps_before $key] ? [dict get $straps_before $key] : 0}]
    set after [expr {[dict exists $straps_after $key] ? [dict get $straps_after $key] : 0}]
    puts [format "grid_rebuild: %s %s width %.3f um: %d straps, %d before" $net $layer [expr {double($width) / $dbu}] \
        $after $before]
}

# GRID CHECK
# As after the floorplan, then with every placed cell
source $::env(POST_PDN_TCL)
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(GRID_DIR)/grid.odb
write_def $::env(GRID_DIR)/grid.def
puts "grid_rebuild: grid written to $::env(GRID_DIR)/grid.def"
