source flow/backend.tcl
source flow/clock_tree.tcl

# the router's eight threads, for the whole session
set_thread_count 8

# the v1.0 final database, fill included
load_corners $::env(ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set reports $out_dir/reports
file mkdir $reports

# instances by name without the escapes of the database
set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
proc inst_named {name} {
    global by_name
    if {![dict exists $by_name $name]} {
        error "no instance $name"
    }
    dict get $by_name $name
}
proc pin_of {name pin} {
    set iterm [[inst_named $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$name has no pin $pin"
    }
    return $iterm
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The patch netlist: one cell per line, with its pins, and assigns of
# output ports. Its nets take the prefix eco_log_ in the layout.
set cells {}
set assigns [dict create]
set handle [open eco/log_cells.v]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*assign\s+(\S+)\s*=\s*(\S+);} $line -> port net]} {
        dict set assigns $port $net
    } elseif {[regexp {^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+\\?(\S+)\s*\((.*)\);\s*$} $line -> master name body]} {
        set pins {}
        foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^)]+)\)} $body] {
            lappend pins $pin $net
        }
        lappend cells [list $master $name $pins]
    } elseif {[regexp {_ASAP7_} $line]} {
        error "cannot read patch line: $line"
    }
}
close $handle
puts "eco: [llength $cells] cells in the patch netlist"

# Ports of the patch netlist that read an existing pin's net. The resets
# and the ring's valid input come from the buffered copy nearest the new
# cells, clock and scan enable from the register ahead of the new chain
# links.
set reads [dict create]
for {set bank 0} {$bank < 4} {incr bank} {
    dict set reads "event_valid_n\[$bank\]" [list "u_regs.u_counters.event_valid\[$bank\]\$_SDFF_PN0_" QN]
}
for {set bit 0} {$bit < 8} {incr bit} {
    dict set reads "event_kind_n\[$bit\]" [list "u_regs.u_counters.event_kind\[$bit\]\$_DFF_P_" QN]
}
for {set bit 0} {$bit < 36} {incr bit} {
    dict set reads "event_line_n\[$bit\]" [list "u_regs.u_counters.event_line\[$bit\]\$_DFF_P_" QN]
}
for {set bit 0} {$bit < 14} {incr bit} {
    dict set reads "log_n\[$bit\]" [list "u_regs.u_counters.log\[$bit\]\$_SDFFE_PN0P_" QN]
}
dict set reads log_enable_n {u_regs.u_counters.enable[1]$_DFF_P_ QN}
dict set reads snapshot_request_n {u_regs.u_registers.u_request_sync.d$_SDFFE_PN0P_ QN}
dict set reads acknowledge_seen_n {u_regs.u_counters.u_acknowledge_sync.q$_DFF_P_ QN}
dict set reads core_rst {u_core_reset.u_sync.q$_DFF_P_ QN}
for {set bit 0} {$bit < 6} {incr bit} {
    dict set reads "hop_n\[$bit\]" [list "u_regs.u_port.hop\[$bit\]\$_DFFE_PP_" QN]
}
for {set bit 16} {$bit < 26} {incr bit} {
    set suffix [expr {$bit == 25 ? {$_SDFFCE_PN1P_} : {$_DFFE_PP_}}]
    dict set reads "frame_n\[$bit\]" [list "ring_out_data\[$bit\]$suffix" QN]
}
for {set bit 0} {$bit < 16} {incr bit} {
    dict set reads "write_data_n\[$bit\]" [list "ring_out_data\[$bit\]\$_DFFE_PP_" QN]
}
dict set reads held_n {u_regs.u_port.held$_SDFF_PN0_ QN}
dict set reads answer_n {u_regs.u_port.answer$_SDFF_PN0_ QN}
dict set reads busy_seen_n {u_regs.u_registers.u_busy_sync.q$_DFF_P_ QN}
dict set reads request_seen_n {u_regs.u_registers.u_request_sync.q$_DFF_P_ QN}
dict set reads acknowledge_n {u_regs.u_counters.u_acknowledge_sync.d$_SDFFE_PN0P_ QN}
dict set reads ring_rst {u_ring_reset.u_sync.q$_DFF_P_ QN}
dict set reads in_ready_n {u_regs.u_port.in_ready$_SDFF_PN0_ QN}
dict set reads read_bit9_d {ring_out_data[9]$_DFFE_PP_ D}

