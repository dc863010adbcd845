set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center_of {object dbu} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Source of a scan input, back through buffers and inverters: {port NAME}, {flop INST} or {other TEXT}
proc scan_source {net} {
    for {set step 0} {$step < 32} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list other "undriven net [$net getName]"]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
            return [list flop [$inst getName]]
        }
        if {![regexp {^(BUF|HB|INV)} $master]} {
            return [list other "$master [$inst getName]"]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list other "no source within 32 cells of [$net getName]"]
}

# Names of POINTS, each {name x y}, along a short path from START to FINISH: nearest neighbour, then 2-opt with
# both ends held
proc short_path {points start finish} {
    set left $points
    set here $start
    set nodes [list $start]
    set names [list {}]
    while {[llength $left]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach point $left {
            set step [distance $here [lrange $point 1 2]]
            if {$step < $best_distance} {
                set best $index
                set best_distance $step
            }
            incr index
        }
        set here [lrange [lindex $left $best] 1 2]
        lappend nodes $here
        lappend names [lindex $left $best 0]
        set left [lreplace $left $best $best]
    }
    lappend nodes $finish
    lappend names {}

    set last [expr {[llength $nodes] - 1}]
    for {set pass 0} {$pass < 50} {incr pass} {
        set improved 0
        for {set i 0} {$i < $last - 2} {incr i} {
            set a [lindex $nodes $i]
            set b [lindex $nodes [expr {$i + 1}]]
            for {set j [expr {$i + 2}]} {$j < $last} {incr j} {
                set c [lindex $nodes $j]
                set d [lindex $nodes [expr {$j + 1}]]
                if {[distance $a $c] + [distance $b $d] < [distance $a $b] + [distance $c $d] - 1e-6} {
                    set first [expr {$i + 1}]
                    set nodes [lreplace $nodes $first $j {*}[lreverse [lrange $nodes $first $j]]]
                    set names [lreplace $names $first $j {*}[lreverse [lrange $names $first $j]]]
                    set b [lindex $nodes $first]
                    set improved 1
                }
            }
        }
        if {!$improved} {
            break
        }
    }
    return [lrange $names 1 end-1]
}

# Hops, hops between leaves and their length in um over a list of chains
proc hop_figures {chains leaf_of place_of} {
    set hops 0
    set crossing 0
    set length 0.0
    foreach members $chains {
        foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
            incr hops
            if {[dict get $leaf_of $from] ne [dict get $leaf_of $to]} {
                incr crossing
            }
            set length [expr {$length + [distance [dict get $place_of $from] [dict get $place_of $to]]}]
        }
    }
    list $hops $crossing $length
}

# CHAIN FILE
set chain_file [open $::env(SCAN_CHAIN_FILE)]
if {[gets $chain_file] ne "chain\tposition\tinstance\tclock"} {
    error "scan_leaf_order: $::env(SCAN_CHAIN_FILE) has no chain table header"
}
set clock_of [dict create]
set listed [dict create]
while {[gets $chain_file line] >= 0} {
    lassign [split $line \t] chain position name clock
    if {$clock eq "" || ![string is integer -strict $chain]} {
        error "scan_leaf_order: unreadable line in $::env(SCAN_CHAIN_FILE): $line"
    }
    dict set clock_of $name $clock
    dict lappend listed $clock $name
}
close $chain_file

# CHAINS AS STITCHED
# The netlist is walked back from every SI pin, and the chain file gives each flop its clock. The file may already
# hold the order of an earlier run of this step, so only its flops and clocks are held to the netlist.
set next_of [dict create]
set first_of [dict create]
set leaf_of [dict create]
set place_of [dict create]
set inst_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set input [$inst findITerm SI]
    if {[$input getNet] eq "NULL"} {
        error "scan_leaf_order: SI of $name is open"
    }
    lassign [scan_source [$input getNet]] kind source
    set source [string map {\\ {}} $source]
    if {$kind eq "port" && [regexp {^scan_in\[(\d+)\]$} $source -> chain]} {
        dict set first_of $chain $name
    } elseif {$kind eq "flop"} {
        if {[dict exists $next_of $source]} {
            error "scan_leaf_order: $source feeds the SI of both [dict get $next_of $source] and $name"
        }
        dict set next_of $source $name
    } else {
        error "scan_leaf_order: SI of $name comes from $kind $source"
    }
    if {![dict exists $clock_of $name]} {
        error "scan_leaf_order: scan flop $name is not in $::env(SCAN_CHAIN_FILE)"
    }

    # The leaf is the cell that drives the flop's clock pin: a leaf buffer of the tree, or a clock gate.
    set clock_net [[$inst findITerm CLK] getNet]
    set driver [expr {$clock_net eq "NULL" ? "NULL" : [$clock_net getFirstOutput]}]
    if {$driver eq "NULL"} {
        error "scan_leaf_order: clock pin of $name has no driver"
    }
    dict set leaf_of $name [[$driver getInst] getName]
    dict set place_of $name [center_of $inst $dbu]
    dict set inst_of $name $inst
}

