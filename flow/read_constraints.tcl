set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach library [glob $libraries/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*] {
    read_liberty $library
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $libraries/$macro.lib
}
read_db $::env(CONSTRAINTS_DB)
read_sdc $::env(CONSTRAINTS_SDC)
