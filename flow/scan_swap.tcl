source flow/common.tcl

read_views
read_libs SS
read_verilog $out_dir/1_synth.v
link_design $top

set block [ord::get_db_block]
set db [ord::get_db]

# shift enable from the port; scan inputs tied low until the chains are
# stitched by location after placement
set enable_net [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm [lindex $tie_low 1]] connect $tie_net

# swap every plain flop for its scan twin, keeping its name
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx\d)_(ASAP7_75t_\w+)$} $master -> plain suffix]} continue
    if {![dict exists $scan_swap $plain]} {
        error "$master has no scan twin"
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set twin [$db findMaster [dict get $scan_swap $plain]_$suffix]
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    [$scan findITerm SI] connect $tie_net
    incr swapped
}

# no plain flop may remain
set plain {}
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "[llength $plain] flops have no scan twin, [lindex $plain 0] first"
}
puts "scan: $swapped flops swapped"

save_stage 2_scan
