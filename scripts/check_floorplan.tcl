source flow/platform.tcl
source $::env(SETUP)
source flow/ports.tcl
source $platform_dir/liberty_suppressions.tcl

foreach lef [concat [list $tech_lef] $cell_lefs [macro_lefs $macros] $block_lefs] {
    read_lef $lef
}
foreach lib [concat [cell_libs SS] [macro_libs $macros]] {
    read_liberty $lib
}
read_db $::env(DB)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
source scripts/checks.tcl

# utilisation: cells and macros over the core
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilisation [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
puts [format "utilisation %.3f, target %.2f +- %.2f" $utilisation $utilisation_target $utilisation_tolerance]
if {abs($utilisation - $utilisation_target) > $utilisation_tolerance} {
    fault [format "utilisation %.3f is not within %.2f of %.2f" $utilisation $utilisation_tolerance $utilisation_target]
}

# macros: each one where the setup puts it, in its orientation
foreach {pattern master orient x y} $macro_places {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fault "macro pattern $pattern matches [llength $found] instances"
        continue
    }
    set inst [lindex $found 0]
    set name [$inst getName]
    if {[$inst getOrient] ne $orient} {
        fault "$name has orientation [$inst getOrient], the floorplan wants $orient"
    }
    set box [$inst getBBox]
    if {abs([um [$box xMin]] - $x) > 0.1 || abs([um [$box yMin]] - $y) > 0.1} {
        fault "$name is at ([um [$box xMin]], [um [$box yMin]]), the floorplan wants ($x, $y)"
    }
    if {![$inst isFixed]} {
        fault "$name is not fixed"
    }
}

# keep-outs: no row within the halo of a macro, and each channel under its
# blockage
set halo [expr {round($macro_halo * $units) - 1}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$rbox xMax] &&
            [$rbox yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$rbox yMax]} {
            fault "row [$row getName] lies within the keep-out of [$inst getName]"
            break
        }
    }
}
foreach {llx lly urx ury} $channel_boxes {
    set covered 0
    foreach blockage [$block getBlockages] {
        set bbox [$blockage getBBox]
        if {abs([um [$bbox xMin]] - $llx) < 0.01 && abs([um [$bbox yMin]] - $lly) < 0.01 &&
            abs([$blockage getMaxDensity] - $channel_density * 100) < 0.5} {
            set covered 1
        }
    }
    if {!$covered} {
        fault "channel at ($llx, $lly) has no blockage at [expr {$channel_density * 100}]%"
    }
}

# repeater bays: no cell in a channel, nothing in a bay but lane cells and
# physical cells, and each bay holds one lane cell per bit of its group. A lane
# cell is one that the lane script fixed: do-not-touch and locked. The only
# lane cells outside the bays are the stations' own, one per bit in its
# group's station box.
if {[info exists lane_repeaters]} {
    proc dbu_box {box} {
        global units
        lmap value $box { expr {round($value * $units)} }
    }

    set channels {}
    foreach {llx lly urx ury} $channel_boxes {
        lappend channels [dbu_box [list $llx $lly $urx $ury]]
    }
    set bays {}
    set stations {}
    foreach {group group_bays station} $lane_repeaters {
        set needed [llength [ports_matching $group]]
        foreach bay $group_bays {
            lappend bays [list [dbu_box $bay] $group $needed]
        }
        lappend stations [list [dbu_box $station] $group $needed]
    }
    set held [lrepeat [llength $bays] 0]
    set station_held [lrepeat [llength $stations] 0]

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        set name [$inst getName]
        set type [$master getType]
        set lane [expr {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "LOCKED"}]
        set physical [expr {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]}]
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xmin ymin xmax ymax

        foreach channel $channels {
            lassign $channel llx lly urx ury
            if {$xmin < $urx && $llx < $xmax && $ymin < $ury && $lly < $ymax} {
                fault "cell $name ([$master getName]) lies in the channel at ([um $llx], [um $lly]) to ([um $urx], [um $ury])"
                break
            }
        }

        set home -1
        for {set index 0} {$index < [llength $bays]} {incr index} {
            lassign [lindex $bays $index] bay group
            lassign $bay llx lly urx ury
            if {$xmax <= $llx || $urx <= $xmin || $ymax <= $lly || $ury <= $ymin} continue
            if {!$lane && !$physical} {
                fault "cell $name ([$master getName]) in the $group bay at ([um $llx], [um $lly]) is neither a lane cell nor a physical cell"
            }
            if {$lane && $llx <= $xmin && $xmax <= $urx && $lly <= $ymin && $ymax <= $ury} {
                set home $index
            }
        }
        if {$lane && $home < 0} {
            for {set index 0} {$index < [llength $stations]} {incr index} {
                lassign [lindex [lindex $stations $index] 0] llx lly urx ury
                if {$llx <= $xmin && $xmax <= $urx && $lly <= $ymin && $ymax <= $ury} {
                    lset station_held $index [expr {[lindex $station_held $index] + 1}]
                    set home station
                    break
                }
            }
        }
        if {$lane} {
            if {$home < 0} {
                fault "lane cell $name at ([um $xmin], [um $ymin]) lies in no bay and no station box"
            } elseif {$home ne "station"} {
                lset held $home [expr {[lindex $held $home] + 1}]
            }
        }
    }

    foreach bay $bays count $held {
        lassign $bay box group needed
        if {$count != $needed} {
            fault "the $group bay at ([um [lindex $box 0]], [um [lindex $box 1]]) holds $count lane cells, the group needs $needed"
        }
    }
    foreach station $stations count $station_held {
        lassign $station box group needed
        if {$count != $needed} {
            fault "the $group station box at ([um [lindex $box 0]], [um [lindex $box 1]]) holds $count lane cells, the group needs $needed"
        }
    }
    puts "lane cells [tcl::mathop::+ {*}$held] in [llength $bays] bays, [tcl::mathop::+ {*}$station_held] in [llength $stations] station boxes"
}

