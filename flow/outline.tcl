set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA
# Flops are swapped for scan flops after the floorplan, so their growth is counted here.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {![regsub {^DFFHQN} [$master getName] SDFH twin]} {
        continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern $name]} { set excluded 1 }
    }
    if {!$excluded} {
        set scan [$db findMaster $twin]
        set scan_growth [expr {$scan_growth + double([$scan getWidth]) * [$scan getHeight] / $dbu / $dbu - $area}]
    }
}

# OUTLINE
set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set aspect $::env(OUTLINE_ASPECT)
foreach lib [$db getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} { set site $found }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_area [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {round($core_height * $aspect / $site_width) * $site_width}]

# Margins of 30 sites and 4 rows keep the die at the same 3:2 as the core.
set margin_x [expr {30 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Outline: cells %.0f um2, scan growth %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $scan_growth $macro_area $core_width $core_height $die_width $die_height]
