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
                dict set repeaters [$inst getName] 1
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
                dict set repeaters [$inst getName] 1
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

proc row {label bank counts} {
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
    set bus [lindex $label 0]
    foreach kind {setup hold} {
        if {![dict exists $slack $bus,$bank,$kind]} {
            fail "the flat timing gave no $kind slack for $bus of $bank"
        }
    }
    list [lindex $label 1] $bank [llength $counts] [format %.2f [expr {$total / 1000.0}]] \
        [expr {[llength $shares] ? [join $shares ", "] : "none"}] \
        [expr {$low == $high ? $low : "$low to $high"}] [dict size $repeaters] \
        [dict get $slack $bus,$bank,setup] [dict get $slack $bus,$bank,hold]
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
        lappend rows [row $label $bank $counts]
    }
}

# mesh lane, from the west ports to the east ones
set nets {}
set repeaters {}
set counts {}
foreach bterm [$block getBTerms] {
    if {[string match {mesh_in\[*} [$bterm getName]]} {
        lappend counts [walk_forward [$bterm getNet]]
    }
}
lappend rows [row {mesh {mesh lane}} - $counts]

# reStructuredText table
set heading {Bus Bank Bits {Wire (mm)} Layers Stations Repeaters {Setup (ps)} {Hold (ps)}}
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
    "Each bus between a bank and the top has one row for each bank, and the mesh" \
    "lane has one row for all its bits. A bus is followed from the bank pin, or" \
    "from ``mesh_in``, through buffers and inverters on the top's routed wires." \
    "Stations are the registers that a bit passes on that way, entering at D." \
    "Repeaters are the buffers and inverters passed. The wire is the routed" \
    "length of the nets passed, and a net shared by several banks counts in" \
    "full for each. Slack is the worst of flat timing in functional mode on" \
    "the paths through the bus, setup at SS and hold at FF. The status bus" \
    "contains ``gate_done``, ``squash``, ``rb_*``, ``err_*`` and ``inj_used``." \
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
