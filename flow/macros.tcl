# each entry of macro_places names one macro by hierarchy and master and
# gives its lower-left corner and orientation
set placed {}
foreach {pattern master orient x y} $macro_places {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] instances"
    }
    set inst [lindex $found 0]
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $master} {
        error "$name is a [[$inst getMaster] getName], the floorplan expects $master"
    }
    set exact {}
    foreach exact_pattern $exact_macros {
        if {[string match $exact_pattern $name]} {
            set exact -exact
        }
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient {*}$exact
    $inst setPlacementStatus FIRM
    lappend placed $name
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ni $placed} {
        error "macro [$inst getName] has no place in the floorplan"
    }
}
