# GROUP CONTENTS
# Label, master and the tie net of the inputs. The flop's data input is tied and its SI and SE join the chains, so
# that a metal change rewires only its data input.
set ::spare_cells {
    invx1_0 INVx1_ASAP7_75t_L   low
    invx1_1 INVx1_ASAP7_75t_L   low
    invx2_0 INVx2_ASAP7_75t_L   low
    bufx2_0 BUFx2_ASAP7_75t_L   low
    bufx2_1 BUFx2_ASAP7_75t_L   low
    nand2_0 NAND2x1_ASAP7_75t_L high
    nand2_1 NAND2x1_ASAP7_75t_L high
    nor2_0  NOR2x1_ASAP7_75t_L  low
    nor2_1  NOR2x1_ASAP7_75t_L  low
    aoi21_0 AOI21x1_ASAP7_75t_L low
    oai21_0 OAI21x1_ASAP7_75t_L high
    xor2_0  XOR2x1_ASAP7_75t_L  low
    tiehi   TIEHIx1_ASAP7_75t_L {}
    tielo   TIELOx1_ASAP7_75t_L {}
    flop    SDFHx1_ASAP7_75t_L  low
}
set ::spare_regions {queues shaper sched fetch ungated axi tx0 tx1 ref}
set ::spare_share 0.01          ;# of the standard cells
set ::spare_range {500 700}     ;# spare cells in all

# KEEP-OUTS
set ::spare_east_strip_um 0.12  ;# as grade_1g/route_pre.tcl closes it
set ::spare_macro_halo_um 2.0   ;# MACRO_ROWS_HALO_X and _Y
set ::spare_pin_rows_um 2.7     ;# ten rows inside the core edge

# Boxes (name x0 y0 x1 y1, database units) that no spare may touch, each grown by margin_um: the east strip, each
# macro with its halo, the placement blockages, and the pin rows, a band inside the core along the pins of each edge.
proc spare_keepouts {block margin_um} {
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {round($margin_um * $dbu)}]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set boxes {}
    lappend boxes [list east_strip [expr {[$die xMax] - round($::spare_east_strip_um * $dbu)}] [$die yMin] \
        [$die xMax] [$die yMax]]

    set halo [expr {round($::spare_macro_halo_um * $dbu)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list "halo [$inst getName]" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set depth [expr {round($::spare_pin_rows_um * $dbu)}]
    set spans [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
            set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
            set along [expr {$edge in {west east} ? $y : $x}]
            if {[dict exists $spans $edge]} {
                lassign [dict get $spans $edge] low high
                dict set spans $edge [list [expr {min($low, $along)}] [expr {max($high, $along)}]]
            } else {
                dict set spans $edge [list $along $along]
            }
        }
    }
    dict for {edge span} $spans {
        lassign $span low high
        set low [expr {$low - $depth}]
        set high [expr {$high + $depth}]
        switch $edge {
            west  { lappend boxes [list "pin rows west" [$core xMin] $low [expr {[$core xMin] + $depth}] $high] }
            east  { lappend boxes [list "pin rows east" [expr {[$core xMax] - $depth}] $low [$core xMax] $high] }
            south { lappend boxes [list "pin rows south" $low [$core yMin] $high [expr {[$core yMin] + $depth}]] }
            north { lappend boxes [list "pin rows north" $low [expr {[$core yMax] - $depth}] $high [$core yMax]] }
        }
    }
    return [lmap box $boxes {
        lassign $box name x0 y0 x1 y1
        list $name [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
    }]
}

# The keep-out that a box (x0 y0 x1 y1) touches, or ""
proc spare_conflict {keepouts x0 y0 x1 y1} {
    foreach keepout $keepouts {
        lassign $keepout name kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
            return $name
        }
    }
    return ""
}

# CLOCK REGIONS
# The clock net that a region's flop takes before the tree is built
proc spare_clock_net {block region} {
    if {$region in {queues shaper sched fetch axi}} {
        set gate [$block findInst "u_clock_reset.u_gate_$region.u_icg"]
        if {$gate eq "NULL"} {
            error "spares: no clock gate u_clock_reset.u_gate_$region.u_icg"
        }
        set net [[$gate findITerm GCLK] getNet]
    } else {
        set net [$block findNet [dict get {ungated core_clk tx0 tx0_clk tx1 tx1_clk ref ref_clk} $region]]
    }
    if {$net eq "NULL"} {
        error "spares: no clock net for region $region"
    }
    return $net
}