# pins on their edges and layers
proc edge_of {box} {
    global die
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}

set sides [dict create]
foreach {edge layers start order} $pin_groups {
    foreach item [concat {*}$order] {
        foreach name [ports_matching $item] {
            dict set sides $name [list $edge $layers]
        }
    }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![dict exists $sides $name]} {
        fault "port $name has no edge in the setup"
        continue
    }
    lassign [dict get $sides $name] edge layers
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[edge_of $box] ne $edge || $layer ni $layers} {
                fault "port $name is on the [edge_of $box] edge on $layer, the setup wants $edge on [join $layers {, }]"
            }
        }
    }
}

# Block M6 pins off the top's M6 supply tracks: no VDD or VSS shape within
# the spacing that the layer's table gives beside that shape's width and
# length, from the block's edge across the spine, so that a wire can leave
# the pin straight across the spine. The
# pin shapes come through the instance, so they are in die coordinates in
# every orientation. check_m6_shift (um, unset but in the bad case) moves
# every pin band across its track, so that a setup can show the check pins on
# strap tracks without a database that has them.
set block_masters {}
foreach {pattern master orient x y} $macro_places {
    if {$master ni $macros} {
        lappend block_masters $master
    }
}
if {[llength $block_lefs] && [llength $block_masters]} {
    set m6 [[ord::get_db_tech] findLayer M6]
    set shift [expr {[info exists check_m6_shift] ? round($check_m6_shift * $units) : 0}]
    set moved [expr {$shift ? " moved by [um $shift] um" : ""}]
    if {![info exists spine_west] || ![info exists spine_east]} {
        fault "the setup places blocks but gives no spine_west and spine_east"
        set spine_west 0
        set spine_east 0
    }
    set reach_west [expr {round($spine_west * $units)}]
    set reach_east [expr {round($spine_east * $units)}]

    # supply shapes on M6 that reach into the spine
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
                if {[$box xMax] <= $reach_west || [$box xMin] >= $reach_east} continue
                set spacing [$m6 getSpacing [expr {min([$box getDX], [$box getDY])}] [expr {max([$box getDX], [$box getDY])}]]
                lappend straps [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $spacing]
            }
        }
    }
    if {![llength $straps]} {
        fault "no M6 supply shape lies in the spine"
    }

    set pins 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $block_masters} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            foreach shape [$iterm getGeometries] {
                lassign $shape layer rect
                if {[$layer getName] ne "M6"} continue
                incr pins
                set west [expr {min([$rect xMin], $reach_west)}]
                set east [expr {max([$rect xMax], $reach_east)}]
                foreach strap $straps {
                    lassign $strap net llx lly urx ury spacing
                    set low [expr {[$rect yMin] + $shift - $spacing}]
                    set high [expr {[$rect yMax] + $shift + $spacing}]
                    if {$llx < $east && $west < $urx && $lly < $high && $low < $ury} {
                        fault "pin [[$iterm getMTerm] getName] of [$inst getName] at y [um [$rect yMin]]$moved is within [um $spacing] um of the $net strap on M6 at y [um $lly] to [um $ury], x [um $llx] to [um $urx]"
                        break
                    }
                }
            }
        }
    }
    puts "block M6 pins $pins against [llength $straps] supply shapes"
    if {!$pins} {
        fault "no block instance has a signal pin on M6"
    }
}

# scan: every register a scan flop, its enable traced to scan_en through
# buffers only
proc source_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set flops 0
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master]} continue
    incr flops
    if {![string match SDF* $master]} {
        fault "register $name is a $master, not a scan flop"
        continue
    }
    set enable [[[sta::sta_to_db_inst $cell] findITerm SE] getNet]
    if {$enable eq "NULL" || [source_port $enable] ne "scan_en"} {
        fault "scan enable of $name does not come from scan_en"
    }
}
puts "scan flops $flops"
if {!$flops} {
    fault "no registers found"
}

# routing layers: the setup's top layer is the limit's, signals stay at or
# below it, and supply shapes at or below the supply limit
set limit_layer ""
set supply_limit_layer ""
set handle [open $limits]
foreach line [split [read $handle] "\n"] {
    regexp {^\s*top_layer\s*=\s*"(\w+)"} $line -> limit_layer
    regexp {^\s*top_supply_layer\s*=\s*"(\w+)"} $line -> supply_limit_layer
}
close $handle
if {$supply_limit_layer eq ""} {
    set supply_limit_layer $limit_layer
}
if {$max_layer ne $limit_layer} {
    fault "the flow routes up to $max_layer, the limits allow $limit_layer"
}
set top_level [[[ord::get_db_tech] findLayer $limit_layer] getRoutingLevel]
set supply_level [[[ord::get_db_tech] findLayer $supply_limit_layer] getRoutingLevel]
foreach net [$block getNets] {
    set level [expr {[$net getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getRoutingLevel] > $level} {
                fault "net [$net getName] has a shape on [[$box getTechLayer] getName]"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    set level [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $level} {
                fault "port [$bterm getName] is on [[$box getTechLayer] getName]"
            }
        }
    }
}

if {[llength $faults]} {
    puts "check_floorplan: [llength $faults] faults in $::env(DB)"
    exit 1
}
puts "check_floorplan: $::env(DB) matches $::env(SETUP)"
