source flow/common.tcl

# the router alone runs on eight threads
set_thread_count 8

read_views
define_corners SS FF
foreach corner {SS FF} {
    set blocks [expr {[dict exists $block_libs $corner] ? [dict get $block_libs $corner] : {}}]
    foreach lib [concat [cell_libs $corner] [macro_libs $macros] $blocks] {
        read_liberty -corner $corner $lib
    }
}
read_db $out_dir/10_groute.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]

# The router stops after 20 passes. A block that still has markers then is
# not converging, and its global route is what needs changing.
set reports $out_dir/reports
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
detailed_route \
    -droute_end_iter 20 -output_drc $reports/drc_11_droute.rpt -verbose 1

set markers [llength [regexp -all -inline {violation type} [exec cat $reports/drc_11_droute.rpt]]]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}

# summary on the global route's parasitics; extraction follows at the finish
estimate_parasitics -global_routing
set summary [open $reports/11_droute.txt w]
puts $summary [format "%-20s %10.1f" "setup wns SS (ps)" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]]
puts $summary [format "%-20s %10.1f" "setup tns SS (ps)" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene SS] max]]]
puts $summary [format "%-20s %10.1f" "hold wns FF (ps)" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]]
puts $summary [format "%-20s %10d" "instances" [llength [$block getInsts]]]
puts $summary [format "%-20s %10d" "drc markers" $markers]
puts $summary [format "%-20s %10d" "unrouted nets" $unrouted]
close $summary

save_stage 11_droute
if {$unrouted} {
    error "$unrouted nets have no wire"
}
