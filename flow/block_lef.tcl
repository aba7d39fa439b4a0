# The top's drop analysis ties a block's supply current to the centre of
# each of its pin shapes, so a whole M6 strap put a bank's current in the
# middle of the bank and read 10.8% of drop at the top where the same grid
# read 4.7% with the straps in pieces. The abstract therefore gives each
# strap as abutting pieces about one M5 pitch long, the same metal.
proc split_supply_straps {lef layer piece} {
    set handle [open $lef]
    set lines [split [read $handle] "\n"]
    close $handle
    set pin ""
    set current ""
    set out {}
    foreach line $lines {
        if {[regexp {^\s*PIN (\S+)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> name]} {
            set current $name
        }
        if {$pin in {VDD VSS} && $current eq $layer && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1]} {
            set count [expr {max(1, round(($x1 - $x0) / $piece))}]
            set step [expr {($x1 - $x0) / $count}]
            for {set index 0} {$index < $count} {incr index} {
                set left [expr {$x0 + $index * $step}]
                set right [expr {$index == $count - 1 ? $x1 : $x0 + ($index + 1) * $step}]
                lappend out [format "%sRECT  %.3f %s %.3f %s ;" $indent $left $y0 $right $y1]
            }
            continue
        }
        lappend out $line
    }
    set handle [open $lef w]
    puts -nonewline $handle [join $out "\n"]
    close $handle
}