# ports that drive an existing register's D pin
set drives [dict create]
for {set bit 0} {$bit < 14} {incr bit} {
    dict set drives "log_d\[$bit\]" [list "u_regs.u_counters.log\[$bit\]\$_SDFFE_PN0P_" D]
}
dict set drives frame_bit9_d {ring_out_data[9]$_DFFE_PP_ D}

# targets of the two groups: the log registers and the ring's shadows
proc mean_of {names} {
    set sum_x 0
    set sum_y 0
    foreach name $names {
        lassign [centre [inst_named $name]] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]
}
set core_target [mean_of [lmap bit {0 4 8 9 11 13} { string cat "u_regs.u_counters.log\[$bit\]\$_SDFFE_PN0P_" }]]
set ring_target [mean_of {u_regs.u_registers.shadow[93]$_SDFFE_PP0P_ u_regs.u_port.held$_SDFF_PN0_ ring_out_data[9]$_DFFE_PP_}]
puts "eco: core cells around [lmap v $core_target { expr {$v / double($units)} }], ring cells around [lmap v $ring_target { expr {$v / double($units)} }] um"

# a net and every net that buffers repeat it, root first
proc buffer_tree {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $nets
}

# the copy of a buffered net whose driver lies nearest a point
proc nearest_copy {net target} {
    lassign $target tx ty
    set best $net
    set best_distance ""
    foreach copy [buffer_tree $net] {
        set driver [driver_of $copy]
        if {$driver eq ""} continue
        lassign [centre $driver] x y
        set distance [expr {abs($x - $tx) + abs($y - $ty)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $copy
            set best_distance $distance
        }
    }
    return $best
}

# Clock leaves: the net of a register near the target, reached from its
# clock port through buffers alone, whose sinks include no register that a
# data, ring or scan port reaches or is reached from, so that the
# port-register skew stays as it is.
set inputs [get_ports * -filter "direction == input && name != clk && name != ring_clk && name != rst_n && name != ring_rst_n && name != scan_en"]
set outputs [get_ports * -filter "direction == output"]
set port_registers [dict create]
foreach cell [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] [get_fanin -to $outputs -startpoints_only -flat -only_cells]] {
    dict set port_registers [string map {\\ {}} [get_full_name $cell]] 1
}
# whether a clock net reaches a register of a port
proc clocks_port_register {clock} {
    global port_registers
    foreach iterm [$clock getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [dict exists $port_registers [string map {\\ {}} [[$iterm getInst] getName]]]} {
            return 1
        }
    }
    return 0
}
proc anchor_register {target domain} {
    global block
    lassign $target tx ty
    set candidates {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set clock [[$inst findITerm CLK] getNet]
        if {[ungated_port $clock] ne $domain} continue
        lassign [centre $inst] x y
        lappend candidates [list [expr {abs($x - $tx) + abs($y - $ty)}] $inst]
    }
    foreach item [lsort -integer -index 0 $candidates] {
        set inst [lindex $item 1]
        # the chain must go on past it to another register
        set successor [scan_successor $inst]
        if {![clocks_port_register [[$inst findITerm CLK] getNet]] && $successor ne ""} {
            return [list $inst $successor]
        }
    }
    error "no register of $domain near the target on a leaf without port registers"
}
# the next scan input along a chain, through the hold buffers on the way,
# and the scan_out port that ends a chain
proc scan_successor {inst} {
    foreach net [buffer_tree [[$inst findITerm QN] getNet]] {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
        }
    }
    return ""
}
proc chain_end {inst} {
    set steps 0
    while {[set next [scan_successor $inst]] ne ""} {
        set inst [$next getInst]
        if {[incr steps] > 100000} {
            error "scan chain through [$inst getName] does not end"
        }
    }
    foreach net [buffer_tree [[$inst findITerm QN] getNet]] {
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
                return $index
            }
        }
    }
    error "the chain through [$inst getName] reaches no scan_out port"
}
proc ungated_port {net} {
    while {true} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
}
lassign [anchor_register $core_target clk] core_anchor core_successor
lassign [anchor_register $ring_target ring_clk] ring_anchor ring_successor
set core_chain [chain_end $core_anchor]
set ring_chain [chain_end $ring_anchor]
puts "eco: core chain $core_chain after [$core_anchor getName], ring chain $ring_chain after [$ring_anchor getName]"

