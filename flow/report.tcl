source flow/common.tcl

set stage $::env(STAGE)
load_stage $stage
read_constraints
estimate_parasitics -placement
set reports $out_dir/reports

# summary at the slow corner, functional mode
set summary [open $reports/timing_$stage.txt w]
puts $summary "stage $stage, corner SS, mode func"
puts $summary [format "%-24s %10s" "setup wns (ps)" [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]]
puts $summary [format "%-24s %10s" "setup tns (ps)" [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]]
puts $summary [format "%-24s %10s" "hold wns (ps)" [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
puts $summary [format "%-24s %10d" "cells" [llength [[ord::get_db_block] getInsts]]]
puts $summary ""

# worst path of each kind, one line each and in full
puts $summary [format "%-16s %9s  %-44s %s" kind "slack" startpoint endpoint]
foreach {kind query} $path_kinds {
    set selection [eval list $query]
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$selection]
    if {![llength $paths]} {
        error "path kind $kind matches no path"
    }
    # one path comes back for each path group; the worst of them is kept
    set path [lindex [lsort -real -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
    }}} $paths] 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $summary [format "%-16s %9.1f  %-44s %s" $kind $slack $start $end]
    report_checks -path_delay max -group_path_count 1 {*}$selection \
        -format full_clock_expanded -fields {capacitance slew fanout input_pin net} -digits 1 \
        > $reports/path_${stage}_$kind.txt
}
close $summary

report_checks -path_delay max -group_path_count 50 -format end > $reports/endpoints_$stage.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_$stage.txt
tee -quiet -file $reports/area_$stage.txt "report_design_area"

# vt mix
set mix [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
        dict incr mix $vt
    }
}
set handle [open $reports/area_$stage.txt a]
dict for {vt count} $mix {
    puts $handle "cells $vt $count"
}
close $handle

# layout picture
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true} $reports/layout_$stage.png
puts [exec cat $reports/timing_$stage.txt]
