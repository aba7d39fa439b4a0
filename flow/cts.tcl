source flow/common.tcl

# both corners, so that one repair sees setup at SS and hold at FF
read_views
define_corners SS FF
foreach corner {SS FF} {
    set blocks [expr {[dict exists $block_libs $corner] ? [dict get $block_libs $corner] : {}}]
    foreach lib [concat [cell_libs $corner] [macro_libs $macros] $blocks] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(INPUT)
set_dont_use $dont_use
set block [ord::get_db_block]

read_constraints
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# The tree is estimated on M5, where it is routed, and not with the
# platform's clock wire of 51 ohm/um, which sizes the tree for wires three
# times as resistive.
set clock_wire_layer M5
set_wire_rc -clock -layer $clock_wire_layer

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# far ahead of the flops. Their clock pins are taken off the net here and
# hung on the register tree once it is built.
set ram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend ram_clocks $pin [$pin getNet]
    $pin disconnect
}

# register tree
set clock_buffer BUFx12_ASAP7_75t_[lindex $vt_list 0]
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
    -sink_clustering_enable -repair_clock_nets

# The SRAM clock pins all lie on the north edge, up to 110 um from the
# nearest leaf of the register tree, and fed from a leaf they were clocked 60
# to 130 ps after the registers. They get a branch of their own instead: a
# buffer for each facing pair beside its pins, driven by one buffer at the
# mouth of the middle channel, which taps the ungated register tree. The tap
# climbs the tree until the SRAMs are clocked no later than the registers'
# median, since an early SRAM clock also covers the SRAMs' 50 ps of hold.
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term getIoType] eq "OUTPUT"} {
            return [$term getInst]
        }
    }
    return ""
}

proc ancestors {net} {
    set chain {}
    while {[set inst [driver_of $net]] ne ""} {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return {}
        }
        lappend chain $net
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

# The net must not share its buffer's name: the SPEF reader takes the net's
# nodes (NAME:1) for pins of the instance and drops the net's parasitics.
proc add_clock_buffer {name x y} {
    global block clock_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] $name]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    return $buffer
}

# pairs: pins less than 25 um apart share a buffer
set pair_distance [expr {25 * [$block getDbUnitsPerMicron]}]
set pairs {}
foreach {pin net} $ram_clocks {
    lassign [$pin getAvgXY] found x y
    set joined 0
    for {set i 0} {$i < [llength $pairs]} {incr i} {
        lassign [lindex $pairs $i] px py members
        if {abs($px - $x) + abs($py - $y) < $pair_distance} {
            lset pairs $i [list $px $py [concat $members $pin]]
            set joined 1
            break
        }
    }
    if {!$joined} {
        lappend pairs [list $x $y $pin]
    }
}

set leaves {}
set register_y 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf* [$inst getName]]} continue
    set chain [ancestors [[$inst findITerm A] getNet]]
    if {[llength $chain]} {
        lappend leaves $inst $chain
        set register_y [expr {$register_y + [lindex [$inst getLocation] 1]}]
    }
}

if {[llength $pairs]} {
    set ram_x 0
    foreach pair $pairs {
        set ram_x [expr {$ram_x + [lindex $pair 0]}]
    }
    set ram_x [expr {$ram_x / [llength $pairs]}]
    set ram_y [expr {$register_y / ([llength $leaves] / 2)}]
    set root [add_clock_buffer ram_clock_root $ram_x $ram_y]
    set root_net [[$root findITerm Y] getNet]
    set index 0
    foreach pair $pairs {
        lassign $pair x y members
        set buffer [add_clock_buffer ram_clock_[incr index] $x [expr {$y - 3000}]]
        [$buffer findITerm A] connect $root_net
        foreach pin $members {
            $pin connect [[$buffer findITerm Y] getNet]
        }
    }

    set best ""
    foreach {leaf chain} $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $ram_x) + abs($leaf_y - $ram_y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set feeds $chain
        }
    }
    [$root findITerm A] connect [lindex $feeds 0]

    set_propagated_clock [all_clocks]
    set ram_names {}
    foreach {pin net} $ram_clocks {
        lappend ram_names [get_full_name [get_pins -of_objects [get_cells [[$pin getInst] getName]] -filter "name == clk"]]
    }
    for {set level 1} {1} {incr level} {
        estimate_parasitics -placement
        set registers {}
        foreach pin [all_registers -edge_triggered -clock_pins] {
            if {[get_full_name $pin] ni $ram_names} {
                lappend registers [get_property $pin arrival_max_rise]
            }
        }
        set registers [lsort -real $registers]
        set median [lindex $registers [expr {[llength $registers] / 2}]]
        set latest [tcl::mathfunc::max {*}[lmap name $ram_names { get_property [get_pins $name] arrival_max_rise }]]
        puts [format "sram clock tap %s: latest sram %.1f ps, registers' median %.1f ps" \
            [[[$root findITerm A] getNet] getName] $latest $median]
        if {$latest <= $median || $level >= [llength $feeds]} break
        [$root findITerm A] disconnect
        [$root findITerm A] connect [lindex $feeds $level]
    }
}
global_connect

# Constraints again with the tree built: the port budgets now count from the
# registers' mean clock arrival, and clocks propagate.
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set reports $out_dir/reports
report_clock_skew -setup > $reports/clock_skew_9_cts.txt
report_clock_skew -hold >> $reports/clock_skew_9_cts.txt
report_clock_latency > $reports/clock_latency_9_cts.txt

# Setup and hold repair across both corners. The hold margin covers the 4 to
# 6 ps by which flat timing of the slice reads hold inside a bank worse than
# the bank alone.
set hold_margin 10
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

detailed_placement
check_placement -verbose -report_file_name $reports/check_placement_9_cts.txt
global_connect
check_supplies

# summary
estimate_parasitics -placement
set summary [open $reports/9_cts.txt w]
puts $summary [format "%-20s %10.1f" "setup wns SS (ps)" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]]
puts $summary [format "%-20s %10.1f" "setup tns SS (ps)" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene SS] max]]]
puts $summary [format "%-20s %10.1f" "hold wns FF (ps)" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]]
puts $summary [format "%-20s %10d" "instances" [llength [$block getInsts]]]
close $summary
report_design_area
report_checks -path_delay max -scenes SS -format full_clock_expanded -digits 1 > $reports/path_9_cts_setup.txt
report_checks -path_delay min -scenes FF -format full_clock_expanded -digits 1 > $reports/path_9_cts_hold.txt

save_stage 9_cts
