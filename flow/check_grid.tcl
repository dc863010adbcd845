# The kit gives M8 and M9 no resistance, which the grid check needs. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
