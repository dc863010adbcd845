# Parasitics of a saved stage. A routed stage is extracted, and the result is written as SPEF beside the report and
# read back, because the router's own extraction reaches timing and power only that way. Extraction refuses a
# layout with shorts, and the figures then rest on the global routes.
proc stage_parasitics {stage spef} {
    set source "estimated from placement"
    if {[string match {[56]_*} $stage]} {
        set source extracted
        if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
            puts "extraction refused: $message"
            estimate_parasitics -global_routing
            set source "estimated from global routes (extraction refused)"
        } else {
            write_spef $spef
            read_spef $spef
        }
    } else {
        estimate_parasitics -placement
    }

    # Nets without wires (ties, unconnected outputs) stay unannotated, about 1% of them.
    with_output_to_variable text {report_parasitic_annotation}
    if {![regexp {Found ([0-9]+) unannotated drivers} $text -> missing]} {
        error "stage_parasitics: no annotation count"
    }
    set nets [llength [get_nets *]]
    if {$missing > 0.05 * $nets} {
        error "stage_parasitics: $missing of $nets drivers without parasitics"
    }
    return "$source, $missing of $nets drivers without"
}
