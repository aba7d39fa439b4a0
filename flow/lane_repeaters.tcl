# Each bit of a lane group gets a port buffer in the bay by the die edge and
# a repeater in each further bay, in order from the port inward, and its
# station register stands in the group's station box at the spine's edge.
# Repeaters take the master given for the port's direction, and an output's
# port buffer takes it too.
# The cells are placed bit by bit in the order of the pins along the edge,
# and fixed. The buffers and the wires between them are kept from repair;
# the wire between the station and its repeater is left to it.
source flow/ports.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc lane_net {name} {
    global block
    odb::dbNet_create $block $name
}

proc lane_cell {name master} {
    global block
    odb::dbInst_create $block [[ord::get_db] findMaster $master] $name
}

set caps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {ENDCAP CORE_WELLTAP}} {
        lappend caps $inst
    }
}

proc lane_driver {net} {
    foreach term [$net getITerms] {
        if {[$term getIoType] eq "OUTPUT"} {
            return [$term getInst]
        }
    }
    error "net [$net getName] has no driver"
}

# free sites of the rows in a box, as a row and the next free x
proc bay_slots {box} {
    global block units caps
    lassign [lmap value $box { expr {round($value * $units)} }] llx lly urx ury
    set slots {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= $llx || [$row_box xMin] >= $urx || [$row_box yMin] < $lly || [$row_box yMax] > $ury} continue
        set site [[$row getSite] getWidth]
        set west [expr {[$row_box xMin] + max(0, ($llx - [$row_box xMin] + $site - 1) / $site) * $site}]
        set east [expr {min([$row_box xMax], $urx)}]
        foreach inst $caps {
            set inst_box [$inst getBBox]
            if {[$inst_box yMin] != [$row_box yMin] || [$inst_box xMax] <= $west || [$inst_box xMin] >= $east} continue
            if {[$inst_box xMin] <= $west} {
                set west [$inst_box xMax]
            } else {
                set east [$inst_box xMin]
            }
        }
        lappend slots [list $row $west $east]
    }
    return [lsort -command {apply {{a b} {
        expr {[[[lindex $a 0] getBBox] yMin] - [[[lindex $b 0] getBBox] yMin]}
    }}} $slots]
}

