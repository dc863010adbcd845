# TWO-PORT MACROS
# Each fakeregfile draws 7.4 to 9.3 mW at 1 GHz (its Liberty power and the limits' 3.75 mW) through M4 bars across
# its 8.36 um. Over each one, three M5 pairs at 2.7 um, the middle pair on the macro's centre line, replace the one
# or two core straps, so every bar has three vias to M5 and a short run to the nearest. An M7 pair on the centre line takes the current up to M8 without the lateral M6 run to the core
# M7 straps, which lie up to 6 um beside the macros of the east column. The core straps on M5 and M7 stop at the
# macro edge (halo 0), so the rows beside a macro keep theirs.
define_pdn_grid -name two_port -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {0 0 0 0}
add_pdn_stripe -grid two_port -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.324
add_pdn_stripe -grid two_port -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 3.636
add_pdn_connect -grid two_port -layers {M4 M5}
add_pdn_connect -grid two_port -layers {M5 M6}
add_pdn_connect -grid two_port -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid two_port -layers {M7 M8}
