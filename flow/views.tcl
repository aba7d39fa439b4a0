source flow/common.tcl
source flow/block_lef.tcl
source flow/clock_tree.tcl

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the top.
set corner $::env(CORNER)
read_views
read_libs $corner
read_db $out_dir/12_final.odb
read_spef $out_dir/12_final.spef

# write_timing_model counts the clock port's driving cell into every arc,
# so the views are written with set_driving_cell turned off
rename ::set_driving_cell ::flow_set_driving_cell
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints

set views $out_dir/views
file mkdir $views
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
if {$corner eq "SS"} {
    write_port_latency $views/${top}_clock.txt

    # the same registers midway between early and late, as flat timing and
    # the port budgets read them, for the parent's clock alignment
    set arrivals [lmap pin [port_register_clock_pins] {
        expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
    }]
    set handle [open $views/${top}_clock.txt a]
    puts $handle [format "port register arrival SS mid %.1f ps, from %.1f to %.1f ps" \
        [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    close $handle

    write_abstract_lef -bloat_occupied_layers $views/$top.lef.new
    split_supply_straps $views/$top.lef.new M6 [dict get $grid_straps M5 pitch]
    file copy -force $out_dir/12_final.v $views/$top.v
    file copy -force $out_dir/12_final.spef $views/$top.spef
    file copy -force $out_dir/12_final.gds $views/$top.gds
    file copy -force $out_dir/12_final.sdc $views/$top.sdc
    file rename -force $views/$top.lef.new $views/$top.lef
}
