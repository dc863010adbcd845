source $::env(PLATFORM_DIR)/setRC.tcl

# The kit gives M8 and M9 no resistance, which the grid analysis needs. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# Clock nets are estimated on M5 (19 ohm/um) and routed from M4 up, in place of the platform's 51 ohm/um average.
set_wire_rc -clock -layer M5
