source flow/backend.tcl
source flow/clock_tree.tcl
source flow/block_clock.tcl

# Each hardened block's delay buffers are counted again on the extracted
# wires, ahead of the ECO round, which routes every net again. On the top of
# 3cdf4b5, routing clocked the banks 8 to 13 ps later against the top's
# registers than the tree stage's estimate, and u_bank1 and u_bank3, which
# that stage had left 11 ps late, came out 24 ps late, more than the flavours
# of their own buffers take back (about 5 ps a buffer). A late block loses
# the delay buffer in front of its pin, and an early one gains one, while
# that brings the middle of its port registers nearer to the mean of its
# neighbours. Arrivals are taken at SS alone, as in the clock alignment.
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
load_routed_ss $eco_in
set block [ord::get_db_block]
set reports $out_dir/reports
set clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_[lindex $vt_list 0]]

routing_resources
global_route -start_incremental

proc centre {name arrival mean} {
    expr {[tcl::mathop::+ {*}[block_extremes $name $arrival $mean]] / 2.0}
}

set lines {}
set added {}
set rewired {}
foreach {inst arrival} [block_instances] {
    set name [$inst getName]
    set mean [neighbour_mean $name]
    set clock_pin [$inst findITerm clk]
    set before [centre $name $arrival $mean]
    set offset $before
    set change 0

    # late: the pin takes its clock from ahead of its delay buffer
    while {$offset > 0} {
        set delay [driver_of [$clock_pin getNet]]
        if {$delay eq "" || ![string match ${name}_clock_delay_* [$delay getName]]} break
        set delayed [$clock_pin getNet]
        set input [[$delay findITerm A] getNet]
        reconnect $clock_pin $input
        set next [centre $name $arrival $mean]
        if {abs($next) >= abs($offset)} {
            reconnect $clock_pin $delayed
            break
        }
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delayed
        lappend rewired $input
        set offset $next
        incr change -1
    }

    # early: one more delay buffer beside the pin
    while {$offset < 0} {
        set input [$clock_pin getNet]
        set index [expr {[llength $added] + 1}]
        set delay [odb::dbInst_create $block $clock_master ${name}_clock_delay_${eco_out}_$index]
        lassign [$clock_pin getAvgXY] found x y
        $delay setLocation [expr {round($x)}] [expr {round($y)}]
        $delay setPlacementStatus PLACED
        set delayed [odb::dbNet_create $block ${name}_clock_delay_${eco_out}_${index}_net]
        $delayed setSigType CLOCK
        [$delay findITerm Y] connect $delayed
        [$delay findITerm A] connect $input
        reconnect $clock_pin $delayed
        set next [centre $name $arrival $mean]
        if {abs($next) >= abs($offset)} {
            reconnect $clock_pin $input
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $delayed
            break
        }
        lappend added $delay
        lappend rewired $input
        set offset $next
        incr change
    }
    lappend lines [format "%-8s neighbours %.1f ps, port registers centred %+.1f ps before, %+.1f ps after, delay buffers %+d" \
        $name $mean $before $offset $change]
}
set handle [open $reports/block_delays_$eco_out.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]

# new buffers legalised among the locked rest, rewired nets routed again
if {[llength $added]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
foreach net [lsort -unique $rewired] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion_$eco_out.rpt
global_connect

# the nets without wires have no parasitics until the ECO round routes them
save_stage $eco_out
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$eco_out.spef
