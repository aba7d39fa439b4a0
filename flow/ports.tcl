proc bit_index {name} {
    if {[regexp {\[(\d+)\]$} $name -> bit]} {
        return $bit
    }
    return -1
}

proc ports_matching {pattern} {
    set low 0
    set high -1
    regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> pattern low high
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        if {[string match $pattern $name] || [string match "$pattern\\\[*\\\]" $name]} {
            set bit [bit_index $name]
            if {$high < 0 || ($bit >= $low && $bit <= $high)} {
                lappend names $name
            }
        }
    }
    if {![llength $names]} {
        error "pin pattern $pattern matches no port"
    }
    return [lsort -command {apply {{a b} {expr {[bit_index $a] - [bit_index $b]}}}} $names]
}

# a signal pin on a strap layer keeps clear of the grid's straps, whose
# pairs repeat from the core's edge at offset, width, spacing and pitch
proc under_strap {layer position} {
    global grid_straps block units
    if {![dict exists $grid_straps $layer]} {
        return 0
    }
    set strap [dict get $grid_straps $layer]
    set core [$block getCoreArea]
    set direction [[[ord::get_db_tech] findLayer $layer] getDirection]
    set origin [expr {($direction eq "HORIZONTAL" ? [$core yMin] : [$core xMin]) / double($units)}]
    set width [dict get $strap width]
    set start [expr {$origin + [dict get $strap offset] - $width / 2.0}]
    set span [expr {2 * $width + [dict get $strap spacing]}]
    set guard 0.08
    set phase [expr {fmod($position - $start + $guard, [dict get $strap pitch])}]
    if {$phase < 0} {
        set phase [expr {$phase + [dict get $strap pitch]}]
    }
    expr {$phase < $span + 2 * $guard}
}
