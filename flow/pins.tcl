# Ports in the order they are laid along an edge, bus bits in index order.
proc port_list {patterns} {
    set ports {}
    foreach pattern $patterns {
        set bits [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {
            set name [$term getName]
            if {![string match $pattern $name]} continue
            set name
        }]]
        lappend ports {*}$bits
    }
    return $ports
}

# Spreads ports evenly over a stretch of one edge, M4 on the side edges and M5 on the top and bottom.
proc place_along {edge from to ports} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set die_width [expr {double([$die xMax]) / [$block getDbUnitsPerMicron]}]
    set die_height [expr {double([$die yMax]) / [$block getDbUnitsPerMicron]}]
    set count [llength $ports]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach port $ports {
        set position [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west  { place_pin -pin_name $port -layer M4 -location [list 0 $position] -force_to_die_boundary }
            east  { place_pin -pin_name $port -layer M4 -location [list $die_width $position] -force_to_die_boundary }
            south { place_pin -pin_name $port -layer M5 -location [list $position 0] -force_to_die_boundary }
            north { place_pin -pin_name $port -layer M5 -location [list $position $die_height] -force_to_die_boundary }
        }
        incr index
    }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# WEST, core_clk interfaces from north to south
set west [port_list {desc_valid desc_ready desc_data* gate_req_valid gate_req_ready gate_req_data*
                     fetch_req_valid fetch_req_ready fetch_req_address* fetch_req_length* fetch_req_channel
                     fetch_rsp_valid fetch_rsp_ready fetch_rsp_channel fetch_rsp_data*}]
# The head and tail tables stand at the north end of the west side with their pins facing west. Ports in front of
# them would compete for the M4 tracks that lead to those pins, so the west ports end 2 um below the tables.
set core_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]
set table_height 0.0
foreach inst [$block getInsts] {
    if {[string match u_decision.* [$inst getName]] && [[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        set table_height [expr {max($table_height, double([[$inst getMaster] getHeight]) / $dbu)}]
    }
}
place_along west [expr {0.02 * $die_height}] [expr {$core_top - $table_height - 2.0}] [lreverse $west]

# EAST, channel 0 in the lower half and channel 1 in the upper half, each with its clock and reset in the middle
set channel0 [port_list {ch0_txc* ch0_txd*}]
set channel1 [port_list {ch1_txc* ch1_txd*}]
set half0 [expr {[llength $channel0] / 2}]
set half1 [expr {[llength $channel1] / 2}]
set east [concat [lrange $channel0 0 [expr {$half0 - 1}]] tx0_clk tx0_rst_n [lrange $channel0 $half0 end] \
                 [lrange $channel1 0 [expr {$half1 - 1}]] tx1_clk tx1_rst_n [lrange $channel1 $half1 end]]
place_along east [expr {0.02 * $die_height}] [expr {0.98 * $die_height}] $east

# NORTH, AXI4-Lite over the middle of the edge
set north [port_list {axi_rst_n axi_clk_out axi_aw* axi_w* axi_b* axi_ar* axi_r[dvr]*}]
place_along north [expr {0.30 * $die_width}] [expr {0.70 * $die_width}] $north

# SOUTH, core_clk in the middle, test and scan ports west of it, MPCP time reference east of it
set middle [expr {0.5 * $die_width}]
place_pin -pin_name core_clk -layer M5 -location [list $middle 0] -force_to_die_boundary
place_along south [expr {0.10 * $die_width}] [expr {$middle - 2.0}] [port_list {core_rst_n test_mode scan_en scan_in*}]
place_along south [expr {$middle + 2.0}] [expr {0.70 * $die_width}] [port_list {ref_clk ref_rst_n scan_out*}]
