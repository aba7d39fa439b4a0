source flow/common.tcl

load_stage 7_place
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# the clock port behind a clock pin, through buffers, inverters and clock
# gates; a gated register belongs to the gate's source clock
proc clock_port {net} {
    while {true} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
}

proc is_tie {iterm} {
    global tie_low
    expr {$iterm ne "" && [[[$iterm getInst] getMaster] getName] eq [lindex $tie_low 0]}
}

# scan flops by clock domain, with their centres
set domains [dict create]
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set clock_net [[$inst findITerm CLK] getNet]
    dict lappend domains [clock_port $clock_net] [list $inst $x $y [$clock_net getName]]
    incr flop_count
}

# Chains whose scan_in already reaches a block pass through it and are left
# alone. The others are free: their scan_out is still tied low.
set passing {}
set free {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] == 0} {
        set out_driver [driver_of [[$block findBTerm "scan_out\[$index\]"] getNet]]
        if {![is_tie $out_driver]} {
            error "scan_out\[$index\] has no scan_in load but is not tied"
        }
        lappend free $index
    } else {
        lappend passing $index
    }
}
set free [lsort -integer $free]
set passing [lsort -integer $passing]
if {[llength $free] < [dict size $domains]} {
    error "[dict size $domains] clock domains but only [llength $free] free scan ports"
}

# chains per domain: one each, then every spare chain to the domain whose
# chains are longest
set chain_count [dict create]
dict for {clock flops} $domains {
    dict set chain_count $clock 1
}
for {set spare [expr {[llength $free] - [dict size $domains]}]} {$spare > 0} {incr spare -1} {
    set longest ""
    dict for {clock flops} $domains {
        set length [expr {double([llength $flops]) / [dict get $chain_count $clock]}]
        if {$longest eq "" || $length > $longest_length} {
            set longest $clock
            set longest_length $length
        }
    }
    dict incr chain_count $longest
}

# Chains run in bands parallel to the edge that holds the scan ports, each
# band a loop: out along one lane and back along the other, so that both ends
# of a chain sit near its ports. Each lane is walked in strips across the
# band, alternating direction from strip to strip.
set port_box [[$block findBTerm "scan_in\[[lindex $free 0]\]"] getBBox]
set edge_distance [list \
    west [expr {[$port_box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$port_box xMax]}] \
    south [expr {[$port_box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$port_box yMax]}]]
set edge [lindex [lsort -integer -stride 2 -index 1 $edge_distance] 0]
set along [expr {$edge in {west east} ? 1 : 2}]
set across [expr {3 - $along}]
set outward [expr {$edge in {west south} ? 1 : -1}]
set strip_width [expr {round(2.0 * $units)}]

proc lane_order {flops along across direction strip_width} {
    set keyed {}
    foreach flop $flops {
        set strip [expr {$direction * [lindex $flop $along] / $strip_width}]
        lappend keyed [list $strip [lindex $flop $across] $flop]
    }
    set order {}
    set previous ""
    set strip_flops {}
    foreach item [lsort -integer -index 0 $keyed] {
        lassign $item strip
        if {$strip ne $previous && $previous ne ""} {
            lappend order $strip_flops
            set strip_flops {}
        }
        lappend strip_flops $item
        set previous $strip
    }
    lappend order $strip_flops
    set result {}
    set upward 1
    foreach strip_flops $order {
        set sorted [lsort -integer -index 1 $strip_flops]
        if {!$upward} {
            set sorted [lreverse $sorted]
        }
        foreach item $sorted {
            lappend result [lindex $item 2]
        }
        set upward [expr {!$upward}]
    }
    return $result
}

# Registers behind one clock gate are chained together, because the tree
# balances each gate's branch only on average and neighbours on different
# branches were up to 90 ps apart, a hold miss on every such link in shift.
proc gate_order {flops along across direction strip_width} {
    set groups [dict create]
    foreach flop $flops {
        dict lappend groups [lindex $flop 3] $flop
    }
    set keyed {}
    dict for {net members} $groups {
        set total 0
        foreach flop $members {
            incr total [lindex $flop $along]
        }
        lappend keyed [list [expr {$direction * $total / [llength $members]}] $members]
    }
    set result {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend result {*}[lane_order [lindex $item 1] $along $across $direction $strip_width]
    }
    return $result
}

proc is_first_stage {inst} {
    regexp {(^|\.)stage1(\\\[\d+\\\])?(\$|$)} [$inst getName]
}

