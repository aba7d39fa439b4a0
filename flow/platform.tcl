set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# vt flavours; the first one gives the flops
set vt_list {L R SL}

# views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_list {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

proc cell_libs {corner} {
    global lib_dir vt_list
    set libs {}
    foreach vt $vt_list {
        foreach group {AO INVBUF OA SIMPLE} {
            set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
            lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib.gz
        }
        lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    return $libs
}

proc macro_lefs {macros} {
    global lef_dir
    lmap macro $macros { string cat $lef_dir/$macro.lef }
}

# the fakeram views are typical only, so every corner reads the same file
proc macro_libs {macros} {
    global lib_dir
    lmap macro $macros { string cat $lib_dir/$macro.lib }
}

# cells
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set tie_low {TIELOx1_ASAP7_75t_R L}
set tie_high {TIEHIx1_ASAP7_75t_R H}
set port_driver BUFx4_ASAP7_75t_R
set port_buffer BUFx4_ASAP7_75t_R
set port_load 4.0
set hold_buffer BUFx2_ASAP7_75t_R

# fractional sizes congest the pins; DFFHQx4 has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# scan twins of the plain flops
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# platform scripts, read in place
set tracks_tcl $platform_dir/openRoad/make_tracks.tcl

# M6 tracks start at 0.012 um rather than the platform's 0.016. With M4 at
# 0.012 on its 0.048 pitch, both grids are then symmetric about the centre of
# a block whose height is 0.024 past a multiple of 0.192 um (the bank's
# 126.36), so a copy flipped about x keeps its M4 and M6 pins on the parent's
# tracks. With the platform's offsets no height or pin position does that.
set track_overrides {
    M6 {-x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.064}
}
set rc_tcl $platform_dir/setRC.tcl
