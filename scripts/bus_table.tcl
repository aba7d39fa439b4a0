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

# places of the lane's M2, in um
foreach name {closed_layers channels spine_west spine_east} {
    if {![info exists $name]} {
        fail "the setup has no $name"
    }
}
if {![dict exists $closed_layers M2]} {
    fail "the setup closes no part of M2 to the global router"
}
if {[info procs bays_of] eq ""} {
    fail "the setup gives no repeater bays"
}
set closed [dict get $closed_layers M2]
set grid [$block getGCellGrid]
if {$grid eq "NULL" || [llength [$grid getGridY]] < 2} {
    fail "the routed database has no gcell grid"
}
set grid_rows [lmap y [$grid getGridY] { expr {$y / double($units)} }]
set die_top [expr {[[$block getDieArea] yMax] / double($units)}]
set bays {}
set edge_rows {}
foreach {lower upper} $channels {
    foreach side {west east} {
        lappend bays {*}[bays_of $side $lower $upper]
    }
    foreach {edge upward} [list $lower 1 $upper 0] {
        set start [lindex $grid_rows 0]
        set end $die_top
        foreach y $grid_rows {
            if {$upward ? $y <= $edge : $y < $edge} {
                set start $y
            } else {
                set end $y
                break
            }
        }
        lappend edge_rows [list $start $end]
    }
}
if {![llength $bays]} {
    fail "the setup gives no repeater bays"
}

# length of a horizontal or vertical centre line inside a box
proc inside {line box} {
    lassign $line x0 y0 x1 y1
    lassign $box llx lly urx ury
    if {$y0 == $y1} {
        if {$y0 < $lly || $y0 >= $ury} {
            return 0.0
        }
        return [expr {max(0.0, min($x1, $urx) - max($x0, $llx))}]
    }
    if {$x0 < $llx || $x0 >= $urx} {
        return 0.0
    }
    expr {max(0.0, min($y1, $ury) - max($y0, $lly))}
}

proc distance {x y box} {
    lassign $box llx lly urx ury
    expr {hypot(max(0.0, max($llx - $x, $x - $urx)), max(0.0, max($lly - $y, $y - $ury)))}
}

proc microns {rect} {
    global units
    lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] { expr {$value / double($units)} }
}

# Each piece of M2 on the channel's nets is split along its centre line
# over the edge rows of the closed channel, the rest of it, the bays and
# the spine. A piece whose ends both lie within 1 um of a pin of its own
# net is counted as pin access as well.
proc lane_m2 {label} {
    global nets closed bays edge_rows spine_west spine_east die_top
    set places [dict create edge 0.0 channel 0.0 bays 0.0 spine 0.0]
    set total 0.0
    set access 0.0
    set spine [list $spine_west 0 $spine_east $die_top]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set pins [lmap term [$net getITerms] { microns [$term getBBox] }]
        foreach term [$net getBTerms] {
            lappend pins [microns [$term getBBox]]
        }
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $piece]} {
                set shape [odb::dbWirePathShape_shape_get $piece]
                if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M2"} continue
                lassign [microns $shape] llx lly urx ury
                set half [expr {min($urx - $llx, $ury - $lly) / 2.0}]
                if {$urx - $llx >= $ury - $lly} {
                    set y [expr {($lly + $ury) / 2.0}]
                    set line [list [expr {$llx + $half}] $y [expr {$urx - $half}] $y]
                } else {
                    set x [expr {($llx + $urx) / 2.0}]
                    set line [list $x [expr {$lly + $half}] $x [expr {$ury - $half}]]
                }
                lassign $line x0 y0 x1 y1
                set length [expr {$x1 - $x0 + $y1 - $y0}]
                set total [expr {$total + $length}]
                foreach {llx lly urx ury} $closed {
                    set all [inside $line [list $llx $lly $urx $ury]]
                    if {$all == 0.0} continue
                    set edge 0.0
                    foreach band $edge_rows {
                        lassign $band low high
                        set edge [expr {$edge + [inside $line [list $llx [expr {max($lly, $low)}] $urx [expr {min($ury, $high)}]]]}]
                    }
                    dict set places edge [expr {[dict get $places edge] + $edge}]
                    dict set places channel [expr {[dict get $places channel] + $all - $edge}]
                }
                foreach bay $bays {
                    dict set places bays [expr {[dict get $places bays] + [inside $line $bay]}]
                }
                dict set places spine [expr {[dict get $places spine] + [inside $line $spine]}]
                foreach pin $pins {
                    if {max([distance $x0 $y0 $pin], [distance $x1 $y1 $pin]) <= 1.0} {
                        set access [expr {$access + $length}]
                        break
                    }
                }
            }
        }
    }
    set placed [tcl::mathop::+ {*}[dict values $places]]
    if {$placed > $total + 0.01} {
        fail "the places of the $label channel's M2 overlap ([format "%.1f of %.1f um" $placed $total])"
    }
    if {$total == 0.0} {
        return [list $label 0.00 "" "" "" "" "" ""]
    }
    set cells [list $label [format %.2f [expr {$total / 1000.0}]]]
    foreach value [concat [dict values $places] [expr {$total - $placed}] $access] {
        lappend cells [format %.0f%% [expr {100.0 * $value / $total}]]
    }
    return $cells
}

