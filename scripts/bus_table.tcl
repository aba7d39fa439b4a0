source flow/common.tcl

proc fail {text} {
    puts "FAIL $text"
    exit 1
}

# worst flat slack of each bus, setup at SS and hold at FF
set slack {}
foreach {session check} {func_SS setup func_FF hold} {
    set file $::env(SLACK_DIR)/$session/bus_slack.txt
    if {![file readable $file]} {
        fail "$file is missing, run the flat timing first"
    }
    set handle [open $file]
    foreach line [split [string trim [read $handle]] "\n"] {
        lassign $line bus bank kind value
        dict set slack $bus,$bank,$kind $value
    }
    close $handle
}

read_views
read_libs SS
read_db $::env(DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set register_masters {}
foreach cell [all_registers -cells] {
    dict set register_masters [get_property $cell ref_name] 1
}
set repeater_masters {}
foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        dict set repeater_masters [get_name $cell] 1
    }
}

# A walk follows a bus bit from its pin through buffers and inverters, and
# through registers entered at D, which it counts as stations. It stops at
# any other cell, at a port and at a macro. The nets and repeaters that it
# passes are collected for the whole bus.
proc kind_of {inst} {
    global register_masters repeater_masters
    set master [[$inst getMaster] getName]
    if {[dict exists $repeater_masters $master]} {
        return repeater
    }
    if {[dict exists $register_masters $master]} {
        return register
    }
    return logic
}

proc pin_net {inst test} {
    foreach iterm [$inst getITerms] {
        if {[$iterm $test] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc walk_forward {net} {
    global nets repeaters
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
        return 0
    }
    dict set nets [$net getName] $net
    set stations 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        switch [kind_of $inst] {
            repeater {
                dict set repeaters [$inst getName] $inst
                set stations [expr {max($stations, [walk_forward [pin_net $inst isOutputSignal]])}]
            }
            register {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    set stations [expr {max($stations, 1 + [walk_forward [pin_net $inst isOutputSignal]])}]
                }
            }
        }
    }
    return $stations
}

proc walk_backward {net} {
    global nets repeaters
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
        return 0
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        switch [kind_of $inst] {
            repeater {
                dict set repeaters [$inst getName] $inst
                return [walk_backward [pin_net $inst isInputSignal]]
            }
            register {
                foreach data [$inst getITerms] {
                    if {[[$data getMTerm] getName] eq "D"} {
                        return [expr {1 + [walk_backward [$data getNet]]}]
                    }
                }
            }
        }
    }
    return 0
}

# routed length of each layer, in um
proc layer_lengths {} {
    global nets units unrouted
    set lengths {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend unrouted $name
            continue
        }
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $piece]} {
                set shape [odb::dbWirePathShape_shape_get $piece]
                if {[$shape isVia]} continue
                dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
            }
        }
    }
    dict map {layer length} $lengths { expr {$length / double($units)} }
}

proc row {label bank key counts} {
    global repeaters slack
    set lengths [layer_lengths]
    set total [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
    set shares {}
    foreach {layer length} [lsort -stride 2 -index 0 $lengths] {
        if {$length >= 0.005 * $total} {
            lappend shares [format "%s %.0f%%" $layer [expr {100.0 * $length / $total}]]
        }
    }
    set low [tcl::mathfunc::min {*}$counts]
    set high [tcl::mathfunc::max {*}$counts]
    foreach kind {setup hold} {
        if {![dict exists $slack $key,$kind]} {
            fail "the flat timing gave no $kind slack for [join [split $key ,]]"
        }
    }

    # On the lane the kept, locked cells are its own repeaters and station
    # cells, and every other one passed is counted apart. The banks' buses
    # have no kept cells, so their repeaters are not split.
    set own [dict size $repeaters]
    set others ""
    if {[string match mesh,* $key]} {
        set own 0
        dict for {name inst} $repeaters {
            if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "LOCKED"} {
                incr own
            }
        }
        set others [expr {[dict size $repeaters] - $own}]
    }
    list $label $bank [llength $counts] [format %.2f [expr {$total / 1000.0}]] \
        [expr {[llength $shares] ? [join $shares ", "] : "none"}] \
        [expr {$low == $high ? $low : "$low to $high"}] $own $others \
        [dict get $slack $key,setup] [dict get $slack $key,hold]
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set buses {
    {cmd {``cmd_*``}} {cmd_*} in
    {wb {``wb_*``}} {wb_*} in
    {inj {``inj_*``}} {inj_arm inj_parity inj_bit*} in
    {rd {``rd_*``}} {rd_*} out
    {dl {``dl_*``}} {dl_*} out
    {status status} {gate_done squash rb_* err_* inj_used} out
}
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "llc_bank"} {
        lappend banks [$inst getName]
    }
}

