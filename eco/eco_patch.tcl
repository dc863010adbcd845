# Functional patch of the released layout: the plan's cones and registers go in beside their logic, the changed
# endpoints move to them, the logic they leave behind goes, the new flops join their clock's tree and scan chains, and
# only the new cells are placed. Every start cell is locked; the stage fails if one of them moves.
source $::env(SCRIPTS_DIR)/util.tcl
if {[info exists ::env(PLATFORM_TCL)]} {
    source $::env(PLATFORM_TCL)
}
read_db $::env(ECO_START_DB)
source $::env(ECO_PLAN)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {text} {
    error "eco_patch: $text"
}

proc master_of {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { fail "no master $name" }
    return $master
}

proc inst_of {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { fail "no instance $name" }
    return $inst
}

proc is_clocked {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} { return 1 }
    foreach mterm [$master getMTerms] {
        if {[string toupper [$mterm getName]] in {CLK GCLK}} { return 1 }
    }
    return 0
}

# START
# Place, orientation, master, placement status and connections of every cell
proc snapshot {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set state [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] \
                                             [$inst getPlacementStatus] $pins]
    }
    return $state
}
set start [snapshot]

# NETS AND CELLS
foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} { fail "net $name exists already" }
    odb::dbNet_create $block $name
}
set added {}
foreach cell $eco_cells {
    lassign $cell name master origin
    if {[$block findInst $name] ne "NULL"} { fail "instance $name exists already" }
    odb::dbInst_create $block [master_of $master] $name
    lappend added $name
}
set scan_flops {}
set plain_flops {}
foreach flop $eco_flops {
    lassign $flop name master scan source_kind source
    if {$scan} {
        if {![regsub {^DFFHQN} $master SDFH master]} { fail "no scan twin for $master ($name)" }
        lappend scan_flops $name
    } else {
        lappend plain_flops $name
    }
    odb::dbInst_create $block [master_of $master] $name
    lappend added $name
}

# CONNECTIONS
set created 0
proc net_of {ref} {
    switch -- [lindex $ref 0] {
        new {
            set net [$::block findNet [lindex $ref 1]]
            if {$net eq "NULL"} { fail "no net [lindex $ref 1]" }
            return $net
        }
        pin {
            set iterm [[inst_of [lindex $ref 1]] findITerm [lindex $ref 2]]
            if {$iterm eq "NULL"} { fail "no pin [lindex $ref 2] on [lindex $ref 1]" }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block "eco_out_[incr ::created]"]
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [$::block findBTerm [lindex $ref 1]]
            if {$bterm eq "NULL"} { fail "no port [lindex $ref 1]" }
            return [$bterm getNet]
        }
        default { fail "unknown reference $ref" }
    }
}

foreach conn $eco_conns {
    lassign $conn name pin ref
    set iterm [[inst_of $name] findITerm $pin]
    if {$iterm eq "NULL"} { fail "no pin $pin on $name" }
    $iterm connect [net_of $ref]
}

# ENDPOINTS
# Each changed endpoint leaves its old net for the new cone. The old driving logic that then drives nothing is removed,
# back to registers, ports and cells that still have loads.
set worklist {}
set reconnected {}
foreach entry $eco_reconnect {
    lassign $entry name pin ref
    if {$name eq "<port>"} { fail "output port $pin changed: not handled" }
    set iterm [[inst_of $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [net_of $ref]
    if {$old ne "NULL"} { lappend worklist [$old getName] }
    lappend reconnected "$name/$pin"
}

proc has_load {net} {
    if {[llength [$net getBTerms]] > 0} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INOUT"} { return 1 }
    }
    return 0
}

set removed {}
while {[llength $worklist] > 0} {
    set worklist [lassign $worklist name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [has_load $net]} { continue }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [is_clocked $driver] || [$driver getName] in $added} { continue }
    # Every output of the driver must be without loads
    set used 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} { set used 1 }
    }
    if {$used} { continue }
    set inputs {}
    set outputs {}
    foreach iterm [$driver getITerms] {
        set inet [$iterm getNet]
        if {$inet eq "NULL" || [$inet isSpecial]} { continue }
        if {[$iterm isOutputSignal]} { lappend outputs $inet } else { lappend inputs [$inet getName] }
    }
    lappend removed [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    foreach onet $outputs {
        if {[llength [$onet getITerms]] == 0 && [llength [$onet getBTerms]] == 0} { odb::dbNet_destroy $onet }
    }
    lappend worklist {*}$inputs
}

# FIRST PLACES
# A new cell starts at the mean place of the placed cells on its nets (nets of up to 40 pins), repeated so that cells
# joined only to other new cells follow, until the places settle. Clock and scan nets are left out.
proc centre {inst placed} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} { continue }
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {CLK SE SI}} { continue }
        set pins [$net getITerms]
        if {[llength $pins] > 40} { continue }
        foreach other $pins {
            set peer [$other getInst]
            if {$peer eq $inst || ![dict exists $placed [$peer getName]]} { continue }
            lassign [dict get $placed [$peer getName]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} { return {} }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        lassign [$inst getLocation] x y
        dict set placed [$inst getName] [list $x $y]
    }
}
for {set round 0} {$round < 40} {incr round} {
    set next $placed
    foreach name $added {
        set spot [centre [inst_of $name] $placed]
        if {$spot ne ""} { dict set next $name $spot }
    }
    set settled [expr {$next eq $placed}]
    set placed $next
    if {$settled} { break }
}
foreach name $added {
    if {![dict exists $placed $name]} { fail "no place found for $name" }
}

