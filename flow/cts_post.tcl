# MACRO CLOCK LEAVES
set block [ord::get_db_block]

# Nets of a clock network that drive sinks, walked down through buffers and inverters

proc leaf_nets {net} {
    set leaves {}
    set drives_sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]

        # A clock gate's net is not a register leaf, because the tree places the gate early to balance what lies
        # behind it. A macro hung there would be clocked ahead of the registers.
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
            continue
        }
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend leaves {*}[leaf_nets [$out getNet]]
                }
            }
        } else {
            set drives_sinks 1
        }
    }
    if {$drives_sinks} {
        lappend leaves $net
    }
    return $leaves
}

# Each macro takes a leaf buffer of its own, fed from the net of the leaf driver nearest to its clock pin and placed
# beside that driver, so that its clock arrives with the registers'. Only that buffer's wire runs to the macro, and the
# other leaves keep their load. Both clock pins of a two-port macro on one clock share it. A copy of the nearest
# driver was too weak where that driver is a BUFx4: it drove the two 25 fF pins of the GATE queue with 114 ps of slew
# and clocked the macro 55 ps after the registers of its branch.
set macro_leaves [dict create]
foreach record $::macro_clock_pins {
    lassign $record inst_name pin_name net_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set key "$inst_name $net_name"
    if {![dict exists $macro_leaves $key]} {
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        set nearest_distance 0
        foreach leaf [leaf_nets [$block findNet $net_name]] {
            set driver [$leaf getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest [$driver getInst]
                set nearest_distance $distance
            }
        }
        if {$nearest eq ""} {
            error "cts_post: no leaf of $net_name for $inst_name/$pin_name"
        }
        set index [dict size $macro_leaves]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)] "clkbuf_macro_$index"]
        set leaf [odb::dbNet_create $block "clknet_macro_$index"]
        $leaf setSigType CLOCK
        $buffer setSourceType TIMING
        $buffer setLocation {*}[$nearest getLocation]
        $buffer setPlacementStatus PLACED
        foreach input [$nearest getITerms] {
            if {[$input isInputSignal]} {
                [$buffer findITerm [[$input getMTerm] getName]] connect [$input getNet]
            }
        }
        foreach output [$buffer getITerms] {
            if {[$output isOutputSignal]} {
                $output connect $leaf
            }
        }
        dict set macro_leaves $key $leaf
        puts "Macro clock leaf $index for $inst_name on $net_name, beside [$nearest getName]"
    }
    $iterm connect [dict get $macro_leaves $key]
}
detailed_placement

# FORWARDED CLOCK DRIVER
# axi_clk_out takes its clock from an axi_clk leaf through its port buffer, and the AXI budgets count from the mean
# clock of the AXI registers. Behind a BUFx3 the pin lay 37.8 ps after that mean at SS on layout N7, against 30 ps,
# and 30.3 ps behind a BUFx6f, so the buffer is upsized ahead of the repair and kept from it.
set forward_driver [[[$block findNet axi_clk_out] getFirstOutput] getInst]
$forward_driver swapMaster [[ord::get_db] findMaster $::env(FORWARD_CLOCK_BUFFER)]
set_dont_touch [get_cells [$forward_driver getName]]
puts "Forwarded clock: [$forward_driver getName] is now $::env(FORWARD_CLOCK_BUFFER)"

# PORT BUDGETS AFTER THE TREE
# The constraints are read again with the tree built, so that port delays count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
