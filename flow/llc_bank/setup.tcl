set top llc_bank
set sdc constraints/llc_bank.func.sdc

# synthesis
set rtl_files [concat [lsort [glob rtl/common/*.v]] [lsort [glob rtl/bank/*.v]]]
set rtl_include_dirs {rtl/common}
set rtl_includes [lsort [glob rtl/common/*.vh]]
set rtl_parameters {}
set macros {fakeram_256x128 fakeram7_256x32}
set block_libs {}
set block_lefs {}
set synth_period 889

# die and core on the site grid (0.054 by 0.27). The height is the data
# sram's 84 um and a logic strip of about 40 um; the width gives 52% of the
# core to macros and cells of the scan netlist.
set die_width 236.520
set die_height 126.360
set core_llx 0.216
set core_lly 0.270
# The core, and with it the M6 straps, stops 0.54 um short of the east edge,
# the pin edge: a pin depth of 0.24 um and room beyond the deck's spacing, so
# that the top's wires into the M6 pins never run beside a strap end.
set core_urx [expr {$die_width - 0.540}]
set core_ury [expr {$die_height - 0.270}]

# sram row along the north edge, west to east. Each pair faces its pin
# channel: set 1 is mirrored (MY) so that its pins, on the left edge of the
# macro, look east across the channel at those of set 0.
set ram_size {fakeram_256x128 {16.720 84.000} fakeram7_256x32 {8.360 42.000}}
set ram_pairs {u_col0 u_col1 u_colp u_col2 u_col3}

# five channels share what the ten macros leave of the core width
set macro_row_width [expr {8 * 16.720 + 2 * 8.360}]
set channel_width [expr {floor(($core_urx - $core_llx - $macro_row_width) / 5.0 * 1000) / 1000}]

# macros sit on the M4 track pitch in y, so that their pins land on tracks
proc snap {value pitch} {
    expr {floor($value / $pitch + 1e-6) * $pitch}
}

set macro_places {}
set x $core_llx
foreach column $ram_pairs {
    set master [expr {$column eq "u_colp" ? "fakeram7_256x32" : "fakeram_256x128"}]
    lassign [dict get $ram_size $master] width height
    set y [snap [expr {$core_ury - $height}] 0.048]
    set west $x
    set east [expr {$x + $width + $channel_width}]
    lappend macro_places "*u_array?${column}?u_set1?*" $master MY $west $y
    lappend macro_places "*u_array?${column}?u_set0?*" $master R0 $east $y
    set x [expr {$east + $width}]
}

set exact_macros {}

# rows stop 2 um short of a macro; the channels stay open, and the global
# density of 50% leaves room for about five hold buffers at each sram input
set macro_halo 2.0
set channel_boxes {}
set channel_density 0.0

# pins on the east edge, from the south-east corner up, alternating between
# M4 and M6 on every second track of each
set pin_groups {
    east {M4 M6} 1.5 {
        clk
        rst scan_en cmd_valid cmd_op* cmd_line*
        gate_done squash rb_request rb_done err_valid err_kind* err_line*
        inj_arm inj_parity inj_bit* inj_used
        wb_valid wb_beat wb_rebuild rd_valid rd_status* dl_valid dl_kind*
        {rd_data dl_data wb_data}
        scan_in* scan_out*
    }
}

# The top's spine carries M6 straps in the phase of the north banks' own,
# and a south bank is flipped about x, 9.576 um below the mirror image of a
# north one. Beside a south bank the spine's straps then lie where the image
# of the bank's straps about y = 1.224 / 2 falls (-9.576 mod 5.4 = 1.224), so
# the M6 pins keep off those tracks too.
set strap_mirrors {M6 1.224}

# power grid, M1 to M6, with the M6 straps as the block's pins
set grid_pin_layer M6
set grid_straps {
    M5 {width 0.120 spacing 0.072 pitch 5.400 offset 0.300}
    M6 {width 0.288 spacing 0.096 pitch 5.400 offset 0.513 extend 0}
}

# every row end in the SRAM pin channels gets a strap of each supply
set row_end_straps {layer M5 width 0.120 spacing 0.072 reach 2.0 inset 0.2}
set grid_connects {{M1 M2} {} {M2 M5} {} {M5 M6} {}}
set macro_grid_connects {{M4 M5} {}}

# routing
set min_layer M2
set max_layer M6
set clock_min_layer M4

# placement
set utilisation_target 0.52
set place_density 0.50
set max_fanout 24
set max_wire_length 100
set threads 4

# reports: the worst path of each kind
set path_kinds {
    sram_read {-through [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == output"]}
    sram_write {-to [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input"]}
    command_port {-from [get_ports {cmd_*}]}
    write_port {-from [get_ports {wb_*}]}
    injection_port {-from [get_ports {inj_*}]}
    read_port {-to [get_ports {rd_*}]}
    delta_port {-to [get_ports {dl_*}]}
    status_port {-to [get_ports {gate_done squash rb_* err_* inj_used}]}
    register {-from [all_registers] -to [all_registers]}
}

# floorplan check
set utilisation_tolerance 0.03
set limits signoff/llc_bank.limits.toml
