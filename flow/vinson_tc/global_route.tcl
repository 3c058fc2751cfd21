source flow/vinson_tc/setup.tcl
source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl
source flow/lib/hold.tcl

read_platform [list $slice_view] {slow fast}
read_db $build_dir/clock.odb
set ::clock_tree_built 1

set_platform_rc
set_wire_rc -clock -layer $clock_wire_layer
set_routing $min_routing_layer $max_routing_layer
# The clock nets above the leaves, the trunk and the H-tree among them, stay on the trunk's layers.
# On M4 the root's east branch ran beside the fill bus and reached its buffer 6.9 ps after the west
# one, so the east slices' clock pins came 9.5 ps late and the skew across both levels was 100.5 ps.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $trunk_layers -]
set_dont_use $dont_use

# Global route. With 50 congestion iterations the router kept finding a little overflow beside the
# east branch buffer, then dropped the non-default rule of that net and started over; ten iterations
# end without overflow, and the congestion report shows whatever remains.
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file [report_file congestion.rpt] -verbose
estimate_parasitics -global_routing
# the constraints after the parasitics, since the SDC picks the ports' reference register when read
read_constraints $constraints_dir/func.sdc
report_stage global_route func

# Repair against the routed wires. Without -allow_congestion here, the router's incremental updates
# stop the stage with GRT-0232 wherever the first pass left overflow.
global_route -start_incremental -allow_congestion

# Routed nets from the crossbar to the east slices came out up to 124 ps over the 320 ps slew limit,
# and with repair 10 % inside it, 164 pins of release 1.0's routed top still read between 304 and 320 ps,
# which the ECO now repairs. Repair aims 30 % inside the limit, as in the slice, because a long net that
# the ECO leaves alone still gains coupling from the ECO's new wires beside it: a 224 um net into the NW
# slice's scan_in[4] went from 29.0 to 38.8 fF and read 337.6 ps after the ECO's routing.
repair_design -slew_margin 30
# Setup repair on the routed estimates, before hold. On a trial top of the new outline the crossbar paths
# from the port registers and a chain's long wire to its scan_out pin stood at -46.2 ps, and this repair
# took them to +2.4 ps in 35 s (168 cells resized, 154 of them to another threshold flavour).
repair_timing -setup -setup_margin $setup_margin -repair_tns 10
# hold on the pins' paths first, so that repair_timing finds them met
# each round is legalized before it is measured, as in the clock stage
proc legalized_route_estimate {} {
    detailed_placement -max_displacement {150 100}
    estimate_parasitics -global_routing
}
repair_hold_with_delay_cells {
    repair_input_hold $route_hold_margin $hold_buffer [expr {45 * $hold_scale}] legalized_route_estimate
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $route_hold_margin
    repair_input_hold $route_hold_margin $hold_buffer [expr {40 * $hold_scale}] legalized_route_estimate 10 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_en]
}
# Delay cells are made smaller here and not at the clock stage: paths left just over the margin there
# needed 370 more cells at the top's global route (1,698 against 1,328).
unset_case_analysis [get_ports scan_en]
shrink_hold_cells $route_hold_margin legalized_route_estimate
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement {150 100}
global_route -end_incremental -congestion_report_file [report_file congestion_repaired.rpt] -allow_congestion
check_placement -verbose

estimate_parasitics -global_routing
report_stage repaired func
save_stage global_route
