source flow/vinson_tc/setup.tcl
source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl

read_platform [list $slice_view] {slow fast}
read_db $build_dir/route.odb
set ::clock_tree_built 1
# The parasitics come before the constraints, because the ports' reference register is chosen when
# they are read. Read before them, it was picked on unloaded clock wires and stood 16 ps late at FF,
# so the ECO repaired hold to +4.5 ps where sign-off found -10.5 ps on 73 port paths.
set_platform_rc
read_route_parasitics $build_dir/route.spef
read_constraints $constraints_dir/func.sdc
set bist_select [get_pins -of_objects [get_cells {*bist_select$*}] -filter "direction == output"]
unset_case_analysis $bist_select
set_false_path -setup -from [get_cells {*bist_select$*}]
set_wire_rc -clock -layer $clock_wire_layer
set_routing $min_routing_layer $max_routing_layer
# clock nets above the leaves on the trunk's layers, as in global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $trunk_layers -]
set_dont_use $dont_use
report_stage route func

set fillers [fill_masters $fill_cells]
# Slew and hold on the extracted wires. Hold is repaired to 8 ps: repaired to 5 ps, an input path of the
# port column read 0.3 ps once the repaired nets were extracted again and -0.8 ps at sign-off (FF), since
# the wires of the buffers and the reference register's clock move after the repair.
# The router keeps its state after DRT-1231: a second attempt in the same session started from the
# first's partial routes and stayed at 379 violations for 60 iterations. The level is therefore saved
# legalized and unrouted here, and eco_route.tcl routes it, each attempt in a session of its own.
proc route_routed_level {block drc_report} {}
repair_routed 8 $fillers [report_file eco_repair_drc.rpt]
check_placement -verbose
save_stage eco_unrouted
