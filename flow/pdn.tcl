# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under the rows, the kit's straps on M5 and M6, then a mesh on M7, M8 and M9. The M9 straps
# are the block's supply pins and stay fixed. The straps below M9 take their options from flow/config.mk, where a
# speed grade may replace them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}$::env(PDN_M5_STRAPS)
add_pdn_stripe -grid core -layer M6 {*}$::env(PDN_M6_STRAPS)
add_pdn_stripe -grid core -layer M7 {*}$::env(PDN_M7_STRAPS)
add_pdn_stripe -grid core -layer M8 {*}$::env(PDN_M8_STRAPS)
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the deck's cut spacing above M6, so these cut pitches are given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macros' supply pins are M4 bars, reached from the M5 straps over them.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

# FURTHER RULES
# A speed grade may name a script of its own, such as straps over some macros only.
if {$::env(PDN_EXTRA_TCL) ne ""} {
    source $::env(PDN_EXTRA_TCL)
}
