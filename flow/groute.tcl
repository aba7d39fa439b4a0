source flow/common.tcl

read_views
define_corners SS FF
foreach corner {SS FF} {
    set blocks [expr {[dict exists $block_libs $corner] ? [dict get $block_libs $corner] : {}}]
    foreach lib [concat [cell_libs $corner] [macro_libs $macros] $blocks] {
        read_liberty -corner $corner $lib
    }
}
read_db $out_dir/9_cts.odb
set_dont_use $dont_use
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]

# routing resources
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
pin_access

set reports $out_dir/reports
global_route -congestion_report_file $reports/congestion_10_groute.rpt -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -scenes SS -group_path_count 20 -format end > $reports/endpoints_10_groute_before_repair.txt

# Repair on the routed wires. The tree's placement estimate missed the
# detours of long nets, with high-fanout control nets the worst, so
# electrical repair comes first.
set hold_margin 10
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_10_groute_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_10_groute_timing.rpt
check_placement -verbose -report_file_name $reports/check_placement_10_groute.txt
global_connect
check_supplies
estimate_parasitics -global_routing

# summary
set summary [open $reports/10_groute.txt w]
puts $summary [format "%-20s %10.1f" "setup wns SS (ps)" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]]
puts $summary [format "%-20s %10.1f" "setup tns SS (ps)" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene SS] max]]]
puts $summary [format "%-20s %10.1f" "hold wns FF (ps)" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]]
puts $summary [format "%-20s %10d" "instances" [llength [$block getInsts]]]
close $summary
report_design_area
report_checks -path_delay max -scenes SS -group_path_count 20 -format end > $reports/endpoints_10_groute.txt
report_checks -path_delay max -scenes SS -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 > $reports/path_10_groute_setup.txt
report_checks -path_delay min -scenes FF -format full_clock_expanded -digits 1 > $reports/path_10_groute_hold.txt

save_stage 10_groute
