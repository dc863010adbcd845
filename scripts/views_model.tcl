read_liberty $::env(MODEL_LIBERTY)
set cell [lindex [get_lib_cells */$::env(DESIGN_NAME)] 0]
if {$cell eq ""} { error "views_model: no cell $::env(DESIGN_NAME) in $::env(MODEL_LIBERTY)" }

set roles {}
foreach arcs [$cell timing_arc_sets] {
    dict incr roles [$arcs role]
}
foreach needed {{Reg Clk to Q} setup hold} {
    if {![dict exists $roles $needed]} { error "views_model: no '$needed' arcs in $::env(MODEL_LIBERTY)" }
}
puts "views_model [file tail $::env(MODEL_LIBERTY)] ports [llength [get_lib_pins -of_objects $cell]]\
arcs [llength [$cell timing_arc_sets]] [join [lmap {role count} $roles {string cat $count " " $role}] {, }]"