# Registers and macros take the branch of the clock network that they lie behind, as in flow/picture.tcl, and a logic
# cell takes the region of the registers that it feeds, found backwards from them level by level.
proc spare_regions_of {block} {
    set region [dict create]
    set tree [dict create]
    set stack {}
    foreach {root name} {core_clk ungated tx0_clk tx0 tx1_clk tx1 ref_clk ref} {
        lappend stack [list [$block findNet $root] $name]
    }
    while {[llength $stack]} {
        lassign [lindex $stack end] net name
        set stack [lrange $stack 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(ICG|BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                dict set tree $inst 1
                set next $name
                regexp {^u_clock_reset\.u_gate_([a-z]+)\.u_icg$} [$inst getName] -> next
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend stack [list [$out getNet] $next]
                    }
                }
            } else {
                dict set region $inst $name
            }
        }
    }

    set level [dict keys $region]
    while {[llength $level]} {
        set next_level {}
        foreach inst $level {
            set name [dict get $region $inst]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    continue
                }
                set source [$driver getInst]
                set master [$source getMaster]
                if {[dict exists $region $source] || [dict exists $tree $source] || [$master isBlock] ||
                    [$master getType] ne "CORE"} {
                    continue
                }
                dict set region $source $name
                lappend next_level $source
            }
        }
        set level $next_level
    }
    return $region
}

# GROUP CENTRES
# A region's cells are counted in square bins, and its densest bins that hold 80% of them make its area, which leaves
# out the few cells that placement drew far from the rest. k-means over those bins, weighted by their cells and
# started from bins chosen greedily by weight and distance, so that every run gives the same groups, splits the area.
# Each group is centred on the mean cell of the bin nearest its cluster's centre that no other group took, so that
# it lies among the region's own cells.
proc spare_centres {points count bin} {
    set bins [dict create]
    foreach point $points {
        lassign $point x y
        set key [expr {int($x / $bin)}],[expr {int($y / $bin)}]
        if {[dict exists $bins $key]} {
            lassign [dict get $bins $key] cells sum_x sum_y
        } else {
            lassign {0 0.0 0.0} cells sum_x sum_y
        }
        dict set bins $key [list [incr cells] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    }
    set dense {}
    set kept 0
    foreach entry [lsort -integer -decreasing -index 1 [lmap {key value} $bins {list $key [lindex $value 0]}]] {
        lassign [dict get $bins [lindex $entry 0]] cells sum_x sum_y
        lappend dense [list [expr {$sum_x / $cells}] [expr {$sum_y / $cells}] $cells]
        incr kept $cells
        if {$kept >= 0.8 * [llength $points]} {
            break
        }
    }

    if {[llength $dense] < $count} {
        error "spares: [llength $dense] bins of cells for $count groups"
    }
    set centres [list [lrange [lindex $dense 0] 0 1]]
    while {[llength $centres] < $count} {
        set best ""
        set best_score -1.0
        foreach entry $dense {
            lassign $entry x y weight
            set nearest Inf
            foreach centre $centres {
                lassign $centre cx cy
                set nearest [expr {min($nearest, ($x - $cx) ** 2 + ($y - $cy) ** 2)}]
            }
            if {$weight * $nearest > $best_score} {
                set best [list $x $y]
                set best_score [expr {$weight * $nearest}]
            }
        }
        lappend centres $best
    }

    for {set round 0} {$round < 50} {incr round} {
        set sums [lrepeat [llength $centres] {0.0 0.0 0}]
        foreach entry $dense {
            lassign $entry x y weight
            set owner 0
            set owner_distance Inf
            set index 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
                if {$distance < $owner_distance} {
                    set owner $index
                    set owner_distance $distance
                }
                incr index
            }
            lassign [lindex $sums $owner] sx sy total
            lset sums $owner [list [expr {$sx + $weight * $x}] [expr {$sy + $weight * $y}] [expr {$total + $weight}]]
        }
        set moved {}
        foreach sum $sums centre $centres {
            lassign $sum sx sy total
            if {$total} {
                set centre [list [expr {$sx / $total}] [expr {$sy / $total}]]
            }
            lappend moved $centre
        }
        if {$moved eq $centres} {
            break
        }
        set centres $moved
    }

    set anchors {}
    foreach centre $centres {
        lassign $centre cx cy
        set anchor ""
        set anchor_distance Inf
        foreach entry $dense {
            lassign $entry x y
            set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
            if {$distance < $anchor_distance && [list $x $y] ni $anchors} {
                set anchor [list $x $y]
                set anchor_distance $distance
            }
        }
        lappend anchors $anchor
    }
    return $anchors
}

