source flow/vinson_tc/setup.tcl
source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl
source flow/lib/hold.tcl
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

# Slew is repaired to 290 ps, 9 % inside the kit's 320 ps. The ECO's own wires add coupling to the nets
# beside them: a 125 um spine net went from 26.9 to 29.9 fF and read 321 ps at sign-off, where the repair
# to 304 ps had passed it.
set_max_transition 290 [current_design]

set fillers [fill_masters $fill_cells]
# Slew and hold on the extracted wires. Hold is repaired to 8 ps: repaired to 5 ps, an input path of the
# port column read 0.3 ps once the repaired nets were extracted again and -0.8 ps at sign-off (FF), since
# the wires of the buffers and the reference register's clock move after the repair.
repair_routed 8 $fillers
check_placement -verbose
save_stage eco_unrouted