# CLOCKS
# Clock source (port or clock gate) behind each register's clock pin, through the tree's buffers and inverters
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 24 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return {} }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [list icg [$inst getName]] }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return {} }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set source [clock_source $iterm]
    for {set step 0} {$step < 8 && [lindex $source 0] eq "icg"} {incr step} {
        set source [clock_source [[inst_of [lindex $source 1]] findITerm CLK]]
    }
    if {[lindex $source 0] ne "port"} { fail "no clock port behind [[$iterm getInst] getName]" }
    return [lindex $source 1]
}

# Leaf nets of each source: the net at a register's clock pin, with its driver and place
set leaves [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] && [$inst getName] ni $added} {
        set clk [$inst findITerm CLK]
        if {$clk eq "NULL" || [$clk getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} { continue }
        set source [clock_source $clk]
        if {$source eq ""} { continue }
        set net [$clk getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { continue }
        dict set leaves $source [$net getName] [list [$driver getInst] {*}[[$driver getInst] getLocation]]
    }
}

# New flops of one source share new leaf buffers, at most 16 a buffer, each a copy of the nearest leaf buffer of that
# source and fed from the same net. A source with fewer than four new flops gives each the nearest leaf net.
set clock_report {}
set groups [dict create]
foreach flop $eco_flops {
    lassign $flop name master scan source_kind source
    dict lappend groups [list $source_kind [string map {\\ {}} $source]] $name
}
proc nearest_leaf {source x y} {
    set best ""
    set best_distance 1e18
    dict for {net info} [dict get $::leaves $source] {
        lassign $info driver lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $net $driver]
        }
    }
    return $best
}
set leaf_count 0
dict for {source members} $groups {
    set key $source
    if {[lindex $source 0] eq "icg"} {
        set key [list icg [string map {\\ {}} [lindex $source 1]]]
    }
    set found ""
    dict for {candidate nets} $leaves {
        if {[lindex $candidate 0] eq [lindex $key 0] && [string map {\\ {}} [lindex $candidate 1]] eq [lindex $key 1]} {
            set found $candidate
        }
    }
    if {$found eq ""} { fail "no clock tree found for $source" }
    set sorted [lsort -command [list apply {{a b} {
        expr {[lindex [dict get $::placed $a] 0] - [lindex [dict get $::placed $b] 0]}
    }}] $members]
    if {[llength $members] < 4} {
        foreach name $members {
            lassign [dict get $placed $name] x y
            lassign [nearest_leaf $found $x $y] net driver
            [[inst_of $name] findITerm CLK] connect [$block findNet $net]
            lappend clock_report "$name on leaf $net"
        }
        continue
    }
    set count [expr {([llength $sorted] + 15) / 16}]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * [llength $sorted] / $count}]
        set last [expr {($part + 1) * [llength $sorted] / $count - 1}]
        set part_members [lrange $sorted $first $last]
        set xs [lmap name $part_members {lindex [dict get $placed $name] 0}]
        set ys [lmap name $part_members {lindex [dict get $placed $name] 1}]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        lassign [nearest_leaf $found $x $y] net driver
        set feed [[$driver findITerm A] getNet]
        set name "eco_clkbuf_[incr leaf_count]"
        set buffer [odb::dbInst_create $block [$driver getMaster] $name]
        set leaf [odb::dbNet_create $block "eco_clk_$leaf_count"]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $leaf
        foreach member $part_members {
            [[inst_of $member] findITerm CLK] connect $leaf
        }
        lappend added $name
        dict set placed $name [list $x $y]
        lappend clock_report "$name ([[$driver getMaster] getName], copy of [$driver getName], fed by [$feed getName]):\
 [llength $part_members] flops"
    }
}

# SCAN
# A new scan flop joins one of the shortest chains of its clock, after the member of those chains nearest to it. The flop takes the
# net that fed the next member's SI (behind any hold buffers), and the next member takes the new flop's QN.
set chains [dict create]
set chain_clock [dict create]
set handle [open $::env(ECO_CHAIN_IN)]
gets $handle header
while {[gets $handle line] >= 0} {
    lassign [split $line \t] chain position name clock
    dict lappend chains $chain $name
    dict set chain_clock $chain $clock
}
close $handle
set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

proc scan_output_pin {chain} {
    # The pin that the chain's last flop feeds: the buffer in front of scan_out
    set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [$net getFirstOutput]
    for {set step 0} {$step < 8} {incr step} {
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { fail "scan_out\[$chain\] is driven by [$inst getName]" }
        set input [$inst findITerm A]
        set upstream [[$input getNet] getFirstOutput]
        if {$upstream eq "NULL" || [string match SDFH* [[[$upstream getInst] getMaster] getName]]} { return $input }
        set driver $upstream
    }
    fail "no scan output buffer for chain $chain"
}

