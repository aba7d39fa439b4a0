source flow/common.tcl

load_stage 2_scan
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# die, core and tracks
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $tracks_tcl
foreach {layer options} $track_overrides {
    odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    make_tracks $layer {*}$options
}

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

# A closed channel also loses its rows, because taps and end caps would
# otherwise stand in them and fail the row check. cut_rows cuts only at
# macros, so the rows are split here.
if {$channel_density == 0} {
    foreach {llx lly urx ury} $channel_boxes {
        set west [expr {round($llx * $units)}]
        set south [expr {round($lly * $units)}]
        set east [expr {round($urx * $units)}]
        set north [expr {round($ury * $units)}]
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] >= $north || [$box yMax] <= $south || [$box xMin] >= $east || [$box xMax] <= $west} continue
            set site [$row getSite]
            set step [$site getWidth]
            set name [$row getName]
            set orient [$row getOrient]
            set pieces {}
            if {[$box xMin] < $west} {
                lappend pieces [$box xMin] [expr {($west - [$box xMin]) / $step}]
            }
            if {[$box xMax] > $east} {
                set start [expr {[$box xMin] + (($east - [$box xMin] + $step - 1) / $step) * $step}]
                lappend pieces $start [expr {([$box xMax] - $start) / $step}]
            }
            set y [$box yMin]
            odb::dbRow_destroy $row
            set index 0
            foreach {start count} $pieces {
                if {$count > 0} {
                    odb::dbRow_create $block ${name}_$index $site $start $y $orient HORIZONTAL $count $step
                    incr index
                }
            }
        }
    }
}

# constraints match the netlist and reach every endpoint
read_constraints
check_unconstrained

report_design_area
save_stage 3_floorplan