# nets of the read ports, with scan enable and chain from the anchors; the
# clock leaves come from clock_leaf below, which marks each one it uses
set port_nets [dict create]
dict for {port place} $reads {
    dict set port_nets $port [[pin_of {*}$place] getNet]
}
dict set port_nets ring_in_valid [[$block findBTerm ring_in_valid] getNet]
foreach {port target} {core_rst core_target ring_rst ring_target ring_in_valid ring_target} {
    dict set port_nets $port [nearest_copy [dict get $port_nets $port] [set $target]]
}
foreach {group anchor successor} [list core $core_anchor $core_successor ring $ring_anchor $ring_successor] {
    dict set port_nets ${group}_scan_enable [[$anchor findITerm SE] getNet]
    dict set port_nets ${group}_scan_in [$successor getNet]
}

# Clock leaves of the new registers: the leaves of the clock port that
# clock no port register, nearest the target first (by their driver, since
# the new registers lie at the target and the leaf's wire reaches them from
# there), each taking at most $leaf_share new registers. In the run of
# fbbbd2f all 20 new ring registers hung on the anchor's leaf, of 8 sinks
# and with its driver 16 um away, and its slew reached 83 ps at TT against
# the 60 ps limit, while the core leaf took 5 and stayed within it.
set leaf_share 5
proc clock_leaves {target domain} {
    global block
    lassign $target tx ty
    set distances [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set clock [[$inst findITerm CLK] getNet]
        set name [$clock getName]
        if {[dict exists $distances $name] || [ungated_port $clock] ne $domain} continue
        set driver [driver_of $clock]
        if {$driver eq ""} continue
        lassign [centre $driver] x y
        dict set distances $name [expr {abs($x - $tx) + abs($y - $ty)}]
    }
    set leaves {}
    foreach {name distance} [lsort -integer -stride 2 -index 1 $distances] {
        set clock [$block findNet $name]
        if {![clocks_port_register $clock]} {
            lappend leaves $clock
        }
    }
    return $leaves
}
set leaf_room [dict create]
foreach {group target domain} [list core $core_target clk ring $ring_target ring_clk] {
    dict set leaf_room $group [lmap leaf [clock_leaves $target $domain] { list $leaf $leaf_share }]
}
proc clock_leaf {group} {
    global leaf_room touched
    set leaves [dict get $leaf_room $group]
    for {set index 0} {$index < [llength $leaves]} {incr index} {
        lassign [lindex $leaves $index] leaf room
        if {$room > 0} {
            dict set leaf_room $group [lreplace $leaves $index $index [list $leaf [expr {$room - 1}]]]
            dict set touched [$leaf getName] $leaf
            puts "eco: a new $group register on [$leaf getName]"
            return $leaf
        }
    }
    error "no $group clock leaf has room for another register"
}

# nets whose pins change, for the reroute
set touched [dict create]
dict for {port net} $port_nets {
    dict set touched [$net getName] $net
}

