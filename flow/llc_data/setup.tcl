set top llc_data
set sdc constraints/llc_data.func.sdc

# synthesis
set rtl_files [concat [lsort [glob rtl/common/*.v]] [lsort [glob rtl/top/*.v]]]
set rtl_include_dirs {rtl/common}
set rtl_includes [lsort [glob rtl/common/*.vh]]
set rtl_parameters {}
set macros {fakeram7_64x256}

# The top is synthesized, placed and routed against the bank's abstract, taken at the
# bank's clock tree, and its ECO, GDS and views read the routed bank's
# views, so that a bank closed by ECO reruns only those stages here.
set bank_views build/llc_bank/abstract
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

set bank_top [expr {$bank_north + [lindex $bank_size 1]}]
set centre_south [expr {$bank_south + [lindex $bank_size 1]}]
set channels [list 0 $bank_south $centre_south $bank_north $bank_top $die_height]

# The M7 straps stand in pairs every 10.8 um, placed symmetric about the
# die's centre line, so that the bays of the east side mirror those of the
# west and each bay has a pair through its middle to feed its lower grid.
set m7_pitch 10.8
set m7_first_pair [expr {fmod($die_width / 2.0 - $m7_pitch / 2.0, $m7_pitch)}]

# Repeater bays: boxes of open rows across each channel, 6 um long, at the
# die edge and at the M7 pairs 76.7 and 163.1 um in from it, on both sides
# of the spine. With the stations within about 12 um of the spine's edges
# no wire of the lane is longer than about 90 um.
set macro_halo 1.0
set bay_length 6.0
set bay_centres [list [expr {$core_llx + $bay_length / 2.0}] \
    [expr {$m7_first_pair + 7 * $m7_pitch}] [expr {$m7_first_pair + 15 * $m7_pitch}]]
set bay_spans {}
foreach centre $bay_centres {
    set west [expr {max($core_llx, $centre - $bay_length / 2.0)}]
    lappend bay_spans [list $west [expr {$west + $bay_length}]]
}
# A bay's rows keep the macro halo from the banks above and below it, so
# that no piece of a row is left beside a bank's corner without a strap.
proc bays_of {side lower upper} {
    global bay_spans die_width core_lly core_ury macro_halo
    set bottom [expr {$lower <= $core_lly ? $core_lly : $lower + $macro_halo}]
    set top [expr {$upper >= $core_ury ? $core_ury : $upper - $macro_halo}]
    set boxes {}
    foreach span $bay_spans {
        lassign $span west east
        if {$side eq "east"} {
            lassign [list [expr {$die_width - $east}] [expr {$die_width - $west}]] west east
        }
        lappend boxes [list $west $bottom $east $top]
    }
    return $boxes
}

# The channels and the edge margins beside the banks carry wires only, but
# for the bays. Each channel on either side of the spine is closed in the
# pieces between its bays.
set channel_density 0.0
set channel_boxes {}
foreach {lower upper} $channels {
    set edges [list 0]
    set bays [concat [bays_of west $lower $upper] [lreverse [bays_of east $lower $upper]]]
    foreach box [lrange $bays 0 2] {
        lappend edges [lindex $box 0] [lindex $box 2]
    }
    lappend edges $spine_west $spine_east
    foreach box [lrange $bays 3 end] {
        lappend edges [lindex $box 0] [lindex $box 2]
    }
    lappend edges $die_width
    foreach {west east} $edges {
        if {$east > $west + 0.01} {
            lappend channel_boxes $west $lower $east $upper
        }
    }
    foreach box $bays {
        lassign $box bay_west bay_south bay_east bay_north
        if {$bay_south > $core_lly} {
            lappend channel_boxes $bay_west $lower $bay_east $bay_south
        }
        if {$bay_north < $core_ury} {
            lappend channel_boxes $bay_west $bay_north $bay_east $upper
        }
    }
}
set lane_channels $channel_boxes
foreach {lower upper} [list $bank_south $centre_south $bank_north $bank_top] {
    lappend channel_boxes 0 $lower $bank_west $upper [expr {$die_width - $bank_west}] $lower $die_width $upper
}

# Each bit of the lane gets a port buffer in the bay at the die edge and a
# repeater in each of the other two; the list gives each group's bays from
# the port inward, and the box at the spine's edge that holds its station.
# The stages are about 80 um apart and their delay is mostly the cell's at
# SS. With BUFx4f in LVT and the port buffer left in RVT, each took 90 to
# 104 ps and mesh_out missed its output budget by up to 28 ps, so every
# output stage, the port buffer included, is a BUFx6f in SLVT, and the
# station's inverter an INVx4 in SLVT. The input side met setup and keeps
# its delay for hold at FF (a minimum input delay of 0), so it stays on
# BUFx4f in LVT with the port buffer as given: in SLVT on both sides, the
# top's tree could not legalise 70 of its hold buffers (DPL-0036). Each
# input station gets a buffer of its own in its box, which leaves repair only
# the short wire from there to the register: hold buffers on the 80 um from
# the last repeater were put halfway along it, 40 um from any row.
set lane_buffers {INPUT BUFx4f_ASAP7_75t_L OUTPUT BUFx6f_ASAP7_75t_SL}
set lane_station_inverter INVx4_ASAP7_75t_SL
set lane_station_buffer BUFx2_ASAP7_75t_R
set lane_repeaters {}
foreach {lower upper} $channels group {south centre north} {
    set bits [dict get {north 0:95 centre 96:191 south 192:287} $group]
    set station_south [expr {max($core_lly, $lower - 4.0)}]
    set station_north [expr {min($core_ury, $upper + 4.0)}]
    lappend lane_repeaters "mesh_in\[$bits\]" [bays_of west $lower $upper] \
        [list [expr {$spine_west + $macro_halo}] $station_south [expr {$spine_west + 12.0}] $station_north]
    lappend lane_repeaters "mesh_out\[$bits\]" [bays_of east $lower $upper] \
        [list [expr {$spine_east - 12.0}] $station_south [expr {$spine_east - $macro_halo}] $station_north]
}

# pins: request, ring, clocks, resets and scan on the north edge of the spine;
# data on its south edge. The mesh lane keeps its thirds in order from north
# to south, each in its own channel on the west and east edges.
set spine_offset [expr {$spine_west + 2.0}]
set pin_spans [dict create north [expr {$spine_east - $spine_west - 4.0}] south [expr {$spine_east - $spine_west - 4.0}]]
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

# Power grid. The spine and the bays carry a bank's lower grid, M5 and M6
# straps over the M1 and M2 rails, which joins the M7 straps; M7 also lands
# on the banks' M6 straps, and M8 and M9 bring the current from the bumps.
# No stack runs from M2 straight to M7, which has no legal cut arrangement.
# The M6 straps take the phase of the north banks' own, on the same centre
# lines but 0.16 um wide, the next legal width below 0.288: the banks' pins
# keep 0.08 um from a strap's edge by their centres, which left 0.069 um to
# the edge of a 0.288 um strap where the spacing table wants 0.072. M8 and
# M9 have 0.4 ohm a square, and with one 1.6 um strap a rail every 25 um
# they took three quarters of the top's 4.7% of drop, so both carry 2.0 um
# straps, the widest the deck allows, at a pitch of about 6 um. The M9
# pitch divides the bump pitch, so that every pad covers the same straps.
# pdngen's default via arrays break the deck's spacing above M6, so those
# cut pitches are given.
set grid_pin_layer M9
set grid_straps [list \
    M5 {width 0.120 spacing 0.072 pitch 5.400 offset 0.300} \
    M6 {width 0.160 spacing 0.224 pitch 5.400 offset 0.825} \
    M7 [list width 0.544 spacing 0.448 pitch $m7_pitch offset [expr {$m7_first_pair - 0.496 - $core_llx}]] \
    M8 {width 2.000 spacing 1.000 pitch 6.000 offset 1.000} \
    M9 {width 2.000 spacing 1.000 pitch 6.250 offset 2.000}]
set grid_connects {{M1 M2} {} {M2 M5} {} {M5 M6} {} {M6 M7} {0.34 0.08} {M7 M8} {} {M8 M9} {0.114}}
set macro_grid_connects {{M4 M5} {} {M6 M7} {0.34 0.08}}
set row_end_straps {layer M5 width 0.120 spacing 0.072 reach 2.0 inset 0.2}

# The lower grid stays out of the channels but for the bays, and its M6
# straps stop 3 um short of the banks' edges, where the M5 straps alone feed
# the cells, so that the top's wires reach the banks' M6 pins clear of them.
set bank_setback 3.0
set grid_keepouts [list M5 $lane_channels M6 $lane_channels]
foreach {lower upper} [list $bank_south $centre_south $bank_north $bank_top] {
    lappend grid_keepouts M6 [list $spine_west $lower [expr {$spine_west + $bank_setback}] $upper \
        [expr {$spine_east - $bank_setback}] $lower $spine_east $upper]
}

# routing; M2 is closed in the channels, where it is too resistive for the
# lane's 80 um wires, which leaves the lane M4 and M6
set min_layer M2
set max_layer M7
set clock_min_layer M4
set closed_layers [list M2 $lane_channels]

# Placement. Rows stand only in the spine and the bays, and the bays are
# closed to other cells once the lane's cells are in them. The target
# density follows the cells' share of the rows.
set place_density rows
set density_margin 0.10
set max_fanout 24
set max_wire_length 100

# Clock tree. The banks' clock pins are tapped so that their port registers
# meet the mean arrival of the top's registers; the latency inside the bank
# to its port registers is read from its abstract (llc_bank_clock.txt). A
# hand-set 327.5 ps, left from an earlier bank, put the routed banks' port
# registers 67 ps before the top's registers in flat timing.

# the mesh stations stand at the spine's edges, far from the trunk, and are
# brought to the mean arrival of the top's registers leaf by leaf
set aligned_registers {u_mesh.*}

# Leaves of the stock cluster size and diameter left 24 register
# pins of the dispatch lists at 87 ps of slew at TT, over the 60 ps limit.
set clock_clusters {-sink_clustering_size 12 -sink_clustering_max_diameter 30}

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
