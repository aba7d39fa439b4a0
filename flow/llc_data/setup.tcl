set top llc_data
set sdc constraints/llc_data.func.sdc

# synthesis; the banks are read as the placed bank's views
set rtl_files [concat [lsort [glob rtl/common/*.v]] [lsort [glob rtl/top/*.v]]]
set rtl_parameters {}
set macros {fakeram7_64x256}
set bank_views build/llc_bank/abstract
set block_lefs [list $bank_views/llc_bank.lef]
set block_libs [dict create]
foreach corner {SS TT FF} {
    dict set block_libs $corner [list $bank_views/llc_bank_$corner.lib]
}
set synth_period 889

# die and core on the site grid. Two banks and the 76 um spine fill the
# width; the banks stand about 10 um from the north and south edges, which
# leaves three channels of about 10 um.
set bank_size {236.520 126.360}
set die_width 552.096
set die_height 282.690
set core_llx 0.0
set core_lly 0.0
set core_urx $die_width
set core_ury $die_height
set bank_west 1.512
set bank_east [expr {$die_width - $bank_west - [lindex $bank_size 0]}]
set bank_south 10.272
set bank_north 146.112
set spine_west [expr {$bank_west + [lindex $bank_size 0]}]
set spine_east $bank_east

# banks mirrored so that each one's bus pins face the die centre
set macro_places [list \
    *u_bank0 llc_bank R0   $bank_west $bank_north \
    *u_bank1 llc_bank MY   $bank_east $bank_north \
    *u_bank2 llc_bank MX   $bank_west $bank_south \
    *u_bank3 llc_bank R180 $bank_east $bank_south]

# The bank's M4 and M6 pins cannot both meet the track grid once the bank is
# flipped about x: M4 needs y + 126.36 on 0.024 of its 0.048 pitch and M6 on
# 0.032 of its 0.064 pitch, which no y gives. The north banks sit on a multiple
# of 0.192 um, where both layers align. The south banks are placed exactly
# with their M4 pins on track and their M6 pins 0.024 um off it.
set exact_macros {*u_bank2 *u_bank3}

# store pair in the spine above the north banks' logic strips, facing across
# its pin channel: the low half mirrored on the west, the high half on the east
set store_size {33.250 46.800}
set store_y [expr {$bank_north + 60.0}]
lappend macro_places \
    *u_store?u_low?* fakeram7_64x256 MY $spine_west $store_y \
    *u_store?u_high?* fakeram7_64x256 R0 [expr {$spine_east - [lindex $store_size 0]}] $store_y

# the three mesh channels carry wires only, west and east of the spine
set macro_halo 1.0
set channel_density 0.0
set channel_boxes {}
foreach {lower upper} [list 0 $bank_south \
        [expr {$bank_south + [lindex $bank_size 1]}] $bank_north \
        [expr {$bank_north + [lindex $bank_size 1]}] $die_height] {
    lappend channel_boxes 0 $lower $spine_west $upper $spine_east $lower $die_width $upper
}

# pins: request, ring, clocks, resets and scan on the north edge of the spine;
# data on its south edge; each mesh third enters and leaves in its channel
set spine_offset [expr {$spine_west + 2.0}]
set pin_groups [list \
    north {M5 M7} $spine_offset {
        clk ring_clk rst_n ring_rst_n scan_en scan_in* scan_out*
        req_valid req_ready req_data*
        ring_in_valid ring_in_ready ring_in_data* ring_out_valid ring_out_ready ring_out_data*
    } \
    south {M5 M7} $spine_offset {
        wr_valid wr_ready rd_valid rd_ready rd_status* rd_tag*
        {wr_data rd_data}
    } \
    west {M4 M6} 1.0 {mesh_in[0:95]} \
    west {M4 M6} [expr {$bank_south + [lindex $bank_size 1] + 1.0}] {mesh_in[96:191]} \
    west {M4 M6} [expr {$bank_north + [lindex $bank_size 1] + 1.0}] {mesh_in[192:287]} \
    east {M4 M6} 1.0 {mesh_out[0:95]} \
    east {M4 M6} [expr {$bank_south + [lindex $bank_size 1] + 1.0}] {mesh_out[96:191]} \
    east {M4 M6} [expr {$bank_north + [lindex $bank_size 1] + 1.0}] {mesh_out[192:287]}]

# power grid: M7 to M9 over the banks' M6 pins. pdngen's default via arrays
# break the deck's spacing above M6, so the cut pitches are given.
set grid_pin_layer M9
set grid_straps {
    M7 {width 0.544 spacing 0.448 pitch 10.800 offset 2.000}
    M8 {width 1.600 spacing 1.600 pitch 25.000 offset 5.000}
    M9 {width 1.600 spacing 1.600 pitch 25.000 offset 5.000}
}
set grid_connects {{M1 M2} {} {M2 M7} {} {M7 M8} {} {M8 M9} {0.114}}
set macro_grid_connects {{M4 M7} {} {M6 M7} {0.34 0.08}}

# routing
set min_layer M2
set max_layer M7
set clock_min_layer M4

# placement
set place_density 0.60
set threads 4

# reports: the worst path of each kind
set path_kinds {
    request_port {-from [get_ports {req_*}]}
    write_port {-from [get_ports {wr_*}]}
    read_port {-to [get_ports {rd_*}]}
    mesh_in_port {-from [get_ports {mesh_in*}]}
    mesh_out_port {-to [get_ports {mesh_out*}]}
    store_update {-to [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7_64x256"] -filter "direction == input"]}
    store_read {-through [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7_64x256"] -filter "direction == output"]}
    bank_inputs {-to [get_pins -of_objects [get_cells -filter "ref_name == llc_bank"] -filter "direction == input"]}
    bank_outputs {-through [get_pins -of_objects [get_cells -filter "ref_name == llc_bank"] -filter "direction == output"]}
    register {-from [all_registers] -to [all_registers]}
}

# floorplan check; the top has no utilization target of its own
set utilisation_target 0.0
set utilisation_tolerance 1.0
set limits signoff/llc_data.limits.toml