# The v1.0 log select: cells whose outputs reach only the log registers'
# D pins or other cells of the set, found backwards from those pins.
set cone [dict create]
set frontier {}
set sinks [dict create]
for {set bit 0} {$bit < 14} {incr bit} {
    set data [pin_of "u_regs.u_counters.log\[$bit\]\$_SDFFE_PN0P_" D]
    lappend frontier [$data getNet]
    dict set sinks [$data getId] 1
}
proc driver_term {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}
set candidates [dict create]
while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    set driver [driver_of $net]
    if {$driver eq "" || [string match SDF* [[$driver getMaster] getName]] || [dict exists $candidates [$driver getName]]} continue
    dict set candidates [$driver getName] $driver
    foreach iterm [$driver getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend frontier [$iterm getNet]
        }
    }
}
set changed 1
while {$changed} {
    set changed 0
    dict for {name inst} $candidates {
        if {[dict exists $cone $name]} continue
        set exclusive 1
        set output [[driver_term $inst] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            if {[dict exists $sinks [$iterm getId]] || [dict exists $cone [[$iterm getInst] getName]]} continue
            set exclusive 0
            break
        }
        if {[llength [$output getBTerms]]} {
            set exclusive 0
        }
        if {$exclusive} {
            dict set cone $name $inst
            set changed 1
        }
    }
}
puts "eco: [dict size $cone] cells of the v1.0 log select are removed"
set removed [lsort [dict keys $cone]]
set handle [open $reports/eco_log_removed.txt w]
puts $handle [join [lmap name $removed { string map {\\ {}} $name }] "\n"]
close $handle

# Free sites: fill goes from boxes around the targets now, and around each
# new cell's starting point before it is legalized, and comes back where no
# new cell lands. Boxes are sorted into bins of 10 um, so that each fill
# cell is compared with the boxes near it only.
set lifted {}
proc lift_fill {boxes} {
    global block units lifted statuses
    set bin [expr {10 * $units}]
    set bins [dict create]
    foreach box $boxes {
        lassign $box xl yl xh yh
        for {set i [expr {$xl / $bin}]} {$i <= $xh / $bin} {incr i} {
            for {set j [expr {$yl / $bin}]} {$j <= $yh / $bin} {incr j} {
                dict lappend bins "$i $j" $box
            }
        }
    }
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        set fill [$inst getBBox]
        set fxl [$fill xMin]
        set fyl [$fill yMin]
        set fxh [$fill xMax]
        set fyh [$fill yMax]
        # A fill cell is smaller than a bin, so the bins it touches are
        # those of its corners, and a box that overlaps it is in one of them.
        set near {}
        set keys {}
        foreach x [list $fxl $fxh] {
            foreach y [list $fyl $fyh] {
                lappend keys "[expr {$x / $bin}] [expr {$y / $bin}]"
            }
        }
        foreach key [lsort -unique $keys] {
            if {[dict exists $bins $key]} {
                lappend near {*}[dict get $bins $key]
            }
        }
        foreach box $near {
            lassign $box xl yl xh yh
            if {$fxl < $xh && $xl < $fxh && $fyl < $yh && $yl < $fyh} {
                # the status it had before the stage locked it
                set status [$inst getPlacementStatus]
                if {[info exists statuses] && [dict exists $statuses [$inst getName]]} {
                    set status [dict get $statuses [$inst getName]]
                }
                lappend lifted [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] $status \
                    [$inst getLocation] $fxl $fyl $fxh $fyh]
                odb::dbInst_destroy $inst
                incr count
                break
            }
        }
    }
    return $count
}
proc box_around {x y half_x half_y} {
    list [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]
}
set fill_half [expr {round(9.0 * $units)}]
set count [lift_fill [list [box_around {*}$core_target $fill_half $fill_half] [box_around {*}$ring_target $fill_half $fill_half]]]
puts "eco: $count fill cells lifted around the targets"
# around a new cell: 3 um each side, and two rows above and below
set cell_half_x [expr {round(3.0 * $units)}]
set cell_half_y [expr {round(0.54 * $units) + 1}]
proc lift_fill_around {insts} {
    global cell_half_x cell_half_y
    set boxes {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $cell_half_x}] [expr {[$box yMin] - $cell_half_y}] \
            [expr {[$box xMax] + $cell_half_x}] [expr {[$box yMax] + $cell_half_y}]]
    }
    lift_fill $boxes
}