set scan_report {}
foreach name $scan_flops {
    set inst [inst_of $name]
    set clock [clock_port [$inst findITerm CLK]]
    # Of the shortest chains of the clock, the one with the member nearest to the new flop
    set shortest ""
    dict for {chain members} $chains {
        if {[dict get $chain_clock $chain] ne $clock} { continue }
        if {$shortest eq "" || [llength $members] < $shortest} { set shortest [llength $members] }
    }
    if {$shortest eq ""} { fail "no chain on $clock for $name" }
    lassign [dict get $placed $name] x y
    set best ""
    set position 0
    set best_distance 1e18
    dict for {chain members} $chains {
        if {[dict get $chain_clock $chain] ne $clock || [llength $members] != $shortest} { continue }
        for {set index 0} {$index < [llength $members]} {incr index} {
            lassign [[dict get $by_name [lindex $members $index]] getLocation] mx my
            set distance [expr {abs($mx - $x) + abs($my - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set position $index
                set best $chain
            }
        }
    }
    set members [dict get $chains $best]
    if {$position + 1 < [llength $members]} {
        set next_pin [[dict get $by_name [lindex $members [expr {$position + 1}]]] findITerm SI]
    } else {
        set next_pin [scan_output_pin $best]
    }
    set feed [$next_pin getNet]
    $next_pin disconnect
    set qn [[$inst findITerm QN] getNet]
    if {$qn eq "NULL"} {
        set qn [odb::dbNet_create $block "eco_scan_[incr created]"]
        [$inst findITerm QN] connect $qn
    }
    $next_pin connect $qn
    [$inst findITerm SI] connect $feed
    # SE from the scan enable net of the nearest member
    set se [[[dict get $by_name [lindex $members $position]] findITerm SE] getNet]
    [$inst findITerm SE] connect $se
    dict set chains $best [linsert $members [expr {$position + 1}] [string map {\\ {}} $name]]
    dict set by_name [string map {\\ {}} $name] $inst
    lappend scan_report "$name: chain $best after [lindex $members $position]"
}
set handle [open $::env(ECO_CHAIN_OUT) w]
puts $handle "chain\tposition\tinstance\tclock"
foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach name [dict get $chains $chain] {
        puts $handle "$chain\t$position\t$name\t[dict get $chain_clock $chain]"
        incr position
    }
}
close $handle

# PLACEMENT
# Fill is taken out, every start cell is locked, and the legalizer moves only the new cells into free sites near their
# first places.
remove_fillers
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
foreach name $added {
    set inst [inst_of $name]
    lassign [dict get $placed $name] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} { continue }
    lassign [dict get $start $name] location orient master
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { lappend moved $name }
}

# NETS TO ROUTE
# Every net with a new, removed or moved cell on it, or a pin that changed net
set final [snapshot]
set touched [dict create]
dict for {name record} $final {
    set pins [lindex $record 4]
    if {![dict exists $start $name]} {
        foreach {pin net} $pins { dict set touched $net 1 }
        continue
    }
    set old_pins [lindex [dict get $start $name] 4]
    foreach {pin net} $pins {
        if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} { dict set touched $net 1 }
    }
    foreach {pin net} $old_pins {
        if {![dict exists $pins $pin] || [dict get $pins $pin] ne $net} { dict set touched $net 1 }
    }
}
dict for {name record} $start {
    if {![dict exists $final $name]} {
        foreach {pin net} [lindex $record 4] { dict set touched $net 1 }
    }
}
set handle [open $::env(ECO_TOUCHED) w]
set touched_count 0
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} {
        puts $handle $name
        incr touched_count
    }
}
close $handle

# REPORT
set out [open $::env(ECO_PATCH_REPORT) w]
proc line {text} {
    puts $text
    puts $::out $text
}
line "Functional patch on [file tail $::env(ECO_START_DB)] from [file tail $::env(ECO_PLAN)]"
line "Endpoints reconnected: [llength $reconnected]"
foreach entry $reconnected { line "  reconnected $entry" }
line "Cells added: [llength $added]"
foreach name $added {
    set inst [inst_of $name]
    line "  added $name [[$inst getMaster] getName] [format {%.3f %.3f} {*}[lmap v [$inst getLocation] {expr {double($v) / $dbu}}]]"
}
line "Cells removed: [llength $removed]"
foreach entry $removed { line "  removed [lindex $entry 0] [lindex $entry 1]" }
line "Clock leaves:"
foreach entry $clock_report { line "  $entry" }
line "Scan:"
foreach entry $scan_report { line "  $entry" }
foreach chain [lsort -integer [dict keys $chains]] {
    line "  chain $chain: [llength [dict get $chains $chain]] flops on [dict get $chain_clock $chain]"
}
line "Nets to route: $touched_count"
line "Start cells moved: [llength $moved]"
foreach name $moved { line "  moved $name" }
close $out

if {[llength $moved] > 0} {
    fail "[llength $moved] start cells moved in placement"
}
orfs_write_db $::env(ECO_PLACED_DB)
write_verilog $::env(ECO_PLACED_NETLIST)
