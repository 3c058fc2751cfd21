source flow/vinson_tc_slice/setup.tcl
source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl
source flow/lib/hold.tcl
source flow/lib/eco.tcl

read_platform {} {slow fast}
read_db $build_dir/route.odb
set ::clock_tree_built 1
# The parasitics come before the constraints, because the ports' reference register is chosen when they
# are read. Read after them, a rebuilt slice's ECO saw +6.9 ps of hold on ten fill_meta input paths at FF
# where sign-off found -5.1 ps.
set_platform_rc
read_route_parasitics $build_dir/route.spef
read_constraints $constraints_dir/func.sdc
set_wire_rc -clock -layer $clock_wire_layer
set_routing $min_routing_layer $max_routing_layer
set_dont_use $dont_use
report_stage route func

# slew is repaired to 5 % inside the kit's 320 ps, the margin that sign-off's own extraction is given
set_max_transition 304 [current_design]

set fillers [fill_masters $fill_cells]
# Hold is repaired to 5 ps on the extracted wires, since sign-off reads the same wires. A driver over the
# slew limit takes its SLVT flavour, which leaves every wire in place; the two slew pins of the rebuilt
# slice went from 340 to 239 ps so. A buffer for far loads, or a larger driver, means routing again:
# the 2 nets of an INVx8 in place of an INVx1 left 89, then 79 spacing markers on M1 and M2.
repair_routed 5 $fillers
check_placement -verbose
save_stage eco_unrouted
