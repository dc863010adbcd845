set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains per clock port. axi_clk comes from core_clk through its divider gate, so it shares the core chains.
set chains_of {core_clk {0 1 2 3 4 5 6 7 8} tx0_clk {9} tx1_clk {10} ref_clk {11}}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc excluded {name} {
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# SCAN FLOPS BY DOMAIN
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {[excluded $name]} {
        error "scan_stitch: synchronizer flop $name was swapped for a scan flop"
    }
    set port [clock_port_of [$inst findITerm CLK]]
    if {![dict exists $chains_of $port]} {
        error "scan_stitch: no chain for $name, clocked from '$port'"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $port [list $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ORDER BY LOCATION
# Flops are read in bands across the core, alternating east and west, and the string is cut into equal chains.
# A band of sqrt(3 A / N) is the height that gives the shortest string for N flops spread over the area A.
set order [dict create]
dict for {port members} $flops {
    set xs [lmap flop $members {lindex $flop 1}]
    set ys [lmap flop $members {lindex $flop 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1.0}]
    set band [expr {sqrt(3.0 * $width * $height / [llength $members])}]
    set keyed {}
    foreach flop $members {
        lassign $flop name x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $name]
    }
    set sorted [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]

    set indexes [dict get $chains_of $port]
    set count [llength $indexes]
    set total [llength $sorted]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        dict set order [lindex $indexes $part] [list $port [lrange $sorted $first $last]]
    }
}

# STITCH
# SDFH has only QN, so each flop feeds the next one's SI inverted. The last QN drives the scan output through a
# buffer, the one that the RTL's tie-off had where placement kept it.
set buffer_master [[ord::get_db] findMaster $::env(SCAN_BUFFER)]
set report [open $::env(SCAN_CHAIN_FILE) w]
puts $report "chain\tposition\tinstance\tclock"
foreach chain [lsort -integer [dict keys $order]] {
    lassign [dict get $order $chain] port members
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach name $members {
        set inst [$block findInst $name]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_$chain\_$position"]
            [$inst findITerm QN] connect $previous
        }
        puts $report "$chain\t$position\t[string map {\\ {}} $name]\t$port"
        incr position
    }

    if {[string match *stage1_q* [lindex $members end]]} {
        error "scan_stitch: chain $chain ends on synchronizer stage [lindex $members end]"
    }

    set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [$output_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $previous
    } else {
        if {$driver ne "NULL"} {
            $driver disconnect
        }
        set last [$block findInst [lindex $members end]]
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        $buffer setLocation {*}[$last getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $output_net
    }
    puts "Scan chain $chain: [llength $members] flops on $port"
}
close $report

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 &&
            [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            break
        }
    }
}
