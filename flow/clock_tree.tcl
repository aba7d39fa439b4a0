# port registers, those that a data input reaches or a data output is
# reached from; clock gates are not registers here
proc port_register_clock_pins {} {
    set skipped {clk rst rst_n ring_* scan_*}
    set filter [join [lmap pattern $skipped { string cat "name !~ $pattern" }] " && "]
    set inputs [get_ports * -filter "direction == input && $filter"]
    set outputs [get_ports * -filter "direction == output && $filter"]
    set registers [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        dict set registers [get_full_name [get_cells -of_objects $pin]] $pin
    }
    set pins {}
    foreach cell [lsort -unique [lmap cell [concat \
            [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
            [get_fanin -to $outputs -startpoints_only -flat -only_cells]] { get_full_name $cell }]] {
        if {[dict exists $registers $cell]} {
            lappend pins [dict get $registers $cell]
        }
    }
    return $pins
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term getIoType] eq "OUTPUT"} {
            return [$term getInst]
        }
    }
    return ""
}