# incremental global route from here on
routing_resources
global_route -start_incremental

# the old select goes; the nets that only it used go after the edits
dict for {name inst} $cone {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name inst} $cone {
    odb::dbInst_destroy $inst
}

# Driven ports: each register's D pin leaves its old net. The frame's
# bit 9 keeps its old net as the read_bit9_d input.
dict for {port place} $drives {
    set iterm [pin_of {*}$place]
    set old [$iterm getNet]
    $iterm disconnect
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
    }
}

# the chains go through the new registers before the anchors' successors
foreach successor [list $core_successor $ring_successor] {
    $successor disconnect
}

# new nets and cells
proc net_for {name} {
    global block port_nets assigns
    if {[dict exists $port_nets $name]} {
        return [dict get $port_nets $name]
    }
    set flat eco_log_[string map {[ _ ] {}} $name]
    set net [$block findNet $flat]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $flat]
    }
    return $net
}
set added {}
foreach cell $cells {
    lassign $cell master_name name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    # Bus brackets in a name are escaped in the database, as the v1.0
    # registers' are: a bare bracket reads as a bit index to the timer, whose
    # parasitics then miss the cell's pins (43 nets in the first run).
    set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "cannot create $name"
    }
    foreach {pin net_name} $pins {
        if {$pin eq "CLK"} {
            [$inst findITerm $pin] connect [clock_leaf [string map {_clock {}} $net_name]]
        } else {
            [$inst findITerm $pin] connect [net_for $net_name]
        }
    }
    lappend added $inst
}
dict for {port place} $drives {
    [pin_of {*}$place] connect [net_for $port]
}
$core_successor connect [net_for [dict get $assigns core_scan_out]]
$ring_successor connect [net_for [dict get $assigns ring_scan_out]]
global_connect

# nets left without pins by the edits
foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}

# every new net has one driver and a load
foreach net [$block getNets] {
    if {![string match eco_log_* [$net getName]]} continue
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads == 0} {
        error "[$net getName] has $drivers drivers and $loads loads"
    }
}

# Placement: every other cell is locked, and each new cell starts at the
# mean of the existing pins it connects to, or at its group's target.
set statuses [dict create]
set new_names [dict create]
foreach inst $added {
    dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
proc seed {inst placed} {
    global new_names
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        if {[llength [$net getITerms]] > 20 && ![string match eco_log_* [$net getName]]} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {[dict exists $new_names [$peer getName]] && ![dict exists $placed [$peer getName]]} continue
            if {$peer eq $inst} continue
            lassign [centre $peer] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        return ""
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
set placed [dict create]
set waiting $added
while {[llength $waiting]} {
    set next {}
    set progress 0
    foreach inst $waiting {
        set point [seed $inst $placed]
        if {$point eq ""} {
            lappend next $inst
            continue
        }
        set master [$inst getMaster]
        $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
        set progress 1
    }
    if {!$progress} {
        error "[llength $next] new cells connect to nothing placed"
    }
    set waiting $next
}
puts "eco: [lift_fill_around $added] fill cells lifted around the new cells"
detailed_placement -max_displacement {40 20}
read_stage_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Read nets: the new loads can take a register's net past the cells' 320 ps
# slew limit (event_line[35] at 334 ps in the first run, through its chain
# successor 75 um away), and repair may not touch the register or its net.
# Where the estimate passes the limit less the repair's margin, the new
# loads are moved behind a buffer beside the driver.
set slew_limit 320.0
set slew_margin 20
set read_buffers 0
dict for {port place} $reads {
    set net [dict get $port_nets $port]
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set worst 0.0
    set new_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin eq ""} {
            error "the timer has no pin [$iterm getName]"
        }
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        if {[dict exists $new_names [[$iterm getInst] getName]]} {
            lappend new_loads [$iterm getName]
        }
    }
    if {$worst <= (1 - $slew_margin / 100.0) * $slew_limit || ![llength $new_loads]} continue
    lassign [centre $driver] x y
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins $new_loads] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name eco_log_read_buffer_$read_buffers -net_name eco_log_read_$read_buffers
    puts [format "eco: %s (%s) reads %.0f ps, %d new loads buffered" [$net getName] $port $worst [llength $new_loads]]
    incr read_buffers
}
puts "eco: $read_buffers read nets buffered"

