source [file join [file dirname [info script]] kit_views.tcl]
read_kit_lefs
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# REGIONS OF THE CLOCK SINKS
# Each register and macro takes the branch of the clock network that it lies behind, as in the trunk report.
set groups {queues 0 shaper 1 sched 2 fetch 3 ungated 4 axi 5 tx 6 ref 7}
set region [dict create]
set tree_cells {}
set label_places [dict create]
proc walk {net group label} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(ICG|BUF|INV|CKINV|HB)} $master]} {
            lappend ::tree_cells $inst
            set next $group
            set next_label $label
            if {[regexp {^u_clock_reset\.u_gate_([a-z]+)\.u_icg$} [$inst getName] -> gate]} {
                set next [dict get $::groups $gate]
                set next_label $gate
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    walk [$out getNet] $next $next_label
                }
            }
        } else {
            dict set ::region $inst $group
            dict lappend ::label_places $label [$inst getLocation]
        }
    }
}
foreach {root group label} {core_clk ungated ungated tx0_clk tx tx0 tx1_clk tx tx1 ref_clk ref ref} {
    walk [$block findNet $root] [dict get $groups $group] $label
}
puts "Picture: [dict size $region] clock sinks, [llength $tree_cells] clock tree cells"

# REGIONS OF THE LOGIC
# A logic cell takes the region of a cell that it drives, so that each cone is coloured as the registers it feeds.
set pending {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $region $inst] && ![$master isBlock] && [$master getType] eq "CORE"} {
        lappend pending $inst
    }
}
while {[llength $pending]} {
    set left {}
    foreach inst $pending {
        set found ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[dict exists $region [$load getInst]]} {
                    set found [dict get $region [$load getInst]]
                    break
                }
            }
            if {$found ne ""} {
                break
            }
        }
        if {$found eq ""} {
            lappend left $inst
        } else {
            dict set region $inst $found
        }
    }
    if {[llength $left] == [llength $pending]} {
        break
    }
    set pending $left
}
puts "Picture: [dict size $region] cells coloured, [llength $pending] left grey"

# CLOCK NETS
# The trunk is followed from the core_clk port through its single buffers, the tree's root buffer included, to the
# net that feeds the gates. The tree is drawn down to the last buffers, without the leaf wiring to the registers.
set trunk_nets {}
set trunk_cells {}
set net [$block findNet core_clk]
while {$net ne "NULL"} {
    lappend trunk_nets [$net getName]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[$net getName] eq "core_clk_trunk" || [llength $loads] != 1} {
        break
    }
    set buffer [lindex $loads 0]
    lappend trunk_cells [$buffer getName]
    set net NULL
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
}
if {[lindex $trunk_nets end] ne "core_clk_trunk"} {
    error "picture: the trunk from core_clk ends at [lindex $trunk_nets end]"
}

set tree_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [lsearch $trunk_nets [$net getName]] >= 0} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [lsearch $tree_cells [$iterm getInst]] >= 0} {
            lappend tree_nets [$net getName]
            break
        }
    }
}
foreach inst $tree_cells {
    if {[string match {u_clock_reset.u_gate_*.u_icg} [$inst getName]]} {
        lappend trunk_cells [$inst getName]
    }
}
puts "Picture: trunk [join $trunk_nets { > }], [llength $tree_nets] tree nets above the leaves"

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
set width $::env(PICTURE_WIDTH)

# CELLS
# Standard cells and macros by region. Wiring, the lowest layers' cell shapes and the physical cells are left out.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
foreach layer {M1 V1 M2} {
    gui::set_display_controls "Layers/$layer" visible false
}
dict for {inst group} $region {
    gui::highlight_inst [$inst getName] $group
}
save_image -area $area -width $width $::env(PICTURE_STEM)_cells.png

# PATCH
# Cells whose names match PICTURE_HIGHLIGHT, such as a functional ECO's, are drawn alone for the recipe to lay over
# the rest.
if {[info exists ::env(PICTURE_HIGHLIGHT)] && [string trim $::env(PICTURE_HIGHLIGHT)] ne ""} {
    gui::clear_highlights -1
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Highlight selected" visible true
    set highlighted 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $::env(PICTURE_HIGHLIGHT) {
            if {[string match $pattern $name]} {
                gui::selection_add_inst [$inst getName]
                incr highlighted
                break
            }
        }
    }
    if {$highlighted == 0} {
        error "picture: no cell matches '$::env(PICTURE_HIGHLIGHT)'"
    }
    save_image -area $area -width $width $::env(PICTURE_STEM)_patch.png
    gui::clear_selections
    puts "Picture: $highlighted cells of '$::env(PICTURE_HIGHLIGHT)' drawn over the rest"
}

# TREE AND TRUNK
# Each is drawn alone, and so are the names of the regions, so that the picture's recipe can lay them over the cells
# in colours of their own.
gui::clear_highlights -1
gui::set_display_controls "*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Highlight selected" visible true
foreach net $tree_nets {
    gui::highlight_net $net 0
}
foreach inst $tree_cells {
    gui::selection_add_inst [$inst getName]
}
save_image -area $area -width $width $::env(PICTURE_STEM)_tree.png

gui::clear_highlights -1
gui::clear_selections
foreach net $trunk_nets {
    gui::highlight_net $net 0
}
foreach inst $trunk_cells {
    gui::selection_add_inst $inst
}
save_image -area $area -width $width $::env(PICTURE_STEM)_trunk.png

# NAMES
# Each region is named at the centre of its clock sinks.
gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
gui::set_display_controls "Misc/Labels" visible true
set names {queues queues shaper shaper sched scheduler fetch fetch axi axi_clk ungated ungated tx0 tx0 tx1 tx1 ref ref}
dict for {label places} $label_places {
    set count [llength $places]
    set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double($count * $dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double($count * $dbu)}]
    add_label -position [list $x $y] -anchor center -color white -size $::env(PICTURE_LABEL_SIZE) \
        [dict get $names $label]
}
save_image -area $area -width $width $::env(PICTURE_STEM)_names.png
