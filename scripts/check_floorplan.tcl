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