# free ports sorted along the edge, handed out to domains by decreasing size
set free_by_place {}
foreach index $free {
    set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
    lappend free_by_place [list $index [expr {$across == 2 ? [$box yMin] : [$box xMin]}]]
}
set chains [dict create]
set chain_clock [dict create]
set next_port 0
foreach clock [lsort -command {apply {{a b} {
    global domains
    expr {[llength [dict get $domains $b]] - [llength [dict get $domains $a]]}
}}} [dict keys $domains]] {
    set count [dict get $chain_count $clock]
    set ports [lrange $free $next_port [expr {$next_port + $count - 1}]]
    incr next_port $count
    set ports_by_place {}
    foreach item $free_by_place {
        if {[lindex $item 0] in $ports} {
            lappend ports_by_place $item
        }
    }
    set ports_by_place [lsort -integer -index 1 $ports_by_place]

    # equal bands across the edge
    set flops [lsort -integer -index $across [dict get $domains $clock]]
    set total [llength $flops]
    set start 0
    for {set band 0} {$band < $count} {incr band} {
        set end [expr {($band + 1) * $total / $count}]
        set members [lrange $flops $start [expr {$end - 1}]]
        set start $end
        set half [expr {[llength $members] / 2}]
        set chain [concat \
            [gate_order [lrange $members $half end] $along $across $outward $strip_width] \
            [gate_order [lrange $members 0 [expr {$half - 1}]] $along $across [expr {-$outward}] $strip_width]]

        # a synchronizer's first stage never drives a scan port
        set last [expr {[llength $chain] - 1}]
        while {$last > 0 && [is_first_stage [lindex $chain $last 0]]} {
            incr last -1
        }
        set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

        set index [lindex $ports_by_place $band 0]
        dict set chains $index $chain
        dict set chain_clock $index $clock
    }
}

# Port buffers, as on every other port. The tie that held each SI low goes.
set buffer_master [$db findMaster $port_buffer]
proc add_port_buffer {name input_net output_net x y} {
    global block buffer_master
    set buffer [odb::dbInst_create $block $buffer_master $name]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc untie {iterm} {
    set net [$iterm getNet]
    $iterm disconnect
    set driver [driver_of $net]
    if {[is_tie $driver] && [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
    }
}

proc port_place {bterm} {
    global core
    set box [$bterm getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
    list $x $y
}

set wire_length [dict create]
dict for {index chain} $chains {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]

    set head_net [odb::dbNet_create $block "scan_in_buffered_$index"]
    add_port_buffer "scan_in_buffer_$index" [$in_port getNet] $head_net {*}[port_place $in_port]

    set out_net [$out_port getNet]
    set tie [driver_of $out_net]
    $tie disconnect
    odb::dbInst_destroy [$tie getInst]

    set previous_net $head_net
    set length 0
    lassign [port_place $in_port] previous_x previous_y
    foreach flop $chain {
        lassign $flop inst x y
        set scan_in [$inst findITerm SI]
        untie $scan_in
        $scan_in connect $previous_net
        set previous_net [[$inst findITerm QN] getNet]
        incr length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
        set previous_x $x
        set previous_y $y
    }
    lassign [port_place $out_port] x y
    add_port_buffer "scan_out_buffer_$index" $previous_net $out_net $x $y
    incr length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
    dict set wire_length $index $length
}

# every scan input now follows a flop or a port buffer
set tied {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [is_tie [driver_of [[$inst findITerm SI] getNet]]]} {
        lappend tied [$inst getName]
    }
}
if {[llength $tied]} {
    error "[llength $tied] scan inputs are still tied, [lindex $tied 0] first"
}

# legal rows again, with the new buffers on the grid
global_connect
detailed_placement
check_placement -verbose -report_file_name $out_dir/reports/check_placement_stitch.txt
check_supplies

# Chain report. A chain through blocks takes its length from the block's own
# report, which the same flow writes beside this one.
set rows [dict create]
dict for {index chain} $chains {
    dict set rows $index [format "%-6s %-7s %-9s %-8.0f %-50s %s" $index [llength $chain] \
        [dict get $chain_clock $index] [expr {double([dict get $wire_length $index]) / $units}] \
        [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
}
foreach index $passing {
    set through {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    while {true} {
        set load ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                set load $iterm
            }
        }
        if {$load eq ""} {
            if {[llength [$net getBTerms]] == 0} {
                error "chain $index through blocks ends on [$net getName]"
            }
            break
        }
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set block_report [file dirname $out_dir]/[$master getName]/reports/scan_chains.txt
            set handle [open $block_report]
            set block_chain [lsearch -inline -index 0 [lrange [split [read $handle] "\n"] 1 end] $index]
            close $handle
            if {$block_chain eq ""} {
                error "chain $index is not in $block_report"
            }
            lappend through [list [$inst getName] {*}$block_chain]
            incr length [lindex $block_chain 1]
            set net [[$inst findITerm [string map {scan_in scan_out} [[$load getMTerm] getName]]] getNet]
        } else {
            set net [[$inst findITerm Y] getNet]
        }
    }
    set first [lindex $through 0]
    set last [lindex $through end]
    dict set rows $index [format "%-6s %-7s %-9s %-8s %-50s %s" $index $length [lindex $first 3] - \
        "[lindex $first 0]/[lindex $first 5]" "[lindex $last 0]/[lindex $last 6]"]
}
set report [open $out_dir/reports/scan_chains.txt w]
puts $report [format "%-6s %-7s %-9s %-8s %-50s %s" chain length clock wire_um first last]
foreach index [lsort -integer [dict keys $rows]] {
    puts $report [dict get $rows $index]
}
close $report
puts "scan: $flop_count flops on [dict size $chains] chains, [llength $passing] chains through blocks"

save_stage 8_stitch
write_verilog $out_dir/8_stitch.v
