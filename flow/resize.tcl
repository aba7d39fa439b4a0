source flow/common.tcl

load_stage 6_gplace
read_constraints
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# electrical repair on placement parasitics
estimate_parasitics -placement
repair_design

# setup repair on placement parasitics, before the rows are legal
repair_timing -setup
global_connect

# legal rows
detailed_placement

# Where legalisation moves cells far, as in the top's spine, setup is
# repaired once more on the legal rows and the rows legalised again.
if {[info exists repair_legal] && $repair_legal} {
    estimate_parasitics -placement
    repair_timing -setup
    global_connect
    detailed_placement
}
check_placement -verbose -report_file_name $out_dir/reports/check_placement.txt

check_supplies
check_grid
report_design_area
save_stage 7_place
