read_db $::env(DB_IN)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)

# SCAN OUTPUTS
# The copy for the check loses these ports. Their drivers stay as internal nets.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set port [regsub {\[[0-9]+\]$} [$bterm getName] {}]
    if {$port in $::env(CUT_PORTS)} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_CUT)