# the row nearest y with room for one more cell
proc place_in_bay {inst slots_name y} {
    upvar $slots_name slots
    set width [[$inst getMaster] getWidth]
    set best -1
    for {set index 0} {$index < [llength $slots]} {incr index} {
        lassign [lindex $slots $index] row next east
        if {$next + $width > $east} continue
        set box [$row getBBox]
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    if {$best < 0} {
        error "a lane box is full at [$inst getName]"
    }
    lassign [lindex $slots $best] row next east
    $inst setOrient [$row getOrient]
    $inst setLocation $next [[$row getBBox] yMin]
    $inst setPlacementStatus LOCKED
    lset slots $best 1 [expr {$next + $width}]
}

set inserted 0
set lane_cells {}
set kept_nets {}
set bay_rows {}
foreach {group bays station} $lane_repeaters {
    set slots [lmap bay $bays { bay_slots $bay }]
    set station_slots [bay_slots $station]
    set ports {}
    foreach name [ports_matching $group] {
        set bterm [$block findBTerm $name]
        set box [$bterm getBBox]
        lappend ports [list $bterm [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach port [lsort -integer -index 1 $ports] {
        lassign $port bterm y
        set net [$bterm getNet]
        set name [$bterm getName]
        set stem [regsub -all {[\[\]]} $name _]

        # the port buffer that buffer_ports gave the port
        set port_buffer ""
        foreach term [$net getITerms] {
            set port_buffer [$term getInst]
        }
        if {$port_buffer eq "" || [llength [$net getITerms]] != 1} {
            error "port $name has no single port buffer"
        }
        set master [dict get $lane_buffers [$bterm getIoType]]
        if {[$bterm getIoType] eq "OUTPUT"} {
            $port_buffer swapMaster [[ord::get_db] findMaster $master]
        }
        set bay_slots [lindex $slots 0]
        place_in_bay $port_buffer bay_slots $y
        lset slots 0 $bay_slots

        # Repeaters, from the port inward. On an input each one takes over the
        # loads of the net before it; on an output each one drives the stage
        # before it.
        set stage $port_buffer
        set stages [list $port_buffer]
        set lane_nets [list $net]
        for {set bay 1} {$bay < [llength $bays]} {incr bay} {
            set repeater [lane_cell lane_${stem}_$bay $master]
            set between [lane_net lane_${stem}_${bay}_net]
            if {[$bterm getIoType] eq "INPUT"} {
                set outer [[$stage findITerm Y] getNet]
                foreach term [$outer getITerms] {
                    if {[$term getIoType] eq "INPUT"} {
                        $term disconnect
                        $term connect $between
                    }
                }
                [$repeater findITerm A] connect $outer
                [$repeater findITerm Y] connect $between
            } else {
                set stage_input [$stage findITerm A]
                set inner [$stage_input getNet]
                $stage_input disconnect
                $stage_input connect $between
                [$repeater findITerm A] connect $inner
                [$repeater findITerm Y] connect $between
            }
            set bay_slots [lindex $slots $bay]
            place_in_bay $repeater bay_slots $y
            lset slots $bay $bay_slots
            lappend lane_nets [expr {[$bterm getIoType] eq "INPUT" ? $outer : $between}]
            set stage $repeater
            lappend stages $repeater
            incr inserted
        }

        # The station register with, on an input, a buffer of its own, and
        # on an output the inverter through which it may drive the lane.
        # Left to repair, that inverter stayed an INVx1 for the 76 um to the
        # first repeater, whose slew then broke the limit once routed, and
        # repair cannot buffer ahead of a kept cell (RSZ-3006). So it takes
        # a fixed master, stands by its register, and is kept with the net
        # that it drives.
        if {[$bterm getIoType] eq "INPUT"} {
            set outer [[$stage findITerm Y] getNet]
            set buffer [lane_cell lane_${stem}_station $lane_station_buffer]
            set inner [lane_net lane_${stem}_station_net]
            set station_cells {}
            foreach term [$outer getITerms] {
                if {[$term getIoType] ne "INPUT"} continue
                if {[[[$term getInst] getMaster] isSequential]} {
                    lappend station_cells [$term getInst]
                }
                $term disconnect
                $term connect $inner
            }
            [$buffer findITerm A] connect $outer
            [$buffer findITerm Y] connect $inner
            lappend station_cells $buffer
            lappend stages $buffer
            lappend lane_nets $outer
        } else {
            set driver [lane_driver [[$stage findITerm A] getNet]]
            set station_cells [list $driver]
            if {![[$driver getMaster] isSequential]} {
                $driver swapMaster [[ord::get_db] findMaster $lane_station_inverter]
                lappend stages $driver
                lappend lane_nets [[$driver findITerm Y] getNet]
                set station_cells [list [lane_driver [[$driver findITerm A] getNet]] $driver]
            }
        }
        foreach cell $station_cells {
            place_in_bay $cell station_slots $y
        }

        lappend lane_cells {*}$stages
        lappend kept_nets {*}$lane_nets
    }
    lappend bay_rows {*}[concat {*}$slots]
}

# The bays are closed to every other cell: what each row has left is
# blocked. A blockage over the lane's own cells would take them out of
# their rows for the placement check.
foreach slot $bay_rows {
    lassign $slot row next east
    if {$next < $east} {
        set box [$row getBBox]
        odb::dbBlockage_create $block $next [$box yMin] $east [$box yMax]
    }
}
global_connect
foreach inst $lane_cells {
    $inst setDoNotTouch 1
}
foreach net [lsort -unique $kept_nets] {
    $net setDoNotTouch 1
}
puts "lane repeaters: $inserted inserted, [llength $lane_cells] lane cells and [llength [lsort -unique $kept_nets]] nets kept from repair"
