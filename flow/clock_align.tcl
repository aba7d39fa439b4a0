source flow/common.tcl
source flow/clock_tree.tcl
source flow/block_clock.tcl

# Each hardened block's clock is set on the extracted wires, so that its
# port registers lie as evenly as they can around the mean arrival of this
# level's registers that exchange data with it. Whole delay buffers (about
# 20 ps each) leave a block up to 10 ps off, and a bank's port registers
# spread from 29 ps before to 27 ps after their own mean, against 30 ps of
# skew allowed.
#
# Only the flavour of the block's own clock buffers changes (from its clock
# pin up to the first buffer that also drives something else), so the wires
# stay as routed. Arrivals are taken at SS alone, midway between early and
# late, as flat timing and the port budgets read them. With the fast corner
# loaded as well, the early arrival would be the fast corner's.
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
load_routed_ss $eco_in
set block [ord::get_db_block]

proc worst_of {extremes} {
    tcl::mathfunc::max {*}[lmap value $extremes { expr {abs($value)} }]
}

set flavours {R L SL}
set most_buffers 5
set aligned [dict create]
foreach {inst arrival} [block_instances] {
    set name [$inst getName]
    set mean [neighbour_mean $name]

    # the block's own buffers, nearest the pin first
    set chain {}
    set net [[$inst findITerm clk] getNet]
    while {[llength $chain] < $most_buffers} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUFx[0-9a-z]+_ASAP7_75t_)(R|L|SL)$} [[$driver getMaster] getName]]} break
        if {[llength [$net getITerms]] != 2} break
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    set before [lmap buffer $chain { [$buffer getMaster] getName }]
    set before_extremes [block_extremes $name $arrival $mean]

    # every choice of flavours, each timed
    set best $before
    set best_worst [worst_of $before_extremes]
    set choices [expr {int(pow([llength $flavours], [llength $chain]))}]
    for {set choice 0} {$choice < $choices} {incr choice} {
        set masters {}
        set code $choice
        foreach buffer $chain {
            regexp {^(.*_ASAP7_75t_)} [[$buffer getMaster] getName] -> stem
            lappend masters $stem[lindex $flavours [expr {$code % [llength $flavours]}]]
            set code [expr {$code / [llength $flavours]}]
        }
        foreach buffer $chain master $masters {
            $buffer swapMaster [[ord::get_db] findMaster $master]
        }
        set worst [worst_of [block_extremes $name $arrival $mean]]
        if {$worst < $best_worst - 0.05} {
            set best $masters
            set best_worst $worst
        }
    }
    foreach buffer $chain master $best {
        $buffer swapMaster [[ord::get_db] findMaster $master]
    }
    dict set aligned $name [list $arrival $mean $before_extremes $before $best]
}

# figures once every block is set, since a block's first buffer loads the
# leaf that it may share with another
set lines {}
dict for {name found} $aligned {
    lassign $found arrival mean before_extremes before best
    lappend lines [format "%-8s %d buffers, neighbours %.1f ps, port registers %+.1f to %+.1f ps before, %+.1f to %+.1f ps after, buffers %s -> %s" \
        $name [llength $before] $mean {*}$before_extremes {*}[block_extremes $name $arrival $mean] \
        [join [lmap master $before { regsub {.*_75t_} $master {} }] ,] \
        [join [lmap master $best { regsub {.*_75t_} $master {} }] ,]]
}
set handle [open $out_dir/reports/clock_align_$eco_out.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]

# same wires, so the extraction carries over
save_stage $eco_out
file copy -force $out_dir/$eco_in.spef $out_dir/$eco_out.spef
