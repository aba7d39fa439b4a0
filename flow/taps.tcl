source flow/common.tcl

load_stage 4_pdn

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect
check_supplies

# cells are not in rows yet, and the tie cells stand where the floorplan put
# them, so only fixed instances are held to the grid here
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $out_dir/reports/grid_$net.txt
}

save_stage 5_taps
