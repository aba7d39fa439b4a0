source flow/backend.tcl
source flow/clock_tree.tcl
source flow/eco_common.tcl

# A clock net whose slowest load reads more than 256 ps of slew at SS (the
# Liberty limit of 320 ps less 20%) gets a repeater at its loads' centre,
# which takes over all of the net's loads. On the bank, ram_clock_root sits
# beside the registers that it taps and runs 100 um north and 200 um across
# to the SRAM pairs' buffers; routed, its five loads read 277 to 312 ps, and
# after the first ECO round had split each pair's leaf for the SRAM pins'
# clock slew, ten loads read up to 372 ps.
#
# The repeater shortens the wire's delay more than it adds its own: with
# placement estimates before and after, it clocked the bank's SRAMs 31 to
# 42 ps earlier, which the SRAM writes' setup cannot give (the worst missed
# by 31.7 ps before the flavour swap). Delay buffers go in front of it one
# at a time, each the first of BUFx12, BUFx6f, BUFx4f and BUFx2 that keeps
# the mean arrival at the pins that the net's loads clock no more than 2 ps
# later than before, until none fits, so that the pairs' delay buffers of
# the ECO rounds keep their meaning. Both means are read on placement
# estimates, since the new nets have no extracted wires yet.
#
# Only the new cells are legalised: the others are locked around the
# placement and placed again after it. Every signal net is then routed again
# from its global route, as in an ECO round: routing only the two changed
# nets, the router stopped on a scan-in pin of the write buffer without an
# access point (DRT-1231) in its second pass, on a net that was not touched.
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set slew_limit 256.0

load_routed $eco_in
set block [ord::get_db_block]
set reports $out_dir/reports
write_summary ${eco_out}_before
set clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_[lindex $vt_list 0]]

# the SRAMs' clock pins with their slack, to see what the repeater moved
proc sram_slacks {} {
    set lines {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
        set write {}
        set hold {}
        set read {}
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] eq "output"} {
                lappend read [get_property $pin slack_max]
            } elseif {[get_property $pin lib_pin_name] ne "clk"} {
                lappend write [get_property $pin slack_max]
                lappend hold [get_property $pin slack_min]
            }
        }
        set clk [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
        lappend lines [format "%-36s clock %6.1f ps, writes %6.1f ps (hold %6.1f ps), reads %6.1f ps" \
            [get_full_name $cell] [get_property $clk arrival_max_rise] \
            [tcl::mathfunc::min {*}$write] [tcl::mathfunc::min {*}$hold] [tcl::mathfunc::min {*}$read]]
    }
    return [join $lines "\n"]
}
set handle [open $reports/sram_clock_${eco_out}_before.txt w]
puts $handle [sram_slacks]
close $handle

# the nets over the limit, on the extracted wires
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set worst 0.0
    foreach term [$net getITerms] {
        if {[$term getIoType] ne "INPUT"} continue
        set slew [get_property [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
    }
    if {$worst > $slew_limit} {
        lappend candidates $net $worst
    }
}

# A net without one leaves the database and its wires as they are.
if {![llength $candidates]} {
    puts "clock_repeater: no clock net over [format %.0f $slew_limit] ps"
    save_stage $eco_out
    file copy -force $out_dir/$eco_in.spef $out_dir/$eco_out.spef
    report_stage $eco_out [list "repeaters" 0]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_$eco_out.txt
    exit
}

# the pins that a net's loads clock: a buffer's own loads, or the load
proc clocked_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
        if {[$term getIoType] ne "INPUT"} continue
        set inst [$term getInst]
        set output [$inst findITerm Y]
        if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            foreach sink [[$output getNet] getITerms] {
                if {[$sink getIoType] eq "INPUT"} {
                    lappend pins [[$sink getInst] getName]/[[$sink getMTerm] getName]
                }
            }
        } else {
            lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
        }
    }
    return $pins
}
proc mean_arrival {pins} {
    set arrivals [lmap pin $pins { get_property [sta::find_pin $pin] arrival_max_rise }]
    expr {[tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}
}

set before [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set before [$inst getName] 1
        $inst setPlacementStatus LOCKED
    }
}

