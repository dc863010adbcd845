source [file join [file dirname [info script]] .. flow kit_views.tcl]

if {[catch {open $::env(EAST_EDGE_REPORT) w} report]} {
    puts "east_edge: ERROR no report file: $report"
    exit 2
}
proc um {value {digits 3} {power 1}} {
    format %.${digits}f [expr {$value / pow($::dbu, $power)}]
}
proc box_of {box {layer ""}} {
    list [expr {$layer eq "" ? [[$box getTechLayer] getName] : $layer}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# SHAPES
# A shape is {layer x1 y1 x2 y2}. One that reaches into the strip is clipped to it and kept as {kind owner shape}.
# With a stub reach given, a wire of a pin's own net on the pin's layer that overlaps the pin within its track is
# allowed instead, if it reaches no further than that beyond the pin.
proc keep {kind owner shape} {
    lassign $shape layer x1 y1 x2 y2
    if {$x2 <= $::west} return
    set x1 [expr {max($x1, $::west)}]
    foreach pin [expr {$kind eq "wire" && [dict exists $::pins $owner] ? [dict get $::pins $owner] : {}}] {
        lassign $pin pin_layer px1 py1 px2 py2
        if {$pin_layer eq $layer && $x1 < $px2 && $px1 < $x2 && $y1 >= $py1 && $y2 <= $py2
            && [set reach [expr {max($px1 - $x1, $x2 - $px2, 0)}]] <= $::limit} {
            dict lappend ::stubs [list $owner $pin] $reach
            set ::stub_area [expr {$::stub_area + ($x2 - $x1 - min($x2, $px2) + max($x1, $px1)) * ($y2 - $y1)}]
            return
        }
    }
    lappend ::found [list $kind $owner $layer $x1 $y1 $x2 $y2]
}

# Shapes of a master or via, turned by an orientation in odb's names and moved by an offset
set orients {R0 {1 0 0 1} R90 {0 -1 1 0} R180 {-1 0 0 -1} R270 {0 1 -1 0}
             MY {-1 0 0 1} MX {1 0 0 -1} MYR90 {0 -1 -1 0} MXR90 {0 1 1 0}}
proc place {shapes orient dx dy} {
    lassign [dict get $::orients $orient] a b c d
    lmap shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        lassign [lsort -integer [list [expr {$a * $x1 + $b * $y1}] [expr {$a * $x2 + $b * $y2}]]] xa xb
        lassign [lsort -integer [list [expr {$c * $x1 + $d * $y1}] [expr {$c * $x2 + $d * $y2}]]] ya yb
        list $layer [expr {$xa + $dx}] [expr {$ya + $dy}] [expr {$xb + $dx}] [expr {$yb + $dy}]
    }
}

# A via's boxes are moved by the offset of the placed via's box from the via's own. A via is allowed where all its
# boxes lie inside one pin shape of its own net.
proc via_boxes {via placed} {
    place [lmap box [$via getBoxes] {box_of $box}] R0 [expr {[$placed xMin] - [[$via getBBox] xMin]}] \
        [expr {[$placed yMin] - [[$via getBBox] yMin]}]
}
proc keep_routing {kinds owner object block_via} {
    if {[$object xMax] <= $::west} return
    if {![$object isVia]} {return [keep [lindex $kinds 0] $owner [box_of $object]]}
    set via [$object getTechVia]
    set boxes [via_boxes [expr {$via eq "NULL" ? [$object $block_via] : $via}] $object]
    foreach pin [expr {[dict exists $::pins $owner] ? [dict get $::pins $owner] : {}}] {
        lassign $pin - px1 py1 px2 py2
        set outside [lmap box $boxes {
            lassign $box - x1 y1 x2 y2
            expr {$x1 < $px1 || $y1 < $py1 || $x2 > $px2 || $y2 > $py2}
        }]
        if {1 ni $outside} {return [incr ::vias_in_pins]}
    }
    foreach box $boxes {keep [lindex $kinds 1] $owner $box}
}

# Any error below, a warning while reading included, ends the check with exit 2, so that a dropped shape never passes.
set failed [catch {
    # LAYOUT
    set def $::env(EAST_EDGE_DEF)
    utl::redirectStringBegin
    set unread [catch {read_kit_lefs; read_def $def} message]
    set problems [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} [utl::redirectStringEnd]]
    if {$unread || [llength $problems]} {
        error "$def not read: [join [lrange [linsert $problems end $message] 0 3] {; }]"
    }
    set block [ord::get_db_block]
    if {[[$block getDieArea] dx] == 0 || [llength [$block getInsts]] == 0 || [llength [$block getNets]] == 0} {
        error "$def has no die area, cells or nets"
    }
    set within $::env(EAST_EDGE_WITHIN)
    set dbu [$block getDbUnitsPerMicron]
    set east [[$block getDieArea] xMax]
    set west [expr {$east - round($within * $dbu)}]
    set reach [expr {[info exists ::env(EAST_EDGE_STUB_REACH)] ? $::env(EAST_EDGE_STUB_REACH) : ""}]
    set limit [expr {$reach eq "" ? -1 : round($reach * $dbu)}]
    lassign {{} {} 0 0 0} found stubs stub_area vias_in_pins pin_shapes

    # PINS
    set pins [dict create]
    foreach bterm [$block getBTerms] {
        foreach box [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]] {
            dict lappend pins [[$bterm getNet] getName] [box_of $box]
            incr pin_shapes [expr {[$box xMax] > $west}]
        }
    }

    # NETS
    # The path iterator leaves out a wire's RECT patches, so the decoder walks the wire once more for them. It gives
    # no patch offsets, which are the four data words from the patch's index on.
    lassign [list [odb::dbWirePath] [odb::dbWirePathShape] [odb::dbWirePathItr]] path step walk
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        set name [$net getName]
        foreach box [concat {*}[lmap swire [$net getSWires] {$swire getWires}]] {
            keep_routing {"special wire" "special via"} $name $box getBlockVia
        }
        if {[set wire [$net getWire]] eq "NULL"} continue
        $walk begin $wire
        while {[$walk getNextPath $path]} {
            while {[$walk getNextShape $step]} {keep_routing {wire via} $name [$step cget -shape] getVia}
        }
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint] x y
            } elseif {$opcode == $odb::dbWireDecoder_RECT} {
                set index [$decoder getJunctionId]
                lassign [lmap word {0 1 2 3} {$wire getData [expr {$index + $word}]}] x1 y1 x2 y2
                keep wire $name [list [[$decoder getLayer] getName] [expr {$x + $x1}] [expr {$y + $y1}] \
                                     [expr {$x + $x2}] [expr {$y + $y2}]]
            }
        }
    }

    # CELLS
    # A cell counts with its outline and every pin and obstruction shape of its master. A master's reach is the
    # farthest its shapes lie from its origin, and cells farther than that from the strip are skipped.
    set masters [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![dict exists $masters $master]} {
            set shapes [list [list outline 0 0 [$master getWidth] [$master getHeight]]]
            foreach box [concat [$master getObstructions] {*}[lmap mterm [$master getMTerms] {
                    concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]}]] {
                lappend shapes {*}[expr {[$box isVia] ? [via_boxes [$box getTechVia] $box] : [list [box_of $box]]}]
            }
            set reach [tcl::mathfunc::max {*}[lmap value [join $shapes] {
                expr {[string is integer $value] ? abs($value) : 0}}]]
            dict set masters $master [list $reach $shapes]
        }
        lassign [dict get $masters $master] reach shapes
        lassign [[$inst getTransform] getOffset] dx dy
        if {$dx + $reach <= $west} continue
        set placed [place $shapes [[$inst getTransform] getOrient] $dx $dy]
        if {[lindex $placed 0] ne [box_of [$inst getBBox] outline]} {
            error "cell [$inst getName]: outline placed at [lindex $placed 0], not at its box"
        }
        foreach shape $placed {keep cell "[$inst getName] ([$master getName])" $shape}
    }
    foreach fill [$block getFills] {keep fill fill [box_of [$fill getRect] [[$fill getTechLayer] getName]]}

    # REPORT
    # Shapes are grouped by layer, in the technology's order, and by kind. A group's nearest shape names its owner.
    set order [lmap layer [[ord::get_db_tech] getLayers] {$layer getName}]
    set groups [dict create]
    foreach item [lsort -integer -decreasing -index 5 $found] {
        dict lappend groups [list [lsearch $order [lindex $item 2]] [lindex $item 0] [lindex $item 2]] $item
    }
    set allowed "$pin_shapes pin shapes, $vias_in_pins vias inside them"
    if {$limit >= 0} {append allowed " and [dict size $stubs] pin stubs"}
    if {[dict size $stubs]} {
        append allowed " on [join [lsort -unique [lmap key [dict keys $stubs] {lindex $key 1 0}]] {, }] reaching at\
            most [um [tcl::mathfunc::max {*}[concat {*}[dict values $stubs]]]] um beyond their pins,\
            [um $stub_area 3 2] um2"
    }
    puts $report "east_edge: $def, east edge at x = [um $east] um, strip of $within um from x = [um $west] um"
    puts $report ""
    set columns "%-8s %-13s %7s %7s %12s %11s  %s"
    puts $report [format $columns Layer Kind Shapes Owners "Nearest (um)" "Area (um2)" "Nearest of"]
    foreach key [lsort -integer -index 0 [dict keys $groups]] {
        lassign $key - kind layer
        set items [dict get $groups $key]
        set area [tcl::mathop::+ {*}[lmap item $items {
            lassign $item - - - x1 y1 x2 y2
            expr {($x2 - $x1) * ($y2 - $y1)}
        }]]
        set owners [llength [lsort -unique [lmap item $items {lindex $item 1}]]]
        puts $report [format $columns $layer $kind [llength $items] $owners \
                          [um [expr {$east - [lindex $items 0 5]}]] [um $area 5 2] [lindex $items 0 1]]
    }

    # VERDICT
    puts $report ""
    if {[llength $found]} {
        set owners [llength [lsort -unique [lmap item $found {lindex $item 1}]]]
        set layers [join [lsort -unique [lmap item $found {lindex $item 2}]] {, }]
        puts $report "east_edge: [llength $found] shapes of $owners nets and cells on $layers within $within um of\
            the east edge besides $allowed: FAIL"
    } else {
        puts $report "east_edge: within $within um of the east edge only $allowed: PASS"
    }
    llength $found
} result]
if {$failed} {puts $report "east_edge: ERROR $result"}
close $report
exit [expr {$failed ? 2 : $result > 0}]