# Timing repair of the new logic alone. Every start cell and every net that
# the ECO did not make is untouchable, so repair resizes new cells and
# buffers new nets; its buffers are new cells like the netlist's. Wires are
# estimated from placement, the routed ones too.
# The v1.0 marks are kept and put back after: the mesh lane's own cells
# are untouchable in v1.0, and the stage of 306c534 cleared every mark.
set untouchable [dict create]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        dict set untouchable inst:[$inst getName] 1
    }
    if {[dict exists $statuses [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        dict set untouchable net:[$net getName] 1
    }
    if {![string match eco_log_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
estimate_parasitics -placement
# Placement estimates read slews low against the routed ones (33 ps at the
# chain's next register in the first run on the final database), hence the
# margins.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin 30
repair_timing -hold -hold_margin 10
foreach inst [$block getInsts] {
    $inst setDoNotTouch [dict exists $untouchable inst:[$inst getName]]
}
foreach net [$block getNets] {
    $net setDoNotTouch [dict exists $untouchable net:[$net getName]]
}
set added {}
set repaired {}
foreach inst [$block getInsts] {
    if {![dict exists $statuses [$inst getName]]} {
        lappend added $inst
        if {![dict exists $new_names [$inst getName]]} {
            lappend repaired $inst
        }
    }
}
puts "eco: [lift_fill_around $repaired] fill cells lifted around the repair's cells"
detailed_placement -max_displacement {40 20}
set repair_cells [expr {[llength $added] - [llength $cells]}]
puts "eco: repair added $repair_cells cells"
foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
        $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
}

# lifted fill back in place wherever it overlaps no new cell
set new_boxes {}
foreach inst $added {
    set box [$inst getBBox]
    lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fill_removed {}
foreach fill $lifted {
    lassign $fill name master_name orient status location llx lly urx ury
    set overlap 0
    foreach box $new_boxes {
        lassign $box bx by bu bv
        if {$llx < $bu && $bx < $urx && $lly < $bv && $by < $ury} {
            set overlap 1
            break
        }
    }
    if {$overlap} {
        lappend fill_removed [string map {\\ {}} $name]
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
}
puts "eco: [llength $fill_removed] fill cells removed"
set handle [open $reports/eco_log_fill_removed.txt w]
puts $handle [join $fill_removed "\n"]
close $handle
global_connect
check_placement -verbose -report_file_name $reports/check_placement_eco_log.txt

# A wire is copied aside as a wire of no net, which the router does not
# see, and attached back to its net byte for byte. Destroying a copy that
# is not needed warns ODB-0062, since it has no net.
proc save_wire {net} {
    global block
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    return $copy
}
proc restore_wire {net copy} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $copy attach $net
}
# a wire's shapes, sorted, without its rule and taper marks
proc shapes_of {wire} {
    set shapes {}
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set name [$via getName]
            } else {
                set name [[$shape getTechLayer] getName]
            }
            lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return [lsort $shapes]
}

# Only the new and rewired nets are routed: every other net keeps its
# wires, the rewired ones lose theirs. Those that only gain loads lose
# them too: the router leaves a net with wires as it is and does not
# connect a new pin to it (a probe on a copy of the bank's final database,
# runs/llc_data-eco.rst).
global_route -end_incremental
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set unrouted_before [unrouted_nets]

# The router rerouted 63 of the 72 nets with a non-default rule in the
# first run, the clock tree's upper levels among them, though the ECO had
# left their wires whole. Untouched nets go through the route without their
# rule and take it back after. The router then keeps their shapes and writes
# their segments as tapered, which has the same widths on every layer that
# the rules use.
set rules [dict create]
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [dict exists $touched [$net getName]]} continue
    dict set rules [$net getName] $rule
    $net setNonDefaultRule NULL
}
puts "eco: [dict size $rules] untouched nets routed without their non-default rule"
set rule_copies [dict create]
set rule_shapes [dict create]
dict for {name rule} $rules {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} continue
    dict set rule_copies $name [save_wire $net]
    dict set rule_shapes $name [shapes_of [$net getWire]]
}
detailed_route -droute_end_iter 20 -output_drc $reports/drc_eco_log.rpt -verbose 1
# The rules come back, and so does each net's own v1.0 wire wherever the
# router kept its shapes: the router writes them again as tapered segments,
# and the net would count as rerouted by its text alone (70 nets in the
# second run).
set rule_wires_back 0
dict for {name rule} $rules {
    set net [$block findNet $name]
    $net setNonDefaultRule $rule
    if {![dict exists $rule_copies $name]} continue
    set copy [dict get $rule_copies $name]
    if {[$net getWire] ne "NULL" && [shapes_of [$net getWire]] eq [dict get $rule_shapes $name]} {
        restore_wire $net $copy
        incr rule_wires_back
    } else {
        odb::dbWire_destroy $copy
    }
}
puts "eco: $rule_wires_back of [dict size $rule_copies] nets with a rule kept their shapes and take back their v1.0 wires"
set markers [drc_markers $reports/drc_eco_log.rpt]
set unrouted [unrouted_nets]
save_stage 11_log

