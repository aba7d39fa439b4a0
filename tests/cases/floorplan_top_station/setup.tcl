source flow/llc_data/setup.tcl

# every station box 20 um further into the spine than the stations' own cells
set moved {}
foreach {group bays station} $lane_repeaters {
    lassign $station llx lly urx ury
    set shift [expr {$llx < $die_width / 2.0 ? 20.0 : -20.0}]
    lappend moved $group $bays [list [expr {$llx + $shift}] $lly [expr {$urx + $shift}] $ury]
}
set lane_repeaters $moved
