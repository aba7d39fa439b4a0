source flow/common.tcl

read_views
read_db $::env(DB)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source scripts/checks.tcl

# the bad cases tighten these limits from the environment
set slvt_limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 0.25}]
set ceiling [expr {[info exists ::env(UTILISATION_CEILING)] ? $::env(UTILISATION_CEILING) : 0.70}]
set channel_limit [expr {[info exists ::env(CHANNEL_LIMIT)] ? $::env(CHANNEL_LIMIT) : 12.0}]

# cell census
set partitions [lmap lef $block_lefs { file rootname [file tail $lef] }]
set cells 0
set slvt 0
set area 0.0
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        if {[$master getName] in $partitions} {
            lappend banks $inst
        }
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
puts "standard cells $cells, not counting fill, decap, tap and endcap cells (tie cells are counted)"

# slvt share
set share [expr {$cells ? double($slvt) / $cells : 1.0}]
puts [format "slvt %d cells, share %.2f%%, limit %.2f%% (SLVT_LIMIT, default 25%%)" $slvt [expr {100 * $share}] [expr {100 * $slvt_limit}]]
if {$share > $slvt_limit} {
    fault [format "slvt share %.2f%% is above %.2f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
}

# partition utilisation: cells and macros over the core. The starting figure
# is no cap, so only the ceiling fails.
if {![llength $partitions]} {
    set core [$block getCoreArea]
    set utilisation [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
    puts [format "utilisation %.3f, started at %.2f, ceiling %.2f (UTILISATION_CEILING, default 0.70)" $utilisation $utilisation_target $ceiling]
    if {$utilisation > $ceiling} {
        fault [format "utilisation %.3f is above the ceiling of %.2f" $utilisation $ceiling]
    }
}

# Each side of a bank faces the nearest bank that overlaps it across that
# side, or else the die edge, which is kept as a box of no width.
proc distance {box other side} {
    lassign $box x0 y0 x1 y1
    lassign $other u0 v0 u1 v1
    set beside [expr {$y0 < $v1 && $v0 < $y1}]
    set above [expr {$x0 < $u1 && $u0 < $x1}]
    switch $side {
        west { set gap [expr {$beside && $u1 <= $x0 ? $x0 - $u1 : ""}] }
        east { set gap [expr {$beside && $u0 >= $x1 ? $u0 - $x1 : ""}] }
        south { set gap [expr {$above && $v1 <= $y0 ? $y0 - $v1 : ""}] }
        north { set gap [expr {$above && $v0 >= $y1 ? $v0 - $y1 : ""}] }
    }
    return $gap
}

if {[llength $partitions]} {
    puts [format "channels must be under %.1f um (CHANNEL_LIMIT, default 12 um)" $channel_limit]
    if {[llength $banks] != 4} {
        fault "[llength $banks] instances of [join $partitions {, }], the floorplan has 4"
    }

    set die [$block getDieArea]
    lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] x0 y0 x1 y1
    set outlines [list "die west edge" [list $x0 $y0 $x0 $y1] "die east edge" [list $x1 $y0 $x1 $y1] \
        "die south edge" [list $x0 $y0 $x1 $y0] "die north edge" [list $x0 $y1 $x1 $y1]]
    foreach bank $banks {
        set box [$bank getBBox]
        lappend outlines [$bank getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }

    set opposite {west east east west south north north south}
    set seen {}
    foreach bank $banks {
        set name [$bank getName]
        foreach side {west east south north} {
            set nearest ""
            foreach {other box} $outlines {
                set gap [distance [dict get $outlines $name] $box $side]
                if {$other ne $name && $gap ne "" && ($nearest eq "" || $gap < $width)} {
                    set nearest $other
                    set width $gap
                }
            }
            set pair [lsort [list $name $nearest]]
            if {$nearest eq "" || $pair in $seen} continue
            lappend seen $pair
            set facing [expr {[string match die* $nearest] ? $nearest : "$nearest [dict get $opposite $side] side"}]
            set text [format "%.3f um between %s %s side and %s" $width $name $side $facing]

            # the gap between the west and east bank columns is the spine
            if {![string match die* $nearest] && $side in {west east}} {
                puts "spine $text, not a channel"
            } elseif {$width < $channel_limit} {
                puts "channel $text"
            } else {
                fault [format "channel %s is not under %.1f um" $text $channel_limit]
            }
        }
    }
}

if {[llength $faults]} {
    puts "check_targets: [llength $faults] faults in $::env(DB)"
    exit 1
}
puts "check_targets: $::env(DB) meets its targets"
