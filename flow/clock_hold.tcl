source flow/backend.tcl
source flow/eco_common.tcl
source flow/clock_tree.tcl

# Hold misses left after the flavour swap lie on data paths that are already
# of the slowest flavour, such as an input port's buffers up to its register.
# They are mended on the capture side instead: the clock buffers above the
# register, leaf first, take the next faster flavour, which keeps footprint,
# pins and wires. A swap stays only where setup at SS keeps its margin and
# the worst hold at FF does not fall, since the same buffers also launch the
# paths that leave their registers.
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set hold_margin 2.0
set setup_margin 10.0
set most_levels 3
set most_passes 5

load_routed $eco_in
write_summary ${eco_out}_before

proc worst {scene check} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $check]
}

proc hold_slack {pin} {
    get_property [sta::find_pin $pin] slack_min
}

# register data pins within the margin at FF
proc hold_endpoints {margin} {
    sta::redirect_string_begin
    report_checks -path_delay min -scenes FF -group_path_count 100 -slack_max $margin -format end
    set report [sta::redirect_string_end]
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+/\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \((VIOLATED|MET)\)$} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

set faster {R L L SL}
set swapped {}
for {set pass 1} {$pass <= $most_passes} {incr pass} {
    set changed 0
    foreach pin [hold_endpoints $hold_margin] {
        if {[hold_slack $pin] >= $hold_margin} continue
        set clock [[sta::sta_to_db_pin [sta::find_pin $pin]] getInst]
        set clock [$clock findITerm CLK]
        if {$clock eq "NULL"} continue
        set net [$clock getNet]

        # clock buffers from the leaf up, until a clock gate or a buffer
        # with nothing faster
        for {set level 0} {$level < $most_levels} {incr level} {
            set buffer [driver_of $net]
            if {$buffer eq ""} break
            set master [[$buffer getMaster] getName]
            if {![regexp {^(BUFx[0-9a-z]+_ASAP7_75t_)(R|L)$} $master -> stem flavour]} break
            set twin [[ord::get_db] findMaster $stem[dict get $faster $flavour]]
            if {$twin eq "NULL"} break

            set before [list [hold_slack $pin] [worst FF min] [worst SS max]]
            $buffer swapMaster $twin
            lassign [list [hold_slack $pin] [worst FF min] [worst SS max]] slack hold setup
            if {$slack <= [lindex $before 0] || $hold < [lindex $before 1]
                    || $setup < min([lindex $before 2], $setup_margin)} {
                $buffer swapMaster [[ord::get_db] findMaster $master]
                break
            }
            lappend swapped [format "%s %s -> %s for %s, %.2f to %.2f ps" [$buffer getName] $master \
                [$twin getName] $pin [lindex $before 0] $slack]
            incr changed
            if {$slack >= $hold_margin} break
            set net [[$buffer findITerm A] getNet]
        }
    }
    puts [format "clock_hold: pass %d, %d clock buffers faster, hold wns FF %.2f ps, setup wns SS %.2f ps" \
        $pass $changed [worst FF min] [worst SS max]]
    if {!$changed} break
}
foreach line $swapped {
    puts "clock_hold: $line"
}
set handle [open $out_dir/reports/clock_hold_$eco_out.txt w]
puts $handle [join $swapped "\n"]
close $handle

# same wires, so the extraction carries over
save_stage $eco_out
file copy -force $out_dir/$eco_in.spef $out_dir/$eco_out.spef
report_stage $eco_out [list "buffers swapped" [llength $swapped]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/electrical_$eco_out.txt