# chain report with the new lengths
set new_flops [dict create core 0 ring 0]
foreach cell $cells {
    set pins [lindex $cell 2]
    if {[dict exists $pins CLK]} {
        dict incr new_flops [string map {_clock {}} [dict get $pins CLK]]
    }
}
set chain_report [open $reports/scan_chains.txt w]
set handle [open $::env(CHAIN_REPORT)]
foreach line [split [string trimright [read $handle] "\n"] "\n"] {
    if {[regexp {^(\d+)\s+(\d+)\s+(\S+)(.*)$} $line -> index length clock rest]} {
        set new 0
        foreach {group chain} [list core $core_chain ring $ring_chain] {
            if {$index == $chain} {
                incr new [dict get $new_flops $group]
            }
        }
        set line [format "%s %s %s%s" $index [expr {$length + $new}] $clock $rest]
    }
    puts $chain_report $line
}
close $handle
close $chain_report

set handle [open $reports/eco_log_added.txt w]
puts $handle [join [lsort [lmap inst $added { string map {\\ {}} [$inst getName] }]] "\n"]
close $handle

set summary [open $reports/eco_log.txt w]
puts $summary "cells added          [llength $added]"
puts $summary "of them by repair    $repair_cells"
puts $summary "cells removed        [dict size $cone]"
puts $summary "fill removed         [llength $fill_removed]"
puts $summary "nets to route        $unrouted_before"
puts $summary "rule wires restored  $rule_wires_back of [dict size $rule_copies]"
puts $summary "router markers       $markers"
puts $summary "unrouted nets        $unrouted"
puts $summary "core chain after     [string map {\\ {}} [$core_anchor getName]]"
puts $summary "ring chain after     [string map {\\ {}} [$ring_anchor getName]]"
close $summary
puts [exec cat $reports/eco_log.txt]
if {$markers || $unrouted} {
    error "the ECO route left $markers markers and $unrouted unrouted nets"
}
