set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# Each DFFHQN becomes the SDFH of the same drive and Vt. SE goes to scan_en. SI takes the D net until the chains
# are stitched after global placement, so the flop captures the same data in both modes meanwhile.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regsub {^DFFHQN} [[$inst getMaster] getName] SDFH twin]} {
        continue
    }
    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern $name]} { set excluded 1 }
    }
    if {$excluded} {
        continue
    }
    # The scan flop has two pins more, so the instance is made anew under the same name.
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect [dict get $nets D]
    incr swapped
}
puts "Scan swap: $swapped flops"
