#!/usr/bin/env tclsh

proc fail {text} {
    puts "scan flush: $text"
    exit 1
}

if {[llength $argv] < 4} {
    puts "usage: scan_flush.tcl TOP CHAIN_REPORT WORK_DIR NETLIST..."
    exit 2
}
lassign $argv top report work
set netlists [lrange $argv 3 end]
set root [file dirname [file dirname [file normalize [info script]]]]

foreach tool {iverilog vvp timeout} {
    if {[auto_execok $tool] eq ""} {
        fail "$tool not found"
    }
}
if {![info exists env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
}
set cell_dir $env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set cell_files [lsort [glob -nocomplain $cell_dir/asap7sc7p5t_*_RVT_TT_*.v]]
if {[llength $cell_files] != 5} {
    fail "expected five cell model files in $cell_dir, found [llength $cell_files]"
}
foreach file [concat [list $report $cell_dir/empty.v] $netlists] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# chains and lengths from the stitch report
set lengths [dict create]
set clocks {}
set handle [open $report]
gets $handle header
if {[lrange $header 0 2] ne {chain length clock}} {
    fail "unexpected header in $report: $header"
}
while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(\d+)\s+(\d+)\s+(\S+)} $line -> index length clock]} {
        fail "cannot parse '$line' in $report"
    }
    dict set lengths $index $length
    if {$clock ni $clocks} {
        lappend clocks $clock
    }
}
close $handle
set chains [dict size $lengths]
if {$chains == 0} {
    fail "no chains in $report"
}
for {set index 0} {$index < $chains} {incr index} {
    if {![dict exists $lengths $index]} {
        fail "chain $index is missing from $report"
    }
}

file delete -force $work
file mkdir $work/cells

# The platform models are for RVT only, so the LVT and SLVT cells are copies
# under their own names. The UDPs are defined once for all copies.
set primitives {}
foreach file $cell_files {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {$primitives eq ""} {
        set primitives [join [regexp -all -inline {\nprimitive .*?\nendprimitive} $text] "\n"]
    }
    regsub -all {\nprimitive .*?\nendprimitive} $text "" text

    # The timing sections are left out, since the simulation has no delays,
    # and the flops then read their inputs directly.
    regsub -all {// Timing.*?endspecify} $text "" text
    regsub -all {delayed_(\w+)} $text {\1} text

    # A flop's output changes 20 ps after its clock, because with no delay at
    # all a register on a gated clock may see its neighbour's new value in
    # the same edge.
    regsub -all {buf \(QN, int_fwire_IQN\);} $text {buf #0.02 (QN, int_fwire_IQN);} text

    foreach vt {R L SL} {
        set copy $work/cells/[file rootname [file tail $file]]_$vt.v
        set handle [open $copy w]
        puts $handle [regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$vt"]
        close $handle
        lappend models $copy
    }
}
if {$primitives eq ""} {
    fail "no primitives found in the cell models"
}
set handle [open $work/cells/primitives.v w]
puts $handle $primitives
close $handle
lappend models $work/cells/primitives.v $cell_dir/empty.v

# chain lengths for the testbench
set longest 0
set handle [open $work/chains.vh w]
puts $handle "localparam integer CHAINS = $chains;"
puts $handle "function integer chain_length(input integer index);"
puts $handle "    case (index)"
dict for {index length} $lengths {
    puts $handle "        $index: chain_length = $length;"
    set longest [expr {max($longest, $length)}]
}
puts $handle "        default: chain_length = 0;"
puts $handle "    endcase"
puts $handle "endfunction"
puts $handle "localparam integer LONGEST = $longest;"
close $handle

# compile and run
set defines [list -DDUT=$top]
if {"ring_clk" in $clocks} {
    lappend defines -DRING_CLOCK
}
set compile [list timeout 180 iverilog -g2012 -s scan_flush_tb {*}$defines -I $work -o $work/flush.vvp \
    $root/scripts/scan_flush_tb.v {*}$models {*}[lsort [glob $root/macros/*.v]] {*}$netlists]
if {[catch {exec {*}$compile > $work/compile.log 2>@1}]} {
    puts [exec tail -20 $work/compile.log]
    fail "compilation failed, see $work/compile.log"
}
set limit [expr {[info exists env(FLUSH_SECONDS)] ? $env(FLUSH_SECONDS) : 150}]
set status [catch {exec timeout $limit vvp -n $work/flush.vvp > $work/flush.log 2>@1}]
set handle [open $work/flush.log]
set output [read $handle]
close $handle
if {$status} {
    puts [exec tail -20 $work/flush.log]
    fail "simulation stopped or ran past $limit s, see $work/flush.log"
}

# one result line for every chain, then the verdict
set failed 0
dict for {index length} $lengths {
    if {![regexp -line "^chain $index length $length measured (\\d+) compared (\\d+) errors (\\d+)\\s+(ok|FAILED)\$" $output line measured compared errors verdict]} {
        fail "no result for chain $index in $work/flush.log"
    }
    puts $line
    if {$verdict ne "ok"} {
        incr failed
    }
}
if {![regexp -line {^FLUSH (PASS|FAIL)$} $output -> verdict]} {
    fail "no verdict in $work/flush.log"
}
if {$failed || $verdict ne "PASS"} {
    puts "FLUSH FAIL: $failed of $chains chains"
    exit 1
}
puts "FLUSH PASS: $chains chains, [tcl::mathop::+ {*}[dict values $lengths]] flops"
