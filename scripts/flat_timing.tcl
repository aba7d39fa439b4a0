source flow/platform.tcl

# one mode and one corner a session
set mode $::env(MODE)
set corner $::env(CORNER)
set check [dict get {SS setup FF hold} $corner]
set path_delay [dict get {setup max hold min} $check]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
file delete $out_dir/summary.txt $out_dir/bus_slack.txt $out_dir/bank_skew.txt

# a run that stops early leaves one line in the summary
proc fail {text} {
    global out_dir mode corner
    set handle [open $out_dir/summary.txt w]
    puts $handle [format "%-5s %-2s %-5s FAIL" $mode $corner stop]
    close $handle
    puts "FAIL $text"
    exit 1
}

# libraries of both levels; the bank itself is read as its netlist
set libs [cell_libs $corner]
foreach block {llc_bank llc_data} {
    lappend libs {*}[macro_libs [exec tclsh flow/setup_files.tcl flow/$block/setup.tcl macros]]
}
set top [exec tclsh flow/setup_files.tcl flow/llc_data/setup.tcl top]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$top.$mode.sdc"}]
set flat_sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/$top.flat.sdc"}]

set inputs [concat $libs [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(BANK_NETLIST) $::env(BANK_SPEF) $sdc $flat_sdc]]
foreach file $inputs {
    if {![file readable $file]} {
        fail "input $file is missing"
    }
}

suppress_msg 1212
foreach lib $libs {
    read_liberty $lib
}

# netlists
sta::redirect_string_begin
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $top
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp {black box} $messages]} {
    fail "the flat netlist has cells without a library view"
}
set banks [lsort [lmap cell [get_cells * -filter "ref_name == llc_bank"] { get_full_name $cell }]]

# parasitics, the top's and one copy of the bank's for each instance
read_spef $::env(TOP_SPEF)
foreach bank $banks {
    read_spef -path $bank $::env(BANK_SPEF)
}

# Every driver must be annotated. A driver whose net has no other pin, such
# as an unused input port or a clock tree's dummy load, has nothing to time
# and is only listed.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set missing {}
set exempt {}
set partial 0
foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) partially} $line -> partial]} break
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    if {[string first / $name] < 0} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
        lappend exempt $name
    } else {
        lappend missing $name
    }
}
set handle [open $out_dir/parasitics.txt w]
puts $handle [join [concat {{unannotated drivers with loads}} $missing {{} {drivers without a load}} $exempt] "\n"]
close $handle
puts "parasitics: [llength $missing] drivers unannotated, $partial partly, [llength $exempt] without a load (listed in $out_dir/parasitics.txt)"
if {[llength $missing] || $partial} {
    puts [join [lrange $missing 0 19] "\n"]
    fail "[expr {[llength $missing] + $partial}] drivers have unannotated nets"
}

# constraints, with the clock tree built; a name that matches nothing stops
# the run
set ::clock_tree_built 1
foreach file [list $sdc $flat_sdc] {
    sta::redirect_string_begin
    set status [catch {read_sdc $file} error]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    # OpenSTA stops with "stoi" where a bus pattern such as name[*] matches no
    # port, so an error is reported with that hint
    if {$status} {
        fail "$file stops with '$error', where a bus pattern may have matched no port"
    }
    set unmatched [lsearch -all -inline -regexp [split $messages "\n"] {not found|matches nothing|no .* matched}]
    if {[llength $unmatched]} {
        fail "[llength $unmatched] constraints in $file match nothing"
    }
}

# every sram of both levels carries the derate of its typical-only view
set derated {}
foreach name {sram_cells bank_sram_cells} {
    if {![info exists ::$name]} {
        fail "the constraints set no $name"
    }
    foreach cell [set ::$name] {
        lappend derated [get_name $cell]
    }
}
set sram_instances [get_cells -hierarchical * -filter "ref_name =~ fakeram*"]
set srams [lsort -unique [lmap cell $sram_instances { get_property $cell ref_name }]]
puts "srams: [llength $sram_instances] instances of [join $srams {, }], derated: [join [lsort -unique $derated] {, }]"
if {[llength $srams] == 0} {
    fail "the flat netlist has no SRAM instance"
}
set underated {}
foreach master $srams {
    if {$master ni $derated} {
        lappend underated $master
    }
}
if {[llength $underated]} {
    fail "SRAM masters without the 10% derate: [join $underated {, }]"
}

