set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set channel $::env(MACRO_CHANNEL)

# place_macro rounds a position up to the M4 track grid, so a macro flush with the top edge asks one track lower.
set track [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set top_edge [expr {$core_top - $track}]

# Macros of one unit and one kind, in name order.
proc macros_of {unit master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match "$unit.*" [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc width_of {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc height_of {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    expr {double([$master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc place_fixed {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Every macro has its pins on the west edge, on M4. R0 faces them west and MY east; the macros are never turned
# by 90 degrees. A pair placed back to back faces both ways, and facing pins get a channel of cells between them.

set link_banks [macros_of u_decision fakeram_256x64]
set queue_tables [macros_of u_decision fakeregfile_128x64]
set rate_table [macros_of u_shaper fakeram_256x64]
set bucket_tables [macros_of u_shaper fakeregfile_128x64]
set group_table [macros_of u_shaper fakeregfile_64x64]
set fifo0 [macros_of u_fifo0 fakeregfile_64x64]
set fifo1 [macros_of u_fifo1 fakeregfile_64x64]
set grants [macros_of u_gate_queue fakeregfile_64x64]

# SOUTH ROW, flush with the core edge
# Link banks 0 and 1, then 2 and 3, back to back, then the rate table facing bank 3. The queue logic sits in the
# channels between them and west of bank 0.
set x [expr {$core_left + $channel}]
foreach {west east} $link_banks {
    place_fixed $west $x $core_bottom R0
    set x [expr {$x + [width_of $west]}]
    place_fixed $east $x $core_bottom MY
    set x [expr {$x + [width_of $east] + $channel}]
}
place_fixed $rate_table $x $core_bottom R0
set south_end [expr {$x + [width_of $rate_table]}]

# NORTH ROW, flush with the core edge
# Head and tail tables over the queues, as a back-to-back pair above link bank 0.
set x [expr {$core_left + $channel}]
lassign $queue_tables head tail
place_fixed $head $x [expr {$top_edge - [height_of $head]}] R0
set x [expr {$x + [width_of $head]}]
place_fixed $tail $x [expr {$top_edge - [height_of $tail]}] MY

# Committed and peak buckets back to back over the shaper, which lies above the rate table, and the group table
# facing the peak buckets.
lassign $bucket_tables committed peak
set group_width [width_of $group_table]
set pair_width [expr {[width_of $committed] + [width_of $peak]}]
set x [expr {$south_end - $group_width - $channel - $pair_width}]
place_fixed $committed $x [expr {$top_edge - [height_of $committed]}] R0
set x [expr {$x + [width_of $committed]}]
place_fixed $peak $x [expr {$top_edge - [height_of $peak]}] MY
set x [expr {$x + [width_of $peak] + $channel}]
place_fixed $group_table $x [expr {$top_edge - [height_of $group_table]}] R0

# EAST THIRD
# One column a channel east of the rate table, facing west to the fetch logic. The FIFOs sit at the ends next to
# their channel ports and the grant table in the middle. The channel logic fills the strip to the east edge.
set x [expr {$south_end + $channel}]
place_fixed $fifo0 $x $core_bottom R0
place_fixed $grants $x [expr {($core_bottom + $top_edge - [height_of $grants]) / 2}] R0
place_fixed $fifo1 $x [expr {$top_edge - [height_of $fifo1]}] R0

# Gaps in the column too short for rows with taps are kept for routing alone.
foreach {lower upper} [list $fifo0 $grants $grants $fifo1] {
    set below [[$block findInst $lower] getBBox]
    set above [[$block findInst $upper] getBBox]
    set gap [expr {double([$above yMin] - [$below yMax]) / $dbu}]
    if {$gap < 10.0} {
        error "floorplan: the east column leaves [format %.1f $gap] um between $lower and $upper"
    }
    if {$gap < $channel} {
        odb::dbBlockage_create $block [$below xMin] [$below yMax] [$below xMax] [$above yMin]
    }
}