routing_resources
global_route -start_incremental
estimate_parasitics -placement
set delay_masters [lmap size {12 6f 4f 2} { [ord::get_db] findMaster BUFx${size}_ASAP7_75t_[lindex $vt_list 0] }]
set repeated {}
foreach {net worst} $candidates {
    set name [$net getName]
    set pins [clocked_pins $net]
    set target [mean_arrival $pins]
    set loads {}
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        if {[$term getIoType] ne "INPUT"} continue
        lappend loads $term
        lassign [$term getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {round([tcl::mathop::+ 0.0 {*}$xs] / [llength $xs])}]
    set y [expr {round([tcl::mathop::+ 0.0 {*}$ys] / [llength $ys])}]
    set repeater [odb::dbInst_create $block $clock_master ${name}_${eco_out}_repeater]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    set repeated_net [odb::dbNet_create $block ${name}_${eco_out}_repeated]
    $repeated_net setSigType CLOCK
    foreach term $loads {
        $term disconnect
        $term connect $repeated_net
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeated_net
    odb::dbWire_destroy [$net getWire]
    estimate_parasitics -placement
    set after [mean_arrival $pins]

    # delay buffers in front of the repeater, beside it
    set index 0
    set masters {}
    set found 1
    while {$found} {
        set found 0
        foreach master $delay_masters {
            set input [[$repeater findITerm A] getNet]
            set delay [odb::dbInst_create $block $master ${name}_${eco_out}_delay_[incr index]]
            $delay setLocation $x $y
            $delay setPlacementStatus PLACED
            set delayed [odb::dbNet_create $block ${name}_${eco_out}_delayed_$index]
            $delayed setSigType CLOCK
            [$delay findITerm A] connect $input
            [$delay findITerm Y] connect $delayed
            [$repeater findITerm A] disconnect
            [$repeater findITerm A] connect $delayed
            estimate_parasitics -placement
            set trial [mean_arrival $pins]
            if {$trial <= $target + 2.0} {
                set after $trial
                lappend masters [$master getName]
                set found 1
                break
            }
            [$repeater findITerm A] disconnect
            [$repeater findITerm A] connect $input
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $delayed
            incr index -1
        }
    }
    # the parasitics as the netlist now stands, for the next net's means
    estimate_parasitics -placement
    set line [format "clock_repeater: %s, %d loads up to %.1f ps, repeater at (%.2f, %.2f), clocked pins' mean arrival %.1f ps before and %.1f ps after on placement estimates, delay buffers: %s" \
        $name [llength $loads] $worst [expr {$x / 1000.0}] [expr {$y / 1000.0}] $target $after [expr {[llength $masters] ? [join $masters] : "none"}]]
    puts $line
    lappend repeated $line
}
set handle [open $reports/clock_repeaters_$eco_out.txt w]
puts $handle [join $repeated "\n"]
close $handle
global_connect
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose -report_file_name $reports/check_placement_$eco_out.txt
global_route -end_incremental -congestion_report_file $reports/congestion_$eco_out.rpt
check_supplies
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
}
detailed_route -droute_end_iter 20 -output_drc $reports/drc_$eco_out.rpt -verbose 1
set markers [drc_markers $reports/drc_$eco_out.rpt]
set unrouted [unrouted_nets]

save_stage $eco_out
extract $out_dir/$eco_out.spef
read_stage_constraints
set handle [open $reports/sram_clock_${eco_out}.txt w]
puts $handle [sram_slacks]
close $handle
report_stage $eco_out [list "repeaters" [llength $repeated] "drc markers" $markers "unrouted nets" $unrouted]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_$eco_out.txt
if {$unrouted} {
    error "$unrouted nets have no wire"
}