# FREE SITES
# Cell area by bin of one row and ten sites, from the cells as global placement left them
proc spare_occupancy {block} {
    global spare_bins
    array unset spare_bins
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set ::spare_grid [list [$core xMin] [$core yMin] [expr {10 * $site_width}] $row_height]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        spare_occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

proc spare_occupy {x0 y0 x1 y1} {
    global spare_bins
    lassign $::spare_grid grid_x grid_y bin_width bin_height
    for {set column [expr {($x0 - $grid_x) / $bin_width}]} {$column * $bin_width + $grid_x < $x1} {incr column} {
        set left [expr {max($x0, $grid_x + $column * $bin_width)}]
        set right [expr {min($x1, $grid_x + ($column + 1) * $bin_width)}]
        for {set row [expr {($y0 - $grid_y) / $bin_height}]} {$row * $bin_height + $grid_y < $y1} {incr row} {
            set bottom [expr {max($y0, $grid_y + $row * $bin_height)}]
            set top [expr {min($y1, $grid_y + ($row + 1) * $bin_height)}]
            if {$right > $left && $top > $bottom} {
                set key $column,$row
                if {![info exists spare_bins($key)]} {
                    set spare_bins($key) 0.0
                }
                set spare_bins($key) [expr {$spare_bins($key) + double($right - $left) * ($top - $bottom)}]
            }
        }
    }
}

# Row segments by origin y: x0 x1 orientation
proc spare_rows {block} {
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    return $rows
}

# The row segment at y that holds x0 to x1, or ""
proc spare_row_at {rows y x0 x1} {
    if {[dict exists $rows $y]} {
        foreach segment [dict get $rows $y] {
            lassign $segment row_x0 row_x1
            if {$row_x0 <= $x0 && $x1 <= $row_x1} {
                return $segment
            }
        }
    }
    return ""
}

# INSERTION
proc insert_spares {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} {
        error "spares: no scan_en net"
    }

    # Groups per region, by largest remainder and at least one each
    set region [spare_regions_of $block]
    set members [dict create]
    set standard 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        incr standard
        if {[dict exists $region $inst]} {
            set box [$inst getBBox]
            dict lappend members [dict get $region $inst] \
                [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
    }
    set per_group [expr {[llength $::spare_cells] / 3}]
    set total_groups [expr {round($::spare_share * $standard / $per_group)}]
    set assigned 0
    foreach name $::spare_regions {
        if {![dict exists $members $name]} {
            error "spares: region $name has no cells"
        }
        incr assigned [llength [dict get $members $name]]
    }
    set groups [dict create]
    set remainders {}
    foreach name $::spare_regions {
        set quota [expr {double($total_groups) * [llength [dict get $members $name]] / $assigned}]
        dict set groups $name [expr {max(1, int($quota))}]
        lappend remainders [list $name [expr {$quota - int($quota)}]]
    }
    foreach entry [lsort -real -decreasing -index 1 $remainders] {
        if {[tcl::mathop::+ {*}[dict values $groups]] >= $total_groups} {
            break
        }
        dict incr groups [lindex $entry 0]
    }
    set cell_count [expr {[tcl::mathop::+ {*}[dict values $groups]] * $per_group}]
    lassign $::spare_range fewest most
    if {$cell_count < $fewest || $cell_count > $most} {
        error "spares: $cell_count spare cells for $standard standard cells, outside $fewest to $most"
    }

    # Group layout: cells in two rows, the widest first, each into the shorter row
    set widths {0 0}
    set layout {}
    set masters [dict create]
    foreach {label master_name tie} $::spare_cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        dict set masters $label $master
        lappend layout [list $label [$master getWidth]]
    }
    set rows_of {}
    foreach entry [lsort -integer -decreasing -index 1 $layout] {
        lassign $entry label width
        set row [expr {[lindex $widths 1] < [lindex $widths 0]}]
        lappend rows_of [list $label $row [lindex $widths $row]]
        lset widths $row [expr {[lindex $widths $row] + $width}]
    }
    set footprint [tcl::mathfunc::max {*}$widths]

    spare_occupancy $block
    set rows [spare_rows $block]
    lassign $::spare_grid grid_x grid_y bin_width row_height
    set columns [expr {($footprint + $bin_width - 1) / $bin_width}]
    # Legalization and the later repairs move a spare by a micron or two, so the groups keep 2 um from the keep-outs.
    set keepouts [spare_keepouts $block 2.0]
    set reach [expr {round(3.0 * $dbu)}]
    set bin [expr {5.4 * $dbu}]

    set area 0.0
    foreach name $::spare_regions {
        set points [dict get $members $name]
        set count [dict get $groups $name]
        set index 0
        foreach centre [spare_centres $points $count $bin] {
            lassign $centre cx cy

            # Nearest free footprint to the centre, on two rows and clear of the keep-outs, by least cell area
            set best ""
            for {set ring 1} {$best eq "" && $ring <= 4} {incr ring} {
                set span [expr {$ring * $reach}]
                set column_0 [expr {int(($cx - $span - $grid_x) / $bin_width)}]
                set column_1 [expr {int(($cx + $span - $grid_x) / $bin_width)}]
                set row_0 [expr {max(0, int(($cy - $span - $grid_y) / $row_height))}]
                set row_1 [expr {int(($cy + $span - $grid_y) / $row_height)}]
                for {set row $row_0} {$row <= $row_1} {incr row} {
                    set y [expr {$grid_y + $row * $row_height}]
                    for {set column $column_0} {$column <= $column_1} {incr column} {
                        set x [expr {$grid_x + $column * $bin_width}]
                        set x1 [expr {$x + $columns * $bin_width}]
                        if {[spare_row_at $rows $y $x $x1] eq "" ||
                            [spare_row_at $rows [expr {$y + $row_height}] $x $x1] eq "" ||
                            [spare_conflict $keepouts $x $y $x1 [expr {$y + 2 * $row_height}]] ne ""} {
                            continue
                        }
                        set used 0.0
                        for {set step 0} {$step < $columns} {incr step} {
                            foreach key [list [expr {$column + $step}],$row [expr {$column + $step}],[expr {$row + 1}]] {
                                if {[info exists ::spare_bins($key)]} {
                                    set used [expr {$used + $::spare_bins($key)}]
                                }
                            }
                        }
                        set distance [expr {hypot($x + $footprint / 2.0 - $cx, $y + $row_height - $cy)}]
                        if {$best eq "" || $used < [lindex $best 0] ||
                            ($used == [lindex $best 0] && $distance < [lindex $best 1])} {
                            set best [list $used $distance $x $y]
                        }
                    }
                }
            }
            if {$best eq ""} {
                error [format "spares: no free rows near %.2f %.2f um for region %s" \
                    [expr {$cx / $dbu}] [expr {$cy / $dbu}] $name]
            }
            lassign $best used distance x y

            # Cells, tie nets and connections
            set group "${name}_$index"
            set nets [dict create]
            foreach tie {high low} {
                dict set nets $tie [odb::dbNet_create $block "spare_${group}_$tie"]
            }
            set created {}
            foreach entry $rows_of {
                lassign $entry label row offset
                set inst [odb::dbInst_create $block [dict get $masters $label] "spare_${group}_$label"]
                set row_y [expr {$y + $row * $row_height}]
                lassign [spare_row_at $rows $row_y $x [expr {$x + $footprint}]] row_x0 row_x1 orient
                $inst setOrient $orient
                $inst setLocation [expr {$x + $offset}] $row_y
                $inst setPlacementStatus PLACED
                lappend created $label $inst
            }
            foreach {label master_name tie} $::spare_cells {
                set inst [dict get $created $label]
                set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
                if {$label eq "tiehi"} {
                    [$inst findITerm H] connect [dict get $nets high]
                } elseif {$label eq "tielo"} {
                    [$inst findITerm L] connect [dict get $nets low]
                } elseif {$label eq "flop"} {
                    [$inst findITerm D] connect [dict get $nets $tie]
                    [$inst findITerm CLK] connect [spare_clock_net $block $name]
                    [$inst findITerm SE] connect $scan_enable
                } else {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect [dict get $nets $tie]
                        }
                    }
                }
            }

            # The tree builder reconnects the flop's clock pin, so only the gates and ties are held.
            dict for {label inst} $created {
                if {$label ne "flop"} {
                    $inst setDoNotTouch 1
                }
            }
            dict for {tie net} $nets {
                $net setDoNotTouch 1
            }
            spare_occupy $x $y [expr {$x + $footprint}] [expr {$y + 2 * $row_height}]
            puts [format "Spare group %s: %d cells at %.2f %.2f um" $group $per_group [expr {double($x) / $dbu}] \
                [expr {double($y) / $dbu}]]
            incr index
        }
    }
    foreach name $::spare_regions {
        puts [format "Spares in %s: %d groups for %d cells" $name [dict get $groups $name] \
            [llength [dict get $members $name]]]
    }
    puts [format "Spares: %d groups, %d cells, %.2f um2, for %d standard cells" \
        [tcl::mathop::+ {*}[dict values $groups]] $cell_count $area $standard]
}