set unrouted {}
set rows {}
foreach {label patterns direction} $buses {
    foreach bank [lsort $banks] {
        set nets {}
        set repeaters {}
        set counts {}
        foreach iterm [[$block findInst $bank] getITerms] {
            if {![matches [[$iterm getMTerm] getName] $patterns]} continue
            if {$direction eq "in"} {
                lappend counts [walk_backward [$iterm getNet]]
            } else {
                lappend counts [walk_forward [$iterm getNet]]
            }
        }
        lappend rows [row [lindex $label 1] $bank [lindex $label 0],$bank $counts]
    }
}

# mesh lane, from the west ports to the east ones, a channel at a time
foreach {channel low high} {north 0 95 centre 96 191 south 192 287} {
    set nets {}
    set repeaters {}
    set counts {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        set bterm [$block findBTerm "mesh_in\[$bit\]"]
        if {$bterm eq "NULL"} {
            fail "the routed database has no port mesh_in\[$bit\]"
        }
        lappend counts [walk_forward [$bterm getNet]]
    }
    lappend rows [row "mesh $channel" "" mesh,$channel $counts]
}

# reStructuredText table
set heading {Bus Bank Bits {Wire (mm)} Layers Stations Repeaters {Other cells} {Setup (ps)} {Hold (ps)}}
set widths [lmap title $heading { string length $title }]
foreach line $rows {
    set widths [lmap width $widths cell $line { expr {max($width, [string length $cell])} }]
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
proc line {cells} {
    global widths
    string trimright [join [lmap width $widths cell $cells { format %-${width}s $cell }] "  "]
}

set text [list \
    ".. generated by make bus-table from the routed database; do not edit" \
    "" \
    "Bus table" \
    "=========" \
    "" \
    "Each bus between a bank and the top has one row for each bank. The mesh" \
    "lane has one row for each of its three channels: north carries bits 0 to" \
    "95 of ``mesh_in`` and ``mesh_out``, centre bits 96 to 191 and south bits" \
    "192 to 287. A bus is followed from the bank pin, or from ``mesh_in``," \
    "through buffers and inverters on the top's routed wires. Stations are the" \
    "registers that a bit passes on that way, entering at D. The wire is the" \
    "routed length of the nets passed, and a net shared by several banks" \
    "counts in full for each." \
    "" \
    "On a bank's bus the repeaters are all the buffers and inverters passed," \
    "and the column of other cells is left empty. On the lane the repeaters" \
    "are its own cells, which are kept from repair and locked in place: on" \
    "each side of the spine a port buffer and two repeaters (``lane_*``) for" \
    "each bit, the buffer ahead of each input station (``lane_*_station``) and" \
    "the inverter through which each output station drives the lane. The" \
    "other cells are the rest of the buffers and inverters passed on the lane:" \
    "one inverter per bit from synthesis between the stations, and the cells" \
    "that repair added, hold buffers among them." \
    "" \
    "Slack is the worst of flat timing in functional mode on the paths through" \
    "the bus, or through the channel's stations and ``mesh_out`` ports, setup" \
    "at SS and hold at FF. The status bus contains ``gate_done``, ``squash``," \
    "``rb_*``, ``err_*`` and ``inj_used``." \
    "" \
    $rule [line $heading] $rule]
foreach cells $rows {
    lappend text [line $cells]
}
lappend text $rule
set handle [open $::env(TABLE) w]
puts $handle [join $text "\n"]
close $handle
puts [join $text "\n"]

if {[llength $unrouted]} {
    fail "[llength $unrouted] nets of the buses have no routed wire, among them [lrange $unrouted 0 4]"
}
