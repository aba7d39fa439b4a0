source flow/backend.tcl
source flow/eco_common.tcl

# Last setup, hold and slew misses of a routed block, mended by flavour
# alone. A cell and its twins in the other flavours share footprint and
# pins, so the wires stay as routed and no net is rerouted; each full
# reroute of an ECO round moved the bank's paths by 10 to 30 ps either way.
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set setup_margin 10.0
set hold_margin 2.0
set hold_guard 30.0
set most_passes 20

load_routed $eco_in
set block [ord::get_db_block]
write_summary ${eco_out}_before

# driving cells on the data paths that miss the margin
proc failing_cells {margin {check max} {scene SS}} {
    sta::redirect_string_begin
    report_checks -path_delay $check -scenes $scene -group_path_count 100 -slack_max $margin -format full
    set report [sta::redirect_string_end]
    set cells {}
    foreach line [split $report "\n"] {
        if {![regexp {^\s*[-0-9.]+\s+[-0-9.]+\s+[v^]\s+(\S+/\S+)\s+\((\S+)\)$} $line -> pin master]} continue
        set term [sta::sta_to_db_pin [sta::find_pin $pin]]
        if {[$term isOutputSignal]} {
            dict set cells [[$term getInst] getName] [list $master $pin]
        }
    }
    return $cells
}

# Kept cells, such as the mesh lane's fixed stages, keep their place and
# wires under a swap, so they are released for it and kept again.
proc swap_cell {inst master} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $kept
}

set swapped {}
for {set pass 1} {$pass <= $most_passes} {incr pass} {
    set changed 0
    dict for {name found} [failing_cells $setup_margin] {
        set master [lindex $found 0]
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} continue
        set twin [[ord::get_db] findMaster ${stem}SL]
        if {$twin eq "NULL"} continue
        swap_cell [$block findInst $name] $twin
        lappend swapped "$name $master"
        incr changed
    }
    puts [format "eco_vt: pass %d, %d cells to SLVT, setup wns SS %.2f ps" $pass $changed \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]]
    if {!$changed} break
}

# Paths within 2 ps of hold at FF take the next slower flavour on their data
# path, the launching flop included, wherever setup through the cell keeps
# 30 ps at SS.
set slower {SL L L R}
for {set pass 1} {$pass <= $most_passes} {incr pass} {
    set changed 0
    dict for {name found} [failing_cells $hold_margin min FF] {
        lassign $found master pin
        if {[regexp {^(ICG|DHL|DLL)} $master] || ![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} continue
        if {[get_property [sta::find_pin $pin] slack_max] < $hold_guard} continue
        set inst [$block findInst $name]
        set twin [[ord::get_db] findMaster $stem[dict get $slower $flavour]]
        if {$twin eq "NULL"} continue
        swap_cell $inst $twin
        lappend swapped "$name $master"
        incr changed
    }
    puts [format "eco_vt: pass %d, %d cells slower, hold wns FF %.2f ps" $pass $changed \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]]
    if {!$changed} break
}

# Slew misses at SS: the net's driver goes to SLVT.
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin]} continue
    set net [[sta::sta_to_db_pin [sta::find_pin $pin]] getNet]
    foreach term [$net getITerms] {
        if {[$term getIoType] ne "OUTPUT"} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} continue
        set twin [[ord::get_db] findMaster ${stem}SL]
        if {$twin eq "NULL"} continue
        swap_cell $inst $twin
        lappend swapped "[$inst getName] $master"
        puts "eco_vt: [$inst getName] to SLVT for slew at $pin"
    }
}
set handle [open $out_dir/reports/vt_swaps_$eco_out.txt w]
puts $handle [join $swapped "\n"]
close $handle

# same wires, new cells: the extraction is written again for the stages after
save_stage $eco_out
extract $out_dir/$eco_out.spef
read_stage_constraints
report_stage $eco_out [list "cells swapped" [llength $swapped]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/electrical_$eco_out.txt