set chains [dict create]
set chains_of [dict create]
foreach chain [lsort -integer [dict keys $first_of]] {
    set members {}
    set name [dict get $first_of $chain]
    while {$name ne ""} {
        if {[llength $members] > [dict size $clock_of]} {
            error "scan_leaf_order: chain $chain loops"
        }
        lappend members $name
        set name [expr {[dict exists $next_of $name] ? [dict get $next_of $name] : ""}]
    }
    set clock [dict get $clock_of [lindex $members 0]]
    foreach name $members {
        if {[dict get $clock_of $name] ne $clock} {
            error "scan_leaf_order: chain $chain holds $name of [dict get $clock_of $name] among flops of $clock"
        }
    }
    dict set chains $chain $members
    dict lappend chains_of $clock $chain
}
set chained 0
dict for {chain members} $chains {
    incr chained [llength $members]
}
if {$chained != [dict size $leaf_of]} {
    error "scan_leaf_order: [expr {[dict size $leaf_of] - $chained}] of [dict size $leaf_of] scan flops on no chain\
        from a scan_in port"
}
dict for {clock names} $listed {
    set stitched [concat {*}[lmap chain [dict get $chains_of $clock] {dict get $chains $chain}]]
    if {[lsort $names] ne [lsort $stitched]} {
        error "scan_leaf_order: the chains of $clock differ from $::env(SCAN_CHAIN_FILE)"
    }
}
if {[dict size $listed] != [dict size $chains_of]} {
    error "scan_leaf_order: chains on [dict keys $chains_of], the chain file lists [dict keys $listed]"
}

# SCAN-OUT BUFFERS
# Each scan output is driven through a buffer from the last QN of its chain. That buffer's input moves to the new
# last flop, and the buffer goes beside it, so that the long wire to the pin is the buffer's and not the flop's.
set outputs [dict create]
dict for {chain members} $chains {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "scan_leaf_order: scan_out\[$chain\] is not driven by a buffer"
    }
    set buffer [$driver getInst]
    lassign [scan_source [[$buffer findITerm A] getNet]] kind source
    if {$kind ne "flop" || [string map {\\ {}} $source] ne [lindex $members end]} {
        error "scan_leaf_order: scan_out\[$chain\] comes from $kind $source, not the last flop of its chain"
    }
    dict set outputs $chain $buffer
}

