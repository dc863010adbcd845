set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

# LIBRARIES, slow corner
# The first file sets the units (ps, fF), so the macro views, which are in ns and pF, come last.
foreach vt $::env(SYNTH_VT) {
    foreach family {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*]
    }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

# CELLS
# DFFHQx4 has no scan twin and the swap takes rising-edge flops only, so these flops and latches are not used.
set_dont_use [concat $::env(SYNTH_DONT_USE) {DFFHQx4_* DFFLQx4_* DFFLQN* DHLx* DLLx* SDF* ICG*}]
set_thread_count $::env(SYNTH_THREADS)

# DESIGN
read_rtl -top $::env(SYNTH_TOP) -parameter NUM_LLID=$::env(NUM_LLID) {*}$::env(SYNTH_RTL)

# REGISTERS
# Registers keep their polarity and are never merged or dropped as constant, so that the equivalence check and the
# register-level checks of sign-off can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_STAGES)

# RESULTS
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_checks -path_count 20 > $reports/paths.txt
write_register_record $reports/registers.tsv
write_netlist $::env(SYNTH_NETLIST)
