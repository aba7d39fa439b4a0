source flow/backend.tcl
source flow/clock_tree.tcl
source flow/block_clock.tcl

load_corners $::env(INPUT)
set block [ord::get_db_block]

read_constraints
free_scan_enable
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# The tree is estimated on M5, where it is routed, and not with the
# platform's clock wire of 51 ohm/um, which sizes the tree for wires three
# times as resistive.
set clock_wire_layer M5
set_wire_rc -clock -layer $clock_wire_layer

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# far ahead of the flops. Their clock pins are taken off the net here and
# hung on the register tree once it is built. Partitions stay on the net, and
# the tree builder takes their insertion delay from their timing views.
set ram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} continue
    set pin [$inst findITerm clk]
    lappend ram_clocks $pin [$pin getNet]
    $pin disconnect
}

# register tree
set clock_buffer BUFx12_ASAP7_75t_[lindex $vt_list 0]
set clusters [expr {[info exists clock_clusters] ? $clock_clusters : {}}]
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
    -sink_clustering_enable -repair_clock_nets {*}$clusters

# The SRAM clock pins all lie on the north edge, up to 110 um from the
# nearest leaf of the register tree, and fed from a leaf they were clocked 60
# to 130 ps after the registers. They get a branch of their own instead: a
# buffer for each facing pair beside its pins, driven by one buffer at the
# mouth of the middle channel, which taps the ungated register tree. The
# SRAMs are clocked as late as the tree allows but no later than the
# registers' median, since an early SRAM clock also covers the SRAMs' 50 ps
# of hold.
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

proc root_of {net} {
    while {[set inst [driver_of $net]] ne ""} {
        set net [[$inst findITerm A] getNet]
    }
    return $net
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

# The tree builder hangs each clock gate on a leaf and builds the gate's own
# branch below it, so gated registers were clocked up to 190 ps after the
# free ones. Each gate's clock pin instead climbs the tree that feeds it,
# one buffer at a time, until its registers' mean arrival is nearest to the
# free registers' median.
set_propagated_clock [all_clocks]
set gated [dict create]
set free_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set term [sta::sta_to_db_pin $pin]
    if {[[[$term getInst] getMaster] isBlock]} continue
    set net [$term getNet]
    set gate ""
    while {[set inst [driver_of $net]] ne ""} {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gate $inst
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    if {$gate eq ""} {
        lappend free_pins $pin
    } else {
        dict lappend gated $gate $pin
    }
}

# Mean clock arrival of register pins. A pin that no clock edge reaches
# while the tree is being changed has no finite arrival and is left out.
proc mean_arrival {pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    expr {$count ? $total / $count : 0.0}
}

set tolerance 10.0
set climbing [dict keys $gated]
set offsets [dict create]
while {[llength $climbing]} {
    estimate_parasitics -placement
    set arrivals [lsort -real [lmap pin $free_pins { get_property $pin arrival_max_rise }]]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set still {}
    foreach gate $climbing {
        set offset [expr {[mean_arrival [dict get $gated $gate]] - $median}]
        set clock_pin [$gate findITerm CLK]
        if {[dict exists $offsets $gate] && abs($offset) > abs([dict get $offsets $gate])} {
            set lower [dict get $offsets ${gate},net]
            $clock_pin disconnect
            $clock_pin connect $lower
            continue
        }
        dict set offsets $gate $offset
        set chain [ancestors [$clock_pin getNet]]
        if {$offset < $tolerance || [llength $chain] < 2} continue
        dict set offsets ${gate},net [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect [lindex $chain 1]
        lappend still $gate
    }
    set climbing $still
}
estimate_parasitics -placement
foreach gate [dict keys $gated] {
    puts [format "clock gate %s: %d registers, mean arrival %.1f ps, free registers' median %.1f ps" \
        [$gate getName] [llength [dict get $gated $gate]] [mean_arrival [dict get $gated $gate]] $median]
}

# buffers that a climb left without a load
proc remove_idle_buffers {} {
    global block clock_buffer
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $clock_buffer} continue
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
            }
        }
    }
}
remove_idle_buffers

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

