source flow/common.tcl

load_stage 5_taps
read_constraints

# the flow leaves the shift enable free so that repair also sees scan paths;
# sign-off holds it by case analysis in each mode
unset_case_analysis [get_ports scan_en]

# ports get their own buffers, so that the budgets see one known driver
buffer_ports -inputs -outputs -buffer_cell $port_buffer

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
global_placement -timing_driven -density $place_density
global_connect

check_unconstrained
check_supplies

report_design_area
save_stage 6_gplace
