source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/platform.tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl

read_platform [expr {[info exists slice_view] ? [list $slice_view] : {}}]
read_db $build_dir/eco_unrouted.odb
set block [ord::get_db_block]

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getITermCount] + [$net getBTermCount] > 1
        && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "eco_route: $unrouted nets without wires"
if {$unrouted == 0} {
    save_stage eco_repair
    exit 0
}

set_routing $min_routing_layer $max_routing_layer
# the top's clock nets above the leaves stay on the trunk's layers, as in its global route
if {[info exists trunk_layers]} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $trunk_layers -]
}
set drc_report [report_file eco_repair_drc.rpt]
set route_log ""
set command [list detailed_route -output_drc $drc_report -drc_report_iter_step 5 -droute_end_iter 64 -verbose 1]
if {![catch {tee -variable route_log $command} result]} {
    # the router ends after its last iteration whatever is left, so what is left stops the stage
    set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
    if {![llength $counts]} {
        error "eco_route: no violation count in the router's log"
    }
    if {[lindex $counts end] != 0} {
        error "eco_route: [lindex $counts end] violations left after detailed routing, see $drc_report"
    }
    check_placement -verbose
    save_stage eco_repair
    exit 0
}

# DRT-1231: a pin without an access point on a net that the ECO did not touch. The wires of the nets on
# the named pins are destroyed, and the level is routed again in a new session (exit status 3).
set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
if {![string match *DRT-1231* $result] || ![llength $pins]} {
    error $result
}
set nets {}
foreach {- name} $pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $name]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco_route: pin $name of DRT-1231 not found"
    }
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
save_stage eco_unrouted
puts "eco_route: stopped on DRT-1231, wires of [dict size $nets] nets destroyed: [dict keys $nets]"
exit 3