# leaves of the SRAMs' own clock, ungated
set ram_root [root_of [lindex $ram_clocks 1]]
set leaves {}
set register_y 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf* [$inst getName]]} continue
    set chain [ancestors [[$inst findITerm A] getNet]]
    if {[llength $chain] && [root_of [lindex $chain 0]] eq $ram_root} {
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
            set first_tap [[$leaf findITerm Y] getNet]
        }
    }
    [$root findITerm A] connect $first_tap

    set_propagated_clock [all_clocks]
    set ram_names {}
    foreach {pin net} $ram_clocks {
        lappend ram_names [get_full_name [get_pins -of_objects [get_cells [[$pin getInst] getName]] -filter "name == clk"]]
    }
    proc ram_timing {} {
        global root ram_names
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
        list $latest $median [get_property [get_pins [$root getName]/A] arrival_max_rise]
    }

    # The branch's own delay is measured from the nearest leaf. The tap is
    # then the net of the ungated tree that clocks the latest SRAM closest to
    # the registers' median without passing it, or the earliest net if none
    # is early enough.
    lassign [ram_timing] latest median tap_arrival
    set target [expr {$median - ($latest - $tap_arrival)}]
    set taps [dict create]
    foreach {leaf chain} $leaves {
        foreach net [concat [list [[$leaf findITerm Y] getNet]] $chain] {
            set arrival [get_property [get_pins [[driver_of $net] getName]/Y] arrival_max_rise]
            dict set taps $net $arrival
        }
    }
    set chosen ""
    dict for {net arrival} $taps {
        if {$arrival <= $target && ($chosen eq "" || $arrival > $chosen_arrival)} {
            set chosen $net
            set chosen_arrival $arrival
        }
    }
    if {$chosen eq ""} {
        dict for {net arrival} $taps {
            if {$chosen eq "" || $arrival < $chosen_arrival} {
                set chosen $net
                set chosen_arrival $arrival
            }
        }
    }
    [$root findITerm A] disconnect
    [$root findITerm A] connect $chosen

    # The taps of the tree lie 30 to 70 ps apart, so the SRAMs can still be
    # clocked well before the registers; on the bank that cost the parity
    # SRAM's write data 33 ps. Buffers go in front of the branch's root, one
    # at a time, while the latest SRAM stays before the registers' median.
    lassign [ram_timing] latest median
    set index 0
    while {$latest < $median} {
        set input [[$root findITerm A] getNet]
        lassign [$root getLocation] x y
        set delay [add_clock_buffer ram_clock_delay_[incr index] $x $y]
        [$delay findITerm A] connect $input
        [$root findITerm A] disconnect
        [$root findITerm A] connect [[$delay findITerm Y] getNet]
        lassign [ram_timing] latest median
        if {$latest > $median} {
            [$root findITerm A] disconnect
            [$root findITerm A] connect $input
            set net [[$delay findITerm Y] getNet]
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $net
            ram_timing
            break
        }
    }
}

