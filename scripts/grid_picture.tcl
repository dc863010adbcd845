read_db $::env(GRID_PICTURE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]

# SUPPLY STRAPS
# Only the supply nets on M5 to M8 and the macro outlines are drawn, over the whole die and then over the two-port
# macros in GRID_PICTURE_ZOOM (x0 y0 x1 y1 in um).
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/*" visible true
foreach layer {M5 M6 M7 M8} {
    gui::set_display_controls "Layers/$layer" visible true
}
save_image -area $area -width 1400 $::env(GRID_PICTURE_STEM)_die.png

foreach layer {V4 V5 V6 V7} {
    gui::set_display_controls "Layers/$layer" visible true
}
save_image -area $::env(GRID_PICTURE_ZOOM) -width 1400 $::env(GRID_PICTURE_STEM)_macros.png