# mesh lane, from the west ports to the east ones, a channel at a time
set lane_rows {}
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
    lappend lane_rows [lane_m2 $channel]
}

# reStructuredText tables
proc table {heading rows} {
    set widths [lmap title $heading { string length $title }]
    foreach cells $rows {
        set widths [lmap width $widths cell $cells { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines {}
    foreach cells [concat [list $heading] $rows] {
        lappend lines [string trimright [join [lmap width $widths cell $cells { format %-${width}s $cell }] "  "]]
    }
    concat [list $rule [lindex $lines 0] $rule] [lrange $lines 1 end] [list $rule]
}

proc wrap {text} {
    set lines {}
    set line ""
    foreach word [split $text " "] {
        if {$line ne "" && [string length "$line $word"] > 74} {
            lappend lines $line
            set line $word
        } else {
            set line [string trim "$line $word"]
        }
    }
    lappend lines $line
}

# places that hold a tenth or more of each channel's M2, in words
set places {{in the edge rows} {in the rest of the channel} {in the bays} {in the spine} elsewhere}
set summary {}
foreach cells $lane_rows {
    set parts {}
    foreach share [lrange $cells 2 6] place $places {
        if {$share ne "" && [string trimright $share %] >= 10} {
            lappend parts [list [string trimright $share %] $place]
        }
    }
    if {![llength $parts]} {
        lappend summary "The lane has no M2 in the [lindex $cells 0] channel."
        continue
    }
    set words {}
    foreach part [lsort -integer -decreasing -index 0 $parts] {
        lassign $part share place
        lappend words [expr {[llength $words] ? "$share% $place" : "$share% of the lane's M2 lies $place"}]
    }
    if {[llength $words] > 1} {
        set words [list "[join [lrange $words 0 end-1] ", "] and [lindex $words end]"]
    }
    lappend summary "In the [lindex $cells 0] channel [lindex $words 0]."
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
    ""]
lappend text {*}[table {Bus Bank Bits {Wire (mm)} Layers Stations Repeaters {Other cells} {Setup (ps)} {Hold (ps)}} $rows]
lappend text \
    "" \
    "M2 of the mesh lane" \
    "-------------------" \
    "" \
    "The lane is planned on M4 and M6, and M2 is closed to the global router" \
    "in each channel outside the repeater bays. The table below gives where" \
    "the lane's M2 lies in the routed database, as shares of its M2 in each" \
    "channel. The edge rows are the outermost row of global-route cells along" \
    "each long edge of a channel's closed part, beside a bank or the die edge," \
    "and the rest of the channel is the closed part outside them. M2 is open" \
    "in the bays and in the spine, which contains the stations and the wires" \
    "between them. A piece of wire is counted along its centre line. Pin" \
    "access counts, wherever it lies, the M2 whose ends both lie within 1 um" \
    "of a pin of its own net. The closed parts' edge rows keep M2 for the" \
    "global router, whose public source reduces the first and last row of a" \
    "region by one less the adjustment, nothing at 1.0. This reading was not" \
    "checked against the installed build, and the v1.0 layout keeps it." \
    "" \
    {*}[wrap [join $summary " "]] \
    ""
lappend text {*}[table {Channel {M2 (mm)} {Edge rows} {Rest of channel} Bays Spine Elsewhere {Pin access}} $lane_rows]
set handle [open $::env(TABLE) w]
puts $handle [join $text "\n"]
close $handle
puts [join $text "\n"]

if {[llength $unrouted]} {
    fail "[llength $unrouted] nets of the buses have no routed wire, among them [lrange $unrouted 0 4]"
}
