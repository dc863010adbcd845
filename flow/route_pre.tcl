# REGISTER FILE PINS
# The fakeregfile pins are 24 nm squares on M4, and a quarter of them lie in line with a supply bar that begins 24 nm
# inside the macro. A via dropped onto such a pin from an M5 track at the pin edge gets an M4 patch that reaches the
# bar, which left 52 to 112 markers along the head table. M5 is therefore closed over each pin edge, from 24 nm
# outside to 60 nm inside, and the router reaches these pins on their own M4 track from outside.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set outside [expr {round(0.024 * $dbu)}]
set inside [expr {round(0.060 * $dbu)}]
foreach inst [$block getInsts] {
    if {![string match fakeregfile* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set edge [$box xMin]
        odb::dbObstruction_create $block $m5 [expr {$edge - $outside}] [$box yMin] [expr {$edge + $inside}] [$box yMax]
    } else {
        set edge [$box xMax]
        odb::dbObstruction_create $block $m5 [expr {$edge - $inside}] [$box yMin] [expr {$edge + $outside}] [$box yMax]
    }
}
