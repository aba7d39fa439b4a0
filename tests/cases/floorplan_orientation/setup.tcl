source flow/llc_bank/setup.tcl

# set 1 of each pair unmirrored, so its pins turn away from the channel
set places {}
foreach {pattern master orient x y} $macro_places {
    lappend places $pattern $master R0 $x $y
}
set macro_places $places