# Hardened blocks. The tree builder balances a block's clock pin to the
# insertion delay in its view, but what the port budgets need is the block's
# port registers, whose latency inside the block (block_port_latency, from
# the block's own run) differs from that, meeting the registers of this
# level that exchange data with the block. A block clocked early gets delay
# buffers in front of its pin; one clocked late climbs the tree, a buffer at
# a time, while that brings it nearer. The blocks' clock pins load the
# leaves that they share, so a block taken off a leaf behind a buffer
# speeds up the others there: on the top, u_bank3's four buffers moved
# u_bank1 49 ps earlier after it had been aligned. The blocks are therefore
# aligned again until none of them changes.
set level_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set term [sta::sta_to_db_pin $pin]
    if {[[[$term getInst] getMaster] isBlock]} continue
    lappend level_pins $pin
}
set block_port_latency [dict create]
foreach lef $block_lefs {
    dict set block_port_latency [file rootname [file tail $lef]] [read_port_latency [file rootname $lef]_clock.txt]
}
if {[dict size $block_port_latency]} {
    set neighbours [dict create]
    set delay_count [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $block_port_latency [[$inst getMaster] getName]]} {
            dict set neighbours [$inst getName] [block_neighbours [$inst getName]]
            dict set delay_count [$inst getName] 0
        }
    }
    proc block_offset {inst latency} {
        global neighbours
        estimate_parasitics -placement
        set pin [get_pins [$inst getName]/clk]
        expr {[get_property $pin arrival_max_rise] + $latency - [mean_arrival [dict get $neighbours [$inst getName]]]}
    }
    set most_passes 4
    for {set pass 1} {$pass <= $most_passes} {incr pass} {
        set changed 0
        dict for {name pins} $neighbours {
            set inst [$block findInst $name]
            set latency [dict get $block_port_latency [[$inst getMaster] getName]]
            set clock_pin [$inst findITerm clk]
            set offset [block_offset $inst $latency]
            while {$offset < -$tolerance} {
                set input [$clock_pin getNet]
                lassign [$clock_pin getAvgXY] found x y
                dict incr delay_count $name
                set delay [add_clock_buffer ${name}_clock_delay_[dict get $delay_count $name] $x $y]
                [$delay findITerm A] connect $input
                $clock_pin disconnect
                $clock_pin connect [[$delay findITerm Y] getNet]
                set next [block_offset $inst $latency]
                if {abs($next) > abs($offset)} {
                    $clock_pin disconnect
                    $clock_pin connect $input
                    set net [[$delay findITerm Y] getNet]
                    odb::dbInst_destroy $delay
                    odb::dbNet_destroy $net
                    break
                }
                set offset $next
                incr changed
            }
            while {$offset > $tolerance} {
                set chain [ancestors [$clock_pin getNet]]
                if {[llength $chain] < 2} break
                set lower [$clock_pin getNet]
                $clock_pin disconnect
                $clock_pin connect [lindex $chain 1]
                set next [block_offset $inst $latency]
                if {abs($next) > abs($offset)} {
                    $clock_pin disconnect
                    $clock_pin connect $lower
                    break
                }
                set offset $next
                incr changed
            }
            puts [format "block %s, pass %d: port registers %.1f ps from the mean of its %d neighbours" \
                $name $pass [block_offset $inst $latency] [llength $pins]]
        }
        if {!$changed} break
    }
    remove_idle_buffers
}

# Registers that the setup names (aligned_registers) meet this level's mean
# arrival leaf by leaf: a leaf clocked early gets delay buffers between its
# net and its sinks. A late leaf is left as it is: hanging its registers a
# level up the tree, as first tried, put 102 sinks on one buffer of the top's
# tree and a clock slew of 346 ps on the north-east station at global route.
proc move_sinks {from to} {
    foreach term [$from getITerms] {
        if {[$term getIoType] eq "INPUT"} {
            $term disconnect
            $term connect $to
        }
    }
}


proc leaf_offset {pins} {
    global level_pins
    estimate_parasitics -placement
    expr {[mean_arrival $pins] - [mean_arrival $level_pins]}
}

if {[info exists aligned_registers]} {
    set leaves [dict create]
    foreach pin $level_pins {
        set term [sta::sta_to_db_pin $pin]
        foreach pattern $aligned_registers {
            if {[string match $pattern [[$term getInst] getName]]} {
                dict lappend leaves [[$term getNet] getName] $pin
                break
            }
        }
    }
    dict for {net_name pins} $leaves {
        set net [$block findNet $net_name]
        set offset [leaf_offset $pins]
        set first $offset
        set index 0
        while {$offset < -$tolerance} {
            set driver [driver_of $net]
            if {$driver eq ""} break
            lassign [$driver getLocation] x y
            set delay [add_clock_buffer ${net_name}_delay_[incr index] $x $y]
            set delayed [[$delay findITerm Y] getNet]
            move_sinks $net $delayed
            [$delay findITerm A] connect $net
            set next [leaf_offset $pins]
            if {abs($next) > abs($offset)} {
                [$delay findITerm A] disconnect
                move_sinks $delayed $net
                odb::dbInst_destroy $delay
                odb::dbNet_destroy $delayed
                break
            }
            set net $delayed
            set offset $next
        }
        puts [format "leaf %s: %d registers, %.1f ps from this level's mean, %.1f before" $net_name [llength $pins] $offset $first]
    }
    remove_idle_buffers
}
global_connect

# Constraints again with the tree built: the port budgets now count from the
# registers' mean clock arrival, and clocks propagate.
read_stage_constraints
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
report_stage 9_cts

save_stage 9_cts