# ORDER BY LEAF
# Each clock's leaves are taken along a short path from its first scan input towards its last scan output, and the
# flops of a leaf along a short path from the flop before them towards the next leaf. The string is then cut into
# that clock's chains, as many as before and of equal length.
set order [dict create]
set leaf_counts [dict create]
dict for {clock indexes} $chains_of {
    set flops_of [dict create]
    foreach chain $indexes {
        foreach name [dict get $chains $chain] {
            dict lappend flops_of [dict get $leaf_of $name] $name
        }
    }
    dict set leaf_counts $clock [dict size $flops_of]

    set centroids {}
    dict for {leaf members} $flops_of {
        set xs [lmap name $members {lindex [dict get $place_of $name] 0}]
        set ys [lmap name $members {lindex [dict get $place_of $name] 1}]
        lappend centroids [list $leaf [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    set centroid_of [dict create]
    foreach centroid $centroids {
        dict set centroid_of [lindex $centroid 0] [lrange $centroid 1 2]
    }

    set start [center_of [$block findBTerm "scan_in\[[lindex $indexes 0]\]"] $dbu]
    set finish [center_of [$block findBTerm "scan_out\[[lindex $indexes end]\]"] $dbu]
    set leaves [short_path $centroids $start $finish]

    set string {}
    set here $start
    foreach leaf $leaves next [lrange $leaves 1 end] {
        set toward [expr {$next ne "" ? [dict get $centroid_of $next] : $finish}]
        set points [lmap name [dict get $flops_of $leaf] {list $name {*}[dict get $place_of $name]}]
        set path [short_path $points $here $toward]
        lappend string {*}$path
        set here [dict get $place_of [lindex $path end]]
    }

    set count [llength $indexes]
    set total [llength $string]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        dict set order [lindex $indexes $part] [lrange $string $first $last]
    }
}

# CHECKS BEFORE REWIRING
foreach pattern $::env(SCAN_EXCLUDE) {
    dict for {name clock} $clock_of {
        if {[string match $pattern $name]} {
            error "scan_leaf_order: synchronizer flop $name is a scan flop"
        }
    }
}
dict for {chain members} $order {
    if {[string match *stage1_q* [lindex $members end]]} {
        error "scan_leaf_order: chain $chain would end on synchronizer stage [lindex $members end]"
    }
}

# REWIRE
# The first SI of a chain takes the net that fed the old first SI (its scan_in port, or a buffer of it). Scan-only
# buffers left without a load are removed.
set head_net [dict create]
set old_nets {}
dict for {chain members} $chains {
    dict set head_net $chain [[[dict get $inst_of [lindex $members 0]] findITerm SI] getNet]
    foreach name $members {
        lappend old_nets [[[[dict get $inst_of $name] findITerm SI] getNet] getName]
    }
}

dict for {chain members} $order {
    set previous [dict get $head_net $chain]
    set position 0
    foreach name $members {
        set inst [dict get $inst_of $name]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_leaf_$chain\_$position"]
            [$inst findITerm QN] connect $previous
        }
        incr position
    }
    set buffer [dict get $outputs $chain]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $previous
    $buffer setLocation {*}[[dict get $inst_of [lindex $members end]] getLocation]
    $buffer setPlacementStatus PLACED
}

set removed 0
foreach net_name [lsort -unique $old_nets] {
    set net [$block findNet $net_name]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set inst [$driver getInst]
        set net_above [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $net_above
    }
}

# CHECK AFTER REWIRING
dict for {chain members} $order {
    set expected [list port "scan_in\[$chain\]"]
    foreach name $members {
        lassign [scan_source [[[dict get $inst_of $name] findITerm SI] getNet]] kind source
        if {[list $kind [string map {\\ {}} $source]] ne $expected} {
            error "scan_leaf_order: SI of $name comes from $kind $source after rewiring, not $expected"
        }
        set expected [list flop $name]
    }
    lassign [scan_source [[[dict get $outputs $chain] findITerm A] getNet]] kind source
    if {[list $kind [string map {\\ {}} $source]] ne $expected} {
        error "scan_leaf_order: scan_out\[$chain\] comes from $kind $source after rewiring, not $expected"
    }
}

# CHAIN FILE AND REPORT
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "chain\tposition\tinstance\tclock"
dict for {chain members} [lsort -stride 2 -integer -index 0 $order] {
    set position 0
    foreach name $members {
        puts $chain_file "$chain\t$position\t$name\t[dict get $clock_of $name]"
        incr position
    }
}
close $chain_file

dict for {clock indexes} $chains_of {
    lassign [hop_figures [lmap chain $indexes {dict get $chains $chain}] $leaf_of $place_of] \
        hops crossing_before length_before
    lassign [hop_figures [lmap chain $indexes {dict get $order $chain}] $leaf_of $place_of] \
        hops crossing_after length_after
    set lengths [lmap chain $indexes {llength [dict get $order $chain]}]
    puts [format "Scan leaf order %s: %d chains (%s) of %s flops, %d leaves, %d hops, %d across leaves before and\
        %d after, %.0f um of hops before and %.0f um after" $clock [llength $indexes] [join $indexes ,] \
        [join $lengths ,] [dict get $leaf_counts $clock] $hops $crossing_before $crossing_after $length_before \
        $length_after]
}
puts "Scan leaf order: [dict size $leaf_of] flops rewired, $removed scan buffers without a load removed"
