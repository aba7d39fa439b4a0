set top llc_data
set sdc constraints/llc_data.func.sdc

# synthesis; the banks are read as the routed bank's views
set rtl_files [concat [lsort [glob rtl/common/*.v]] [lsort [glob rtl/top/*.v]]]
set rtl_parameters {}
set macros {fakeram7_64x256}
set bank_views build/llc_bank/views

# the early checks run before the bank is routed, on its placed abstract
if {[info exists ::env(BANK_VIEWS)]} {
    set bank_views $::env(BANK_VIEWS)
}
set block_lefs [list $bank_views/llc_bank.lef]
set block_libs [dict create]
foreach corner {SS TT FF} {
    dict set block_libs $corner [list $bank_views/llc_bank_$corner.lib]
}
set synth_period 889

# Die and core on the site grid. Two banks and the 120 um spine fill the
# width, and the banks stand about 10 um from the north and south edges,
# which leaves three channels of about 10 um. A spine of 76 um overflowed at
# global route: 54,000 gcell tracks, most of them vertical, in the store
# pair's pin channel and beside the banks' bus pins.
set bank_size {236.520 126.360}
set die_width 596.106
set die_height 282.690
set core_llx 0.216
set core_lly 0.270
set core_urx [expr {$die_width - 0.216}]
set core_ury [expr {$die_height - 0.270}]
set bank_west 1.512
set bank_east [expr {$die_width - $bank_west - [lindex $bank_size 0]}]
# both bank rows sit on a multiple of 0.192 um, the period of the M4 and M6
# tracks together, which puts every bank pin on a track in all four
# orientations
set bank_south 10.176
set bank_north 146.112
set spine_west [expr {$bank_west + [lindex $bank_size 0]}]
set spine_east $bank_east

# banks mirrored so that each one's bus pins face the die centre
set macro_places [list \
    *u_bank0 llc_bank R0   $bank_west $bank_north \
    *u_bank1 llc_bank MY   $bank_east $bank_north \
    *u_bank2 llc_bank MX   $bank_west $bank_south \
    *u_bank3 llc_bank R180 $bank_east $bank_south]

set exact_macros {*u_bank?}

# store pair in the spine above the north banks' logic strips, facing across
# its pin channel: the low half mirrored on the west, the high half on the
# east. It stands 42 um above the centre channel, clear of the 40 um strips,
# which leaves 47 um above it for the request queue, dispatch and the ring.
set store_size {33.250 46.800}
set store_y [expr {$bank_north + 42.0}]
lappend macro_places \
    *u_store?u_low?* fakeram7_64x256 MY $spine_west $store_y \
    *u_store?u_high?* fakeram7_64x256 R0 [expr {$spine_east - [lindex $store_size 0]}] $store_y

# the three mesh channels and the edge margins beside the banks carry wires
# only
set macro_halo 1.0
set channel_density 0.0
set channel_boxes {}
set bank_top [expr {$bank_north + [lindex $bank_size 1]}]
set centre_south [expr {$bank_south + [lindex $bank_size 1]}]
foreach {lower upper} [list 0 $bank_south $centre_south $bank_north $bank_top $die_height] {
    lappend channel_boxes 0 $lower $spine_west $upper $spine_east $lower $die_width $upper
}
foreach {lower upper} [list $bank_south $centre_south $bank_north $bank_top] {
    lappend channel_boxes 0 $lower $bank_west $upper [expr {$die_width - $bank_west}] $lower $die_width $upper
}

# pins: request, ring, clocks, resets and scan on the north edge of the spine;
# data on its south edge. The mesh lane keeps its thirds in order from north
# to south, each in its own channel on the west and east edges.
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
    west {M4 M6} [expr {$bank_top + 1.0}] {mesh_in[0:95]} \
    west {M4 M6} [expr {$centre_south + 1.0}] {mesh_in[96:191]} \
    west {M4 M6} 1.0 {mesh_in[192:287]} \
    east {M4 M6} [expr {$bank_top + 1.0}] {mesh_out[0:95]} \
    east {M4 M6} [expr {$centre_south + 1.0}] {mesh_out[96:191]} \
    east {M4 M6} 1.0 {mesh_out[192:287]}]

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

# placement: every cell of the top's own stays in the spine, whatever pull
# the edge ports and the bank pins exert
set place_density 0.60
set placement_regions [list spine [list $spine_west $core_lly $spine_east $core_ury] [list *]]

# the mesh lane crosses the channels on M4 and M6 with no repeater
set unbuffered_ports {mesh_in[*] mesh_out[*]}

# legalisation moves the spine's cells up to 54 um and cost 200 ps of setup,
# so setup is repaired again after it
set repair_legal 1
set threads 4

# reports: the worst path of each kind
set path_kinds {
    mesh_in_port {-from [get_ports {mesh_in[*]}]}
    mesh_out_port {-to [get_ports {mesh_out[*]}]}
    request_port {-from [get_ports {req_valid req_data[*]}]}
    request_ready {-to [get_ports req_ready]}
    write_port {-from [get_ports {wr_valid wr_data[*]}]}
    write_ready {-to [get_ports wr_ready]}
    read_port {-to [get_ports {rd_valid rd_data[*] rd_status[*] rd_tag[*]}]}
    read_ready {-from [get_ports rd_ready]}
    store_update {-from [get_cells -filter "ref_name == fakeram7_64x256"] -to [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_64x256"] -filter "direction == input"]}
    store_write {-to [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_64x256"] -filter "direction == input"]}
    bank_command {-to [get_pins {u_bank*/cmd_*}]}
    bank_write {-to [get_pins {u_bank*/wb_*}]}
    bank_read {-through [get_pins {u_bank*/rd_*}]}
    bank_delta {-through [get_pins {u_bank*/dl_*}]}
    bank_status {-through [get_pins {u_bank*/gate_done u_bank*/squash u_bank*/rb_* u_bank*/err_* u_bank*/inj_used}]}
    register {-from [all_registers] -to [all_registers]}
}

# floorplan check; the top has no utilization target of its own
set utilisation_target 0.0
set utilisation_tolerance 1.0
set limits signoff/llc_data.limits.toml
