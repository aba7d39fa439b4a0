# Layout picture of the error log ECO: the cells that the ECO stage added
# (reports/eco_log_added.txt) highlighted, in a window around them, on the
# ECO's final database. Highlighting needs the GUI, so this script runs in
# openroad -gui with Qt's offscreen platform.
# An error must end the program, which the GUI would otherwise keep open;
# the GUI returns 0 even then, so make tests that the picture was written.
if {[catch {
    set out_dir $::env(OUT_DIR)
    read_db $out_dir/12_final.odb
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]

    set handle [open $out_dir/reports/eco_log_added.txt]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    set by_name [dict create]
    foreach inst [$block getInsts] {
        dict set by_name [string map {\\ {}} [$inst getName]] $inst
    }
    set xs {}
    set ys {}
    foreach name $names {
        if {![dict exists $by_name $name]} {
            error "no instance $name"
        }
        set inst [dict get $by_name $name]
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
        gui::highlight_inst [$inst getName] 0
    }
    if {[llength $names] == 0} {
        error "no added cells listed"
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set margin [expr {10 * $units}]
    set area [lmap v [list [expr {[lindex $xs 0] - $margin}] [expr {[lindex $ys 0] - $margin}] \
        [expr {[lindex $xs end] + $margin}] [expr {[lindex $ys end] + $margin}]] { expr {$v / double($units)} }]
    puts "eco picture: [llength $names] cells in [format {%.1f %.1f %.1f %.1f} {*}$area] um"
    save_image -area $area -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {{Instances/Physical/Fill cell} false} -display_option {Nets/Signal false} \
        $out_dir/reports/layout_eco_log.png
} message]} {
    puts stderr "eco picture: $message"
    exit 1
}
exit