# slack of the session's check
set wns [sta::time_sta_ui [sta::worst_slack_cmd $path_delay]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $path_delay]]
set violators [sta::endpoint_violation_count $path_delay]
report_checks -path_delay $path_delay -format full_clock_expanded -fields {capacitance slew fanout} -digits 1
puts [format "%s %s %s: wns %.1f ps, tns %.1f ps, %d violating endpoints" $mode $corner $check $wns $tns $violators]
set faults {}
if {$wns < 0} {
    lappend faults [format "%s %s %s slack is negative: wns %.1f ps, %d endpoints" $mode $corner $check $wns $violators]
}
set summary [list [format "%-5s %-2s %-5s wns_ps %.1f tns_ps %.1f violators %d %s" \
    $mode $corner $check $wns $tns $violators [expr {$wns < 0 ? "FAIL" : "PASS"}]]]

# worst slack of each bus at the bank edge and of the mesh lane. The slack
# of a load pin on the far side of a bank pin covers every path through that
# bank pin.
proc worst_slack {pins} {
    global path_delay
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin slack_$path_delay]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

proc far_loads {bank pins} {
    set loads {}
    foreach pin $pins {
        if {[get_property $pin direction] eq "input"} {
            set net [get_nets $bank/[get_name $pin]]
        } else {
            set net [get_nets -of_objects $pin]
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {![get_property $load is_hierarchical]} {
                lappend loads $load
            }
        }
    }
    return $loads
}

set buses {
    cmd {cmd_*}
    wb {wb_*}
    inj {inj_arm inj_parity inj_bit*}
    rd {rd_*}
    dl {dl_*}
    status {gate_done squash rb_* err_* inj_used}
}
set handle [open $out_dir/bus_slack.txt w]
foreach {bus patterns} $buses {
    foreach bank $banks {
        set pins [get_pins [lmap pattern $patterns { string cat $bank/ $pattern }]]
        puts $handle "$bus $bank $check [worst_slack [far_loads $bank $pins]]"
    }
}

# The mesh lane's stations are the registers behind mesh_in and ahead of
# mesh_out. Each channel carries a third of the lane and gets its own line.
set channels {north {0 95} centre {96 191} south {192 287}}
foreach {channel bits} $channels {
    lassign $bits low high
    set inputs {}
    set outputs {}
    foreach port [concat [get_ports {mesh_in[*]}] [get_ports {mesh_out[*]}]] {
        if {[regexp {^mesh_(in|out)\[(\d+)\]$} [get_name $port] -> side bit] && $bit >= $low && $bit <= $high} {
            lappend [dict get {in inputs out outputs} $side] $port
        }
    }
    if {[llength $inputs] != $high - $low + 1 || [llength $outputs] != $high - $low + 1} {
        fail "the $channel channel of the mesh lane lacks ports"
    }
    set first [get_fanout -from $inputs -endpoints_only -flat -only_cells]
    set second [get_fanin -to $outputs -startpoints_only -flat -only_cells]
    set stations [get_pins -of_objects [concat $first $second] -filter "lib_pin_name == D"]
    puts $handle "mesh $channel $check [worst_slack [concat $stations $outputs]]"
}
close $handle

