source flow/common.tcl

load_stage 4_pdn

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect
check_supplies
check_grid

save_stage 5_taps
