source flow/backend.tcl

load_corners $out_dir/9_cts.odb
set block [ord::get_db_block]

read_stage_constraints

routing_resources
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

# The incremental route lacks the first route's passes that remove overflow.
# On the top of 3e94df7 it stopped on congestion (GRT-0116) after 484 hold
# buffers, where a full route of the same placement had no overflow, so the
# block is then routed again in full.
if {[catch {global_route -end_incremental -congestion_report_file $reports/congestion_10_groute_timing.rpt} message]} {
    if {![string match *GRT-0116* $message]} {
        error $message
    }
    puts "groute: the incremental route left congestion, routed again in full"
    global_route -congestion_report_file $reports/congestion_10_groute_timing.rpt -verbose
}
check_placement -verbose -report_file_name $reports/check_placement_10_groute.txt
global_connect
check_supplies
estimate_parasitics -global_routing

# summary
report_stage 10_groute
report_checks -path_delay max -scenes SS -group_path_count 20 -format end > $reports/endpoints_10_groute.txt

save_stage 10_groute