# The worst path through each bus of each bank, split at the bank's edge:
# the top's part and the bank's part of its data arrival, and its slack.
# Wires that cross the edge count to the top: on an input bus the split is
# the first pin inside the bank, on an output bus the last one. The lines
# feed doc/budgets_flat.inc (scripts/budgets.py).
set handle [open $out_dir/budgets.txt w]
foreach {bus patterns} $buses {
    foreach bank $banks {
        set pins [get_pins [lmap pattern $patterns { string cat $bank/ $pattern }]]
        set direction [get_property [lindex $pins 0] direction]
        set ends [find_timing_paths -through $pins -path_delay $path_delay -group_path_count 1]
        if {![llength $ends]} {
            puts $handle "$bus $bank $check $direction none"
            continue
        }
        set end [lindex $ends 0]
        set points [get_property $end points]
        set split ""
        foreach point $points {
            set inside [string match $bank/* [get_full_name [get_property $point pin]]]
            if {$direction eq "input" && $inside} {
                set split [get_property $point arrival]
                break
            }
            if {$direction eq "output" && $inside} {
                set split [get_property $point arrival]
            }
        }
        if {$split eq ""} {
            fail "no pin of $bank on the worst $bus path"
        }
        set start_arrival [get_property [lindex $points 0] arrival]
        set end_arrival [get_property [lindex $points end] arrival]
        if {$direction eq "input"} {
            set top_part [expr {$split - $start_arrival}]
            set bank_part [expr {$end_arrival - $split}]
        } else {
            set bank_part [expr {$split - $start_arrival}]
            set top_part [expr {$end_arrival - $split}]
        }
        puts $handle [format "%s %s %s %s %.1f %.1f %.1f %.1f %s %s" $bus $bank $check $direction \
            $start_arrival $top_part $bank_part [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}
close $handle

# Clock skew in functional mode at the slow corner, between each bank's port
# registers and the top registers that talk to that bank. Arrivals are taken
# midway between early and late, as the port budgets are. The bank's reset
# input reaches nearly every register, so it does not make a port register.
proc mean {values} {
    expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}

proc registers_of {cells arrival inside} {
    set found {}
    foreach cell $cells {
        set name [get_full_name $cell]
        if {[dict exists $arrival $name] && [string match $inside $name]} {
            lappend found $name
        }
    }
    return [lsort -unique $found]
}

if {$mode eq "func" && $check eq "setup"} {
    set arrival {}
    foreach pin [all_registers -rise_clock clk -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        # a register that no clock edge reaches has no finite arrival
        if {[string is double -strict $early] && [string is double -strict $late]
                && abs($early) < 1e6 && abs($late) < 1e6} {
            dict set arrival [regsub {/[^/]+$} [get_full_name $pin] {}] [expr {($early + $late) / 2.0}]
        }
    }

    # the skew held in the bank port budgets (Bank port budgets, Delay model)
    set skew_limit 30.0
    set table [list [format "%-8s %10s %10s %10s %10s %10s %10s" bank port_regs top_regs port_mean bank_mean top_mean worst_skew]]
    set port_means {}
    set worst 0.0
    foreach bank $banks {
        set ports [get_pins $bank/* -filter "name != clk && name != rst && name !~ scan_*"]
        set into [get_pins $ports -filter "direction == input"]
        set out_of [get_pins $ports -filter "direction == output"]
        set inner [concat \
            [get_fanout -from $into -endpoints_only -flat -only_cells] \
            [get_fanin -to $out_of -startpoints_only -flat -only_cells]]
        set outer [concat \
            [get_fanin -to $into -startpoints_only -flat -only_cells] \
            [get_fanout -from $out_of -endpoints_only -flat -only_cells]]
        set port_registers [registers_of $inner $arrival $bank/*]
        set top_registers [registers_of $outer $arrival *]
        foreach other $banks {
            set top_registers [lsearch -all -inline -not $top_registers $other/*]
        }
        set port_mean [mean [lmap name $port_registers { dict get $arrival $name }]]
        set bank_mean [mean [dict values [dict filter $arrival key $bank/*]]]
        set top_mean [mean [lmap name $top_registers { dict get $arrival $name }]]
        set bank_worst 0.0
        foreach name $port_registers {
            set bank_worst [expr {max($bank_worst, abs([dict get $arrival $name] - $top_mean))}]
        }
        set worst [expr {max($worst, $bank_worst)}]
        lappend port_means $port_mean
        lappend table [format "%-8s %10d %10d %10.1f %10.1f %10.1f %10.1f" $bank \
            [llength $port_registers] [llength $top_registers] $port_mean $bank_mean $top_mean $bank_worst]
    }
    set spread [expr {[tcl::mathfunc::max {*}$port_means] - [tcl::mathfunc::min {*}$port_means]}]
    lappend table [format "spread of the port register means across the banks %.1f ps" $spread]
    set handle [open $out_dir/bank_skew.txt w]
    puts $handle [join $table "\n"]
    close $handle
    puts [join $table "\n"]
    lappend summary [format "%-5s %-2s %-5s worst_ps %.1f spread_ps %.1f limit_ps %.1f %s" \
        $mode $corner skew $worst $spread $skew_limit [expr {$worst > $skew_limit ? "FAIL" : "PASS"}]]
    if {$worst > $skew_limit} {
        lappend faults [format "%s %s skew between a top register and a bank port register is %.1f ps, over %.0f" \
            $mode $corner $worst $skew_limit]
    }
}

set handle [open $out_dir/summary.txt w]
puts $handle [join $summary "\n"]
close $handle
foreach fault $faults {
    puts "FAIL $fault"
}
if {[llength $faults]} {
    exit 1
}
puts "PASS $mode $corner"
