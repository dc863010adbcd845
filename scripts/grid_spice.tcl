read_db $::env(GRID_SPICE_DB)
set tech [ord::get_db_tech]

# SHEET AND CUT RESISTANCE
# The kit's values (platforms/asap7/setRC.tcl) in ohm per square at minimum width and ohm per cut. The kit gives M8
# and M9 none, so they take M7's, as the sign-off drop check does.
foreach {layer ohms} {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
} {
    [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# RESISTOR NETWORK OF EACH RAIL
# The writer can stop after the resistors when no instance power is set (it did on VSS), so a file counts as
# written when its resistor section ends.
foreach net {VDD VSS} {
    set file $::env(GRID_SPICE_STEM)_$net.sp
    catch {write_pg_spice -net $net $file} message
    if {[catch {exec grep -q {^\* Sinks} $file}]} {
        error "grid_spice: no resistor network for $net ($message)"
    }
    puts "grid_spice: $file"
}
