# Clock pins of this level's registers that exchange data with a hardened
# block, the reference of its port budgets and of flat timing's skew check.
# The block's reset reaches nearly every register, so it makes no neighbour.
# Supply pins are left out, since get_fanin stops with a segmentation fault
# on them.
proc block_neighbours {inst_name} {
    set registers [dict create]
    foreach pin [all_registers -rise_clock clk -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
        dict set registers [get_full_name $cell] $pin
    }
    set into {}
    set out_of {}
    foreach pin [get_pins $inst_name/*] {
        set name [get_property $pin lib_pin_name]
        if {$name in {clk rst} || [string match scan_* $name]} continue
        if {[[sta::sta_to_db_pin $pin] getSigType] in {POWER GROUND}} continue
        switch [get_property $pin direction] {
            input { lappend into $pin }
            output { lappend out_of $pin }
        }
    }
    set found [dict create]
    foreach pin [concat [get_fanin -to $into -startpoints_only] [get_fanout -from $out_of -endpoints_only]] {
        if {[get_property $pin is_port]} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $registers $name]} {
            dict set found $name [dict get $registers $name]
        }
    }
    return [dict values $found]
}

# the block's port registers midway between early and late at SS: their
# mean, earliest and latest, from the block's views
proc read_port_arrival {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {mid (-?[0-9.]+) ps, from (-?[0-9.]+) to (-?[0-9.]+) ps} $text -> mean low high]} {
        error "no port register arrival in $file"
    }
    return [dict create mean $mean low $low high $high]
}

proc mid_arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# the block's earliest and latest port register against the neighbours' mean
proc block_extremes {name arrival mean} {
    set clock [mid_arrival [get_pins $name/clk]]
    list [expr {$clock + [dict get $arrival low] - $mean}] [expr {$clock + [dict get $arrival high] - $mean}]
}

# A routed stage at SS alone, for the stages that set the blocks' clocks on
# the extracted wires: with the fast corner loaded as well, the early
# arrival would be the fast corner's.
proc load_routed_ss {stage} {
    global out_dir
    read_views
    read_libs SS
    read_db $out_dir/$stage.odb
    read_spef $out_dir/$stage.spef
    set ::clock_tree_built 1
    read_constraints
}

# each hardened block instance of this level with its port register arrival,
# in the order of the block LEFs and then of the database
proc block_instances {} {
    global block_lefs
    set found {}
    foreach lef $block_lefs {
        set master_name [file rootname [file tail $lef]]
        set arrival [read_port_arrival [file rootname $lef]_clock.txt]
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq $master_name} {
                lappend found $inst $arrival
            }
        }
    }
    return $found
}

# the mean of the neighbours' clock arrivals, midway between early and late,
# as the timing stands when it is called
proc neighbour_mean {name} {
    set neighbours [block_neighbours $name]
    expr {[tcl::mathop::+ 0.0 {*}[lmap pin $neighbours { mid_arrival $pin }]] / [llength $neighbours]}
}

# a pin moved to another net
proc reconnect {term net} {
    $term disconnect
    $term connect $net
}
