source flow/common.tcl

load_stage 2_scan
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# die, core and tracks
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $tracks_tcl

# synthesis buffers go, repair puts back what the placement needs; each tie
# load gets its own tie cell
remove_buffers
repair_tie_fanout -separation 5 [join $tie_low /]
repair_tie_fanout -separation 5 [join $tie_high /]

# macros by hierarchy
source flow/macros.tcl
check_macros

# pins
source flow/pins.tcl

# keep-outs: no rows within the halo of a macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# channels closed to cells, or held at partial density
foreach {llx lly urx ury} $channel_boxes {
    set blockage [odb::dbBlockage_create $block \
        [expr {round($llx * $units)}] [expr {round($lly * $units)}] \
        [expr {round($urx * $units)}] [expr {round($ury * $units)}]]
    if {$channel_density > 0} {
        $blockage setMaxDensity [expr {$channel_density * 100}]
    }
}

# constraints match the netlist and reach every endpoint
read_constraints
check_unconstrained

report_design_area
save_stage 3_floorplan
