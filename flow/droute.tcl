source flow/backend.tcl

# the router alone runs on eight threads
set_thread_count 8

load_corners $out_dir/10_groute.odb
set block [ord::get_db_block]

read_stage_constraints

# The router stops after 20 passes. A block that still has markers then is
# not converging, and its global route is what needs changing.
set reports $out_dir/reports
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
detailed_route \
    -droute_end_iter 20 -output_drc $reports/drc_11_droute.rpt -verbose 1

set markers [llength [regexp -all -inline {violation type} [exec cat $reports/drc_11_droute.rpt]]]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}

# Saved before extraction, which drops the router's patches. The parasitics
# serve the ECO that follows.
save_stage 11_droute
extract $out_dir/11_droute.spef
write_summary 11_droute [list "drc markers" $markers "unrouted nets" $unrouted]
if {$unrouted} {
    error "$unrouted nets have no wire"
}
