#!/usr/bin/env tclsh

proc fail {text} {
    puts "reset x: $text"
    exit 1
}

if {[llength $argv] < 1 || [llength $argv] > 2} {
    puts "usage: reset_x.tcl WORK_DIR \[RTL_DIR\]"
    exit 2
}
set root [file dirname [file dirname [file normalize [info script]]]]
set work [lindex $argv 0]
set rtl [expr {[llength $argv] == 2 ? [lindex $argv 1] : "$root/rtl"}]

foreach tool {iverilog vvp timeout} {
    if {[auto_execok $tool] eq ""} {
        fail "$tool not found"
    }
}

# the RTL with the macros' models and a model of the clock gate cell
set sources [list $root/scripts/reset_x_tb.v $root/tests/cases/cell_models/ICGx2_ASAP7_75t_R.v]
foreach pattern [list $root/macros/*.v $rtl/common/*.v $rtl/top/*.v $rtl/bank/*.v] {
    set files [lsort [glob -nocomplain $pattern]]
    if {[llength $files] == 0} {
        fail "no files match $pattern"
    }
    lappend sources {*}$files
}

file delete -force $work
file mkdir $work
if {[catch {exec timeout 120 iverilog -g2012 -I $rtl/common -s reset_x_tb -o $work/reset_x.vvp {*}$sources > $work/compile.log 2>@1}]} {
    puts [exec tail -20 $work/compile.log]
    fail "compilation failed, see $work/compile.log"
}
set status [catch {exec timeout 150 vvp -n $work/reset_x.vvp > $work/reset_x.log 2>@1}]
set handle [open $work/reset_x.log]
set output [read $handle]
close $handle
if {$status} {
    puts [exec tail -20 $work/reset_x.log]
    fail "simulation stopped, see $work/reset_x.log"
}

foreach line [split $output "\n"] {
    if {[regexp {^(UNKNOWN|NO RESPONSE|checked)} $line]} {
        puts $line
    }
}
if {![regexp -line {^checked (\d+) clk and (\d+) ring_clk cycles$} $output -> core_cycles ring_cycles]} {
    fail "no cycle count in $work/reset_x.log"
}
if {![regexp -line {^RESET X (PASS|FAIL)$} $output -> verdict]} {
    fail "no verdict in $work/reset_x.log"
}
if {$verdict ne "PASS" || $core_cycles <= 0 || $ring_cycles <= 0} {
    puts "RESET X FAIL"
    exit 1
}
puts "RESET X PASS"
