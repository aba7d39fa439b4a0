source flow/common.tcl

load_stage 5_taps
read_constraints

# the flow leaves the shift enable free so that repair also sees scan paths;
# sign-off holds it by case analysis in each mode
unset_case_analysis [get_ports scan_en]

# ports get their own buffers, so that the budgets see one known driver
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# a port whose wire crosses a channel is driven straight from the spine;
# repair would put its repeaters in the channel, so its net is left alone
set block [ord::get_db_block]
if {[info exists unbuffered_ports]} {
    foreach port [get_ports $unbuffered_ports] {
        [[$block findBTerm [get_full_name $port]] getNet] setDoNotTouch 1
    }
}

# regions: the cells that a region's patterns name stay inside its boxes
# during global placement. The buffers that repair adds later belong to no
# group, so the regions go once the cells are spread.
set units [$block getDbUnitsPerMicron]
set regions {}
if {[info exists placement_regions]} {
    foreach {name boxes patterns} $placement_regions {
        set region [odb::dbRegion_create $block $name]
        foreach {llx lly urx ury} $boxes {
            odb::dbBox_create $region [expr {round($llx * $units)}] [expr {round($lly * $units)}] \
                [expr {round($urx * $units)}] [expr {round($ury * $units)}]
        }
        set group [odb::dbGroup_create $region $name]
        set count 0
        foreach inst [$block getInsts] {
            if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} {
                    $group addInst $inst
                    incr count
                    break
                }
            }
        }
        puts "region $name: $count instances"
        lappend regions $group $region
    }
}

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
global_placement -timing_driven -density $place_density
global_connect

foreach {group region} $regions {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

check_unconstrained
check_supplies

report_design_area
save_stage 6_gplace
