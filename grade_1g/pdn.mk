# POWER GRID OF THE 1 GHZ GRADE
# Read by the grade's flow configuration. M8 at half the released pitch, and straps of its own over the two-port
# macros (doc/flow.rst, Power grid of the 1 GHz grade). The M9 pins and the straps on M5 to M7 elsewhere are as
# released.
export PDN_M8_STRAPS = -width 1.6 -spacing 1.6 -pitch 10.8 -offset 3.0
export PDN_EXTRA_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/pdn_extra.tcl
